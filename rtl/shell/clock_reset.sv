// ============================================================================
// clock_reset.sv : PLLs, edge clocks and domain resets
// ============================================================================

module clock_reset #(
  // SDRAM_CLK phase in steps of 90 degrees at 125 MHz, 2 is 180 degrees
  parameter int SDRAM_EXT_STEPS = 2
) (
  input  logic clk25,
  input  logic reset_pin_n,
  input  logic rx_clk_pin,

  output logic clk_core,
  output logic clk_sdram,
  output logic clk_sdram_ext,
  output logic clk_bridge,
  output logic tx_eclk,
  output logic tx_eclk90,
  output logic tx_sclk,
  output logic rx_eclk,
  output logic rx_sclk,

  output logic rst_core_n,
  output logic rst_div_n,
  output logic rst_sdram_n,
  output logic rst_bridge_n,
  output logic rst_tx_n,
  output logic rst_rx_n,

  output logic plls_locked
);

  logic ulc_lock;
  logic llc_lock;
  logic tx_ddr_reset;
  logic rx_ddr_reset;
  logic tx_eclk_pll;
  logic tx_eclk90_pll;

  // --------------------------------------------------------------------------
  // ULC PLL, VCO 500 MHz
  // --------------------------------------------------------------------------
  // A CPHASE of DIV-1 is zero phase, and each further step is one VCO period.
  // Both PLLs are placed by BEL, because nextpnr otherwise swaps them and the
  // oscillator loses its dedicated path to the ULC PLL.
  /* verilator lint_off PINCONNECTEMPTY */
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (2),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (10),
    .CLKOP_CPHASE     (9),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (3),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (4),
    .CLKOS2_CPHASE    (3 + SDRAM_EXT_STEPS),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (5),
    .CLKOS3_CPHASE    (4),
    .CLKOS3_FPHASE    (0)
  ) u_pll_ulc (
    .CLKI             (clk25),
    .CLKFB            (clk_core),
    .PHASESEL1        (1'b0),
    .PHASESEL0        (1'b0),
    .PHASEDIR         (1'b0),
    .PHASESTEP        (1'b0),
    .PHASELOADREG     (1'b0),
    .STDBY            (1'b0),
    .PLLWAKESYNC      (1'b0),
    .RST              (1'b0),
    .ENCLKOP          (1'b0),
    .ENCLKOS          (1'b0),
    .ENCLKOS2         (1'b0),
    .ENCLKOS3         (1'b0),
    .CLKOP            (clk_core),
    .CLKOS            (clk_sdram),
    .CLKOS2           (clk_sdram_ext),
    .CLKOS3           (clk_bridge),
    .LOCK             (ulc_lock),
    .INTLOCK          (),
    .REFCLK           (),
    .CLKINTFB         ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // LLC PLL, VCO 600 MHz
  // --------------------------------------------------------------------------
  // tx_eclk90 is half a VCO period late (FPHASE 4 of 8), which is 90 degrees
  // at 300 MHz.
  /* verilator lint_off PINCONNECTEMPTY */
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (12),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (2),
    .CLKOP_CPHASE     (1),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (2),
    .CLKOS_CPHASE     (1),
    .CLKOS_FPHASE     (4)
  ) u_pll_llc (
    .CLKI             (clk25),
    .CLKFB            (tx_eclk_pll),
    .PHASESEL1        (1'b0),
    .PHASESEL0        (1'b0),
    .PHASEDIR         (1'b0),
    .PHASESTEP        (1'b0),
    .PHASELOADREG     (1'b0),
    .STDBY            (1'b0),
    .PLLWAKESYNC      (1'b0),
    .RST              (1'b0),
    .ENCLKOP          (1'b0),
    .ENCLKOS          (1'b0),
    .ENCLKOS2         (1'b0),
    .ENCLKOS3         (1'b0),
    .CLKOP            (tx_eclk_pll),
    .CLKOS            (tx_eclk90_pll),
    .CLKOS2           (),
    .CLKOS3           (),
    .LOCK             (llc_lock),
    .INTLOCK          (),
    .REFCLK           (),
    .CLKINTFB         ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign plls_locked = ulc_lock & llc_lock;

  // --------------------------------------------------------------------------
  // Oscillator-domain reset
  // --------------------------------------------------------------------------
  logic rst_osc_n;
  logic rst_tx_osc_n;

  shell_reset_sync u_sync_osc (
    .clk       (clk25),
    .arst_n    (reset_pin_n),
    .rst_n     (rst_osc_n)
  );

  shell_reset_sync u_sync_tx_osc (
    .clk       (clk25),
    .arst_n    (reset_pin_n & llc_lock),
    .rst_n     (rst_tx_osc_n)
  );

  // --------------------------------------------------------------------------
  // Egress edge clocks
  // --------------------------------------------------------------------------
  logic tx_stop;
  logic tx_ready;

  ECLKSYNCB u_tx_eclksync (
    .ECLKI     (tx_eclk_pll),
    .STOP      (tx_stop),
    .ECLKO     (tx_eclk)
  );

  ECLKSYNCB u_tx_eclk90sync (
    .ECLKI     (tx_eclk90_pll),
    .STOP      (tx_stop),
    .ECLKO     (tx_eclk90)
  );

  CLKDIVF #(
    .DIV       ("2.0")
  ) u_tx_clkdiv (
    .CLKI      (tx_eclk),
    .RST       (tx_ddr_reset),
    .ALIGNWD   (1'b0),
    .CDIVX     (tx_sclk)
  );

  shell_eclk_sync u_tx_eclk_sync (
    .clk        (clk25),
    .rst_n      (rst_tx_osc_n),
    .clock_seen (1'b1),
    .stop       (tx_stop),
    .ddr_reset  (tx_ddr_reset),
    .ready      (tx_ready)
  );

  // --------------------------------------------------------------------------
  // Ingress edge clocks
  // --------------------------------------------------------------------------
  logic rx_stop;
  logic rx_ready;
  logic rx_seen;

  ECLKSYNCB u_rx_eclksync (
    .ECLKI     (rx_clk_pin),
    .STOP      (rx_stop),
    .ECLKO     (rx_eclk)
  );

  CLKDIVF #(
    .DIV       ("2.0")
  ) u_rx_clkdiv (
    .CLKI      (rx_eclk),
    .RST       (rx_ddr_reset),
    .ALIGNWD   (1'b0),
    .CDIVX     (rx_sclk)
  );

  shell_eclk_sync u_rx_eclk_sync (
    .clk        (clk25),
    .rst_n      (rst_osc_n),
    .clock_seen (rx_seen),
    .stop       (rx_stop),
    .ddr_reset  (rx_ddr_reset),
    .ready      (rx_ready)
  );

  // --------------------------------------------------------------------------
  // Ingress clock activity
  // --------------------------------------------------------------------------
  // Bit 4 of a free-running rx_sclk counter has a period of 213 ns, slow
  // enough to be sampled by the 40 ns oscillator clock without aliasing.
  // The counter has no reset because rx_sclk stops during resynchronization.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] rx_divider = '0;
  /* verilator lint_on PROCASSINIT */
  logic [2:0] rx_tick_sync;
  logic [5:0] rx_idle_count;

  always_ff @(posedge rx_sclk)
    rx_divider <= rx_divider + 5'd1;

  always_ff @(posedge clk25 or negedge rst_osc_n) begin
    if (!rst_osc_n) begin
      rx_tick_sync  <= '0;
      rx_idle_count <= '1;
    end else begin
      rx_tick_sync <= {rx_tick_sync[1:0], rx_divider[4]};
      if (rx_tick_sync[2] != rx_tick_sync[1])
        rx_idle_count <= '0;
      else if (rx_idle_count != '1)
        rx_idle_count <= rx_idle_count + 6'd1;
    end
  end

  // No edge for 32 oscillator cycles (1.28 us) is a lost clock.
  assign rx_seen = (rx_idle_count < 6'd32);

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------
  logic ulc_reset_n;

  assign ulc_reset_n = reset_pin_n & ulc_lock;

  shell_reset_sync u_sync_core (
    .clk       (clk_core),
    .arst_n    (ulc_reset_n),
    .rst_n     (rst_core_n)
  );

  shell_reset_sync u_sync_div (
    .clk       (clk_core),
    .arst_n    (ulc_reset_n),
    .rst_n     (rst_div_n)
  );

  shell_reset_sync u_sync_sdram (
    .clk       (clk_sdram),
    .arst_n    (ulc_reset_n),
    .rst_n     (rst_sdram_n)
  );

  shell_reset_sync u_sync_bridge (
    .clk       (clk_bridge),
    .arst_n    (ulc_reset_n),
    .rst_n     (rst_bridge_n)
  );

  shell_reset_sync u_sync_tx (
    .clk       (tx_sclk),
    .arst_n    (tx_ready),
    .rst_n     (rst_tx_n)
  );

  shell_reset_sync u_sync_rx (
    .clk       (rx_sclk),
    .arst_n    (rx_ready),
    .rst_n     (rst_rx_n)
  );

endmodule


// ============================================================================
// Reset synchronizer
// ============================================================================
/* verilator lint_off DECLFILENAME */
module shell_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      stages <= '0;
    else
      stages <= {stages[0], 1'b1};
  end

  assign rst_n = stages[1];

endmodule


// ============================================================================
// Edge clock start-up sequence
// ============================================================================
// Holds the DDR cells and CLKDIVF in reset, stops the edge clock, releases
// the reset while the clock is stopped and then restarts it, so every DDR
// cell of the bank starts on the same SCLK phase.
module shell_eclk_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic clock_seen,
  output logic stop,
  output logic ddr_reset,
  output logic ready
);

  typedef enum logic [2:0] {
    HOLD, STOPPED, RELEASED, STARTED, RUNNING
  } state_t;

  state_t     state;
  logic [5:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= HOLD;
      wait_count <= '0;
      stop       <= 1'b0;
      ddr_reset  <= 1'b1;
      ready      <= 1'b0;
    end else begin
      wait_count <= wait_count + 6'd1;
      case (state)
        HOLD: if (wait_count == 6'd7) begin
          state      <= STOPPED;
          wait_count <= '0;
          stop       <= 1'b1;
        end
        STOPPED: if (wait_count == 6'd7) begin
          state      <= RELEASED;
          wait_count <= '0;
          ddr_reset  <= 1'b0;
        end
        RELEASED: if (wait_count == 6'd7) begin
          state      <= STARTED;
          wait_count <= '0;
          stop       <= 1'b0;
        end
        // The activity monitor needs up to 1.28 us to see a new clock.
        STARTED: if (wait_count == 6'd47) begin
          wait_count <= '0;
          if (clock_seen) begin
            state <= RUNNING;
            ready <= 1'b1;
          end else begin
            state     <= HOLD;
            ddr_reset <= 1'b1;
          end
        end
        RUNNING: begin
          wait_count <= '0;
          if (!clock_seen) begin
            state     <= HOLD;
            ddr_reset <= 1'b1;
            ready     <= 1'b0;
          end
        end
        default: state <= HOLD;
      endcase
    end
  end

endmodule
/* verilator lint_on DECLFILENAME */
