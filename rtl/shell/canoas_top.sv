// ============================================================================
// canoas_top.sv : image top level of the UCI prototype
// ============================================================================

module canoas_top (
  input  logic        CLK25,
  input  logic        RESET_N,
  output logic        STATUS,

  input  logic        RX_CLK,
  input  logic [9:0]  RX_D,
  output logic        RX_CRD,

  output logic        TX_CLK,
  output logic [10:0] TX_D,
  input  logic        TX_CRD,

  inout  wire  [31:0] USB_DQ,
  output logic        USB_PCLK,
  output logic        USB_SLWR_N,
  output logic        USB_SLRD_N,
  output logic        USB_SLOE_N,
  output logic        USB_PKTEND_N,
  output logic        USB_A0,
  input  logic        USB_FLAGA,
  input  logic        USB_FLAGB,

  inout  wire  [31:0] SDRAM_DQ,
  output logic [12:0] SDRAM_A,
  output logic [1:0]  SDRAM_BA,
  output logic        SDRAM_CLK,
  output logic        SDRAM_CKE,
  output logic        SDRAM_CS_N,
  output logic        SDRAM_RAS_N,
  output logic        SDRAM_CAS_N,
  output logic        SDRAM_WE_N
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_core;
  logic clk_sdram;
  logic clk_sdram_ext;
  logic clk_bridge;
  logic tx_eclk;
  logic tx_eclk90;
  logic tx_sclk;
  logic rx_eclk;
  logic rx_sclk;

  logic rst_core_n;
  logic rst_div_n;
  logic rst_sdram_n;
  logic rst_bridge_n;
  logic rst_tx_n;
  logic rst_rx_n;
  logic plls_locked;

  clock_reset u_clock_reset (
    .clk25           (CLK25),
    .reset_pin_n     (RESET_N),
    .rx_clk_pin      (RX_CLK),
    .clk_core        (clk_core),
    .clk_sdram       (clk_sdram),
    .clk_sdram_ext   (clk_sdram_ext),
    .clk_bridge      (clk_bridge),
    .tx_eclk         (tx_eclk),
    .tx_eclk90       (tx_eclk90),
    .tx_sclk         (tx_sclk),
    .rx_eclk         (rx_eclk),
    .rx_sclk         (rx_sclk),
    .rst_core_n      (rst_core_n),
    .rst_div_n       (rst_div_n),
    .rst_sdram_n     (rst_sdram_n),
    .rst_bridge_n    (rst_bridge_n),
    .rst_tx_n        (rst_tx_n),
    .rst_rx_n        (rst_rx_n),
    .plls_locked     (plls_locked)
  );

  // --------------------------------------------------------------------------
  // Ingress link
  // --------------------------------------------------------------------------
  logic         link_valid;
  logic         link_ready;
  logic [127:0] link_llr;
  logic [4:0]   link_count;
  logic         link_sos;
  logic [7:0]   link_slot;
  logic         link_eosym;
  logic         link_abort;
  logic [1:0]   rx_state;
  logic         rx_clock_active;
  logic [31:0]  rx_losses;
  logic [31:0]  rx_frame_errors;
  logic         rx_retrain;

  link_rx u_link_rx (
    .rx_eclk         (rx_eclk),
    .rx_sclk         (rx_sclk),
    .rst_rx_n        (rst_rx_n),
    .clk             (clk_core),
    .rst_core_n      (rst_core_n),
    .rx_data         (RX_D),
    .rx_credit       (RX_CRD),
    .in_valid        (link_valid),
    .in_ready        (link_ready),
    .in_llr          (link_llr),
    .in_count        (link_count),
    .in_sos          (link_sos),
    .in_slot         (link_slot),
    .in_eosym        (link_eosym),
    .in_abort        (link_abort),
    .retrain         (rx_retrain),
    .link_state      (rx_state),
    .clock_active    (rx_clock_active),
    .losses          (rx_losses),
    .frame_errors    (rx_frame_errors)
  );

  // --------------------------------------------------------------------------
  // Host bridge and shell registers
  // --------------------------------------------------------------------------
  logic         div_phase;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic         stim_valid;
  logic         stim_ready;
  logic [127:0] stim_llr;
  logic [4:0]   stim_count;
  logic         stim_sos;
  logic [7:0]   stim_slot;
  logic         stim_eosym;
  logic         stimulus;

  logic [1:0]   tx_state;
  logic [31:0]  tx_retrains;
  logic         tx_retrain;

  usb_bridge u_usb_bridge (
    .clk_bridge      (clk_bridge),
    .rst_bridge_n    (rst_bridge_n),
    .usb_dq          (USB_DQ),
    .usb_pclk        (USB_PCLK),
    .usb_slwr_n      (USB_SLWR_N),
    .usb_slrd_n      (USB_SLRD_N),
    .usb_sloe_n      (USB_SLOE_N),
    .usb_pktend_n    (USB_PKTEND_N),
    .usb_a0          (USB_A0),
    .usb_flaga       (USB_FLAGA),
    .usb_flagb       (USB_FLAGB),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .div_phase       (div_phase),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .stim_valid      (stim_valid),
    .stim_ready      (stim_ready),
    .stim_llr        (stim_llr),
    .stim_count      (stim_count),
    .stim_sos        (stim_sos),
    .stim_slot       (stim_slot),
    .stim_eosym      (stim_eosym),
    .stimulus        (stimulus),
    .rx_retrain      (rx_retrain),
    .tx_retrain      (tx_retrain),
    .link_status     ({rx_clock_active, tx_state, rx_state}),
    .rx_losses       (rx_losses),
    .rx_frame_errors (rx_frame_errors),
    .tx_retrains     (tx_retrains)
  );

  // --------------------------------------------------------------------------
  // LLR input select
  // --------------------------------------------------------------------------
  // SHELL_CTRL.STIMULUS must be changed only between slots. The link side
  // is held off while the bridge feeds the subsystem.
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_llr;
  logic [4:0]   in_count;
  logic         in_sos;
  logic [7:0]   in_slot;
  logic         in_eosym;
  logic         in_abort;

  assign in_valid   = stimulus ? stim_valid : link_valid;
  assign in_llr     = stimulus ? stim_llr   : link_llr;
  assign in_count   = stimulus ? stim_count : link_count;
  assign in_sos     = stimulus ? stim_sos   : link_sos;
  assign in_slot    = stimulus ? stim_slot  : link_slot;
  assign in_eosym   = stimulus ? stim_eosym : link_eosym;
  assign in_abort   = !stimulus && link_abort;
  assign stim_ready = stimulus && in_ready;
  assign link_ready = !stimulus && in_ready;

  // --------------------------------------------------------------------------
  // UCI subsystem
  // --------------------------------------------------------------------------
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_llr;
  logic [4:0]   out_count;
  logic         out_last;
  logic [2:0]   out_type;
  logic [7:0]   out_slot;

  // The trace capture is not wired yet, so the tap is left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         trace_pos_valid;
  logic [127:0] trace_pos;
  logic [14:0]  trace_in_count;
  logic [383:0] trace_in_llr;
  logic         trace_in_sos;
  logic         trace_in_eos;
  logic         trace_in_abort;
  logic [7:0]   trace_in_slot;
  logic [20:0]  trace_in_quota;
  logic         trace_ecc_failed;
  /* verilator lint_on UNUSEDSIGNAL */

  uci_subsystem u_subsystem (
    .clk             (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_div_n       (rst_div_n),
    .scan_enable     (1'b0),
    .div_phase       (div_phase),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_llr          (in_llr),
    .in_count        (in_count),
    .in_sos          (in_sos),
    .in_slot         (in_slot),
    .in_eosym        (in_eosym),
    .in_abort        (in_abort),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_llr         (out_llr),
    .out_count       (out_count),
    .out_last        (out_last),
    .out_type        (out_type),
    .out_slot        (out_slot),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .trace_pos_valid (trace_pos_valid),
    .trace_pos       (trace_pos),
    .trace_in_count  (trace_in_count),
    .trace_in_llr    (trace_in_llr),
    .trace_in_sos    (trace_in_sos),
    .trace_in_eos    (trace_in_eos),
    .trace_in_abort  (trace_in_abort),
    .trace_in_slot   (trace_in_slot),
    .trace_in_quota  (trace_in_quota),
    .trace_ecc_failed(trace_ecc_failed),
    .irq             (irq)
  );

  // --------------------------------------------------------------------------
  // Egress link
  // --------------------------------------------------------------------------
  link_tx u_link_tx (
    .clk             (clk_core),
    .rst_core_n      (rst_core_n),
    .tx_eclk         (tx_eclk),
    .tx_sclk         (tx_sclk),
    .tx_eclk90       (tx_eclk90),
    .rst_tx_n        (rst_tx_n),
    .rec_valid       (out_valid),
    .rec_ready       (out_ready),
    .rec_llr         (out_llr),
    .rec_count       (out_count),
    .rec_last        (out_last),
    .rec_type        (out_type),
    .rec_slot        (out_slot),
    .tx_data         (TX_D),
    .tx_clock        (TX_CLK),
    .tx_credit       (TX_CRD),
    .retrain         (tx_retrain),
    .link_state      (tx_state),
    .retrains        (tx_retrains)
  );

  // --------------------------------------------------------------------------
  // SDRAM
  // --------------------------------------------------------------------------
  // clk_sdram has no load until the trace capture is built.
  /* verilator lint_off UNUSEDSIGNAL */
  logic clk_sdram_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign clk_sdram_unused = clk_sdram;

  sdram_idle u_sdram_idle (
    .clk_sdram_ext   (clk_sdram_ext),
    .rst_sdram_n     (rst_sdram_n),
    .sdram_dq        (SDRAM_DQ),
    .sdram_a         (SDRAM_A),
    .sdram_ba        (SDRAM_BA),
    .sdram_clk       (SDRAM_CLK),
    .sdram_cke       (SDRAM_CKE),
    .sdram_cs_n      (SDRAM_CS_N),
    .sdram_ras_n     (SDRAM_RAS_N),
    .sdram_cas_n     (SDRAM_CAS_N),
    .sdram_we_n      (SDRAM_WE_N)
  );

  // --------------------------------------------------------------------------
  // Status pin
  // --------------------------------------------------------------------------
  // High once both PLLs are locked and both links are up.
  logic status_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      status_q <= 1'b0;
    else
      status_q <= plls_locked && rx_state == 2'd2 && tx_state == 2'd2;
  end

  assign STATUS = status_q;

endmodule
