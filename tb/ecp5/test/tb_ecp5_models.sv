// ============================================================================
// tb_ecp5_models.sv : self-check of the ECP5 simulation models
// ============================================================================

module tb_ecp5_models;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS      = 600;
  localparam int BITS       = 4 * WORDS;
  localparam int CHECK_BITS = BITS - 200;

  int errors = 0;

  task automatic expect_near(input string what, input real value, input real target,
                             input real tolerance);
    if (value < target - tolerance || value > target + tolerance) begin
      $display("FAIL %s: %0.4f ns, expected %0.4f ns", what, value, target);
      errors++;
    end else begin
      $display("ok   %s: %0.4f ns", what, value);
    end
  endtask

  task automatic expect_true(input string what, input bit condition);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end else begin
      $display("ok   %s", what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference clock
  // --------------------------------------------------------------------------
  logic clk25 = 1'b0;
  real  clk25_half = 20.0;

  /* verilator lint_off ZERODLY */
  always #(clk25_half) clk25 = ~clk25;
  /* verilator lint_on ZERODLY */

  // --------------------------------------------------------------------------
  // PLLs with the image settings
  // --------------------------------------------------------------------------
  logic clk_core, clk_sdram, clk_sdram_ext, clk_bridge, ulc_lock;
  logic eclk_pll, eclk90_pll, llc_lock;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(10), .CLKOP_CPHASE(9),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(4),  .CLKOS_CPHASE(3),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(4), .CLKOS3_FPHASE(0)
  ) u_pll_ulc (
    .CLKI(clk25), .CLKFB(clk_core), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(clk_sdram), .CLKOS2(clk_sdram_ext), .CLKOS3(clk_bridge),
    .LOCK(ulc_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(1), .CLKOS_FPHASE(4)
  ) u_pll_llc (
    .CLKI(clk25), .CLKFB(eclk_pll), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_pll), .CLKOS(eclk90_pll), .CLKOS2(), .CLKOS3(),
    .LOCK(llc_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Edge clocks
  // --------------------------------------------------------------------------
  logic stop = 1'b0;
  logic ddr_reset = 1'b1;
  logic eclk, eclk90, sclk;

  ECLKSYNCB u_eclksync   (.ECLKI(eclk_pll),   .STOP(stop), .ECLKO(eclk));
  ECLKSYNCB u_eclk90sync (.ECLKI(eclk90_pll), .STOP(stop), .ECLKO(eclk90));

  CLKDIVF #(.DIV("2.0")) u_clkdiv (
    .CLKI(eclk), .RST(ddr_reset), .ALIGNWD(1'b0), .CDIVX(sclk)
  );

  // --------------------------------------------------------------------------
  // Serial loop: ODDRX2F on the 90 degree clock, DELAYF, IDDRX2F
  // --------------------------------------------------------------------------
  logic [3:0] tx_word = 4'd0;
  logic       line;
  logic       line_delayed;
  logic [3:0] rx_word;
  logic       loadn = 1'b1;
  logic       move = 1'b0;
  logic       direction = 1'b0;
  logic       cflag;

  ODDRX2F u_oddr (
    .SCLK(sclk), .ECLK(eclk90), .RST(ddr_reset),
    .D3(tx_word[3]), .D2(tx_word[2]), .D1(tx_word[1]), .D0(tx_word[0]), .Q(line)
  );

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
    .A(line), .LOADN(loadn), .MOVE(move), .DIRECTION(direction),
    .Z(line_delayed), .CFLAG(cflag)
  );

  IDDRX2F u_iddr (
    .D(line_delayed), .SCLK(sclk), .ECLK(eclk), .RST(ddr_reset), .ALIGNWD(1'b0),
    .Q3(rx_word[3]), .Q2(rx_word[2]), .Q1(rx_word[1]), .Q0(rx_word[0])
  );

  // --------------------------------------------------------------------------
  // Word source and sink
  // --------------------------------------------------------------------------
  bit         streaming = 1'b0;
  bit         corrupt = 1'b0;
  int         tx_count = 0;
  int         rx_count = 0;
  bit [0:0]   tx_bits [BITS];
  bit [0:0]   rx_bits [BITS + 64];
  bit [0:0]   line_bits [BITS + 64];
  int         line_count = 0;

  // Bits are stored in line order, D0 and Q0 first.
  always @(posedge sclk) begin : source_sink
    logic [3:0] word;
    if (streaming && tx_count < WORDS) begin
      word = 4'($urandom);
      for (int i = 0; i < 4; i++)
        tx_bits[4 * tx_count + i] = word[i];
      // A wrong bit on the line must make the check fail
      if (corrupt && tx_count == WORDS / 2)
        word[2] = ~word[2];
      tx_word <= word;
      tx_count++;
    end
    if (streaming && rx_count < WORDS + 16) begin
      for (int i = 0; i < 4; i++)
        rx_bits[4 * rx_count + i] = rx_word[i];
      rx_count++;
    end
  end

  // The line itself, sampled on both edges of the receive clock, shows
  // which bit of a word is sent first.
  always @(eclk) begin
    if (streaming && line_count < BITS + 64) begin
      line_bits[line_count] = line;
      line_count++;
    end
  end

  function automatic int find_offset(input bit line_order);
    int hits, offset;
    offset = -1;
    hits = 0;
    for (int o = 0; o < 64; o++) begin
      bit same;
      same = 1'b1;
      for (int i = 0; i < CHECK_BITS; i++)
        if ((line_order ? line_bits[o + i] : rx_bits[o + i]) != tx_bits[i])
          same = 1'b0;
      if (same) begin
        offset = o;
        hits++;
      end
    end
    return (hits == 1) ? offset : -1;
  endfunction

  task automatic run_stream(output int offset, output int line_offset);
    tx_count   = 0;
    rx_count   = 0;
    line_count = 0;
    streaming = 1'b1;
    wait (rx_count == WORDS + 16);
    streaming = 1'b0;
    offset = find_offset(1'b0);
    line_offset = find_offset(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Clock probes
  // --------------------------------------------------------------------------
  tb_clock_probe u_probe_ref       (.clock(clk25));
  tb_clock_probe u_probe_core      (.clock(clk_core));
  tb_clock_probe u_probe_sdram     (.clock(clk_sdram));
  tb_clock_probe u_probe_sdram_ext (.clock(clk_sdram_ext));
  tb_clock_probe u_probe_bridge    (.clock(clk_bridge));
  tb_clock_probe u_probe_eclk_pll  (.clock(eclk_pll));
  tb_clock_probe u_probe_eclk      (.clock(eclk));
  tb_clock_probe u_probe_sclk      (.clock(sclk));

  // Second delay line on the same controls, for an isolated edge
  logic probe_edge = 1'b0;
  logic probe_delayed;
  logic probe_cflag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay_probe (
    .A(probe_edge), .LOADN(loadn), .MOVE(move), .DIRECTION(direction),
    .Z(probe_delayed), .CFLAG(probe_cflag)
  );

  task automatic measure_delay(output real delay);
    real start;
    probe_edge = 1'b0;
    #10;
    probe_edge = 1'b1;
    start = $realtime;
    @(posedge probe_delayed);
    delay = $realtime - start;
    probe_edge = 1'b0;
    #10;
  endtask

  // Narrowest high pulse on the gated edge clock
  real eclk_rise = -1.0;
  real eclk_min_high = 1.0e9;

  always @(posedge eclk)
    eclk_rise = $realtime;

  always @(negedge eclk) begin
    if (eclk_rise >= 0.0 && $realtime - eclk_rise < eclk_min_high)
      eclk_min_high = $realtime - eclk_rise;
    eclk_rise = -1.0;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    real value, start;
    int  offset, base_offset, line_offset, edges;

    corrupt = $test$plusargs("corrupt");

    // Lock
    #5us;
    expect_true("both PLLs lock within 5 us", ulc_lock && llc_lock);

    // Frequencies and phases
    #1us;
    expect_near("core period", u_probe_core.period, 20.0, 0.002);
    expect_near("sdram period", u_probe_sdram.period, 8.0, 0.002);
    expect_near("sdram_ext period", u_probe_sdram_ext.period, 8.0, 0.002);
    expect_near("bridge period", u_probe_bridge.period, 10.0, 0.002);
    expect_near("tx_eclk period", u_probe_eclk_pll.period, 10.0 / 3.0, 0.002);
    @(posedge clk_sdram);
    start = $realtime;
    @(posedge clk_sdram_ext);
    expect_near("sdram_ext after sdram", $realtime - start, 4.0, 0.002);
    @(posedge eclk_pll);
    start = $realtime;
    @(posedge eclk90_pll);
    expect_near("tx_eclk90 after tx_eclk", $realtime - start, 10.0 / 12.0, 0.002);
    @(posedge clk25);
    #1;
    expect_near("core aligned to the reference",
                u_probe_core.last_rise - u_probe_ref.last_rise, 0.0, 0.002);

    // Start-up sequence of the edge clocks
    repeat (4) @(posedge clk25);
    stop = 1'b1;
    repeat (4) @(posedge clk25);
    ddr_reset = 1'b0;
    repeat (4) @(posedge clk25);
    stop = 1'b0;
    repeat (4) @(posedge clk25);
    expect_near("sclk period", u_probe_sclk.period, 10.0 / 1.5, 0.002);

    // Round trip through ODDRX2F and IDDRX2F
    run_stream(base_offset, line_offset);
    expect_true("ODDRX2F sends D0 first", line_offset >= 0);
    expect_true("serialized words come back in order, Q0 first", base_offset >= 0);
    $display("     round trip latency %0d bits", base_offset);

    // DELAYF steps
    direction = 1'b0;
    repeat (10) begin
      #2 move = 1'b1;
      #2 move = 1'b0;
    end
    run_stream(offset, line_offset);
    expect_true("round trip with 10 taps of delay", offset == base_offset);
    repeat (130) begin
      #2 move = 1'b1;
      #2 move = 1'b0;
    end
    expect_true("CFLAG at 127 taps going up", cflag);
    measure_delay(value);
    expect_near("delay at 127 taps", value, 127 * 0.025, 0.001);
    direction = 1'b1;
    #1 expect_true("CFLAG clear at 127 taps going down", !cflag);
    #2 loadn = 1'b0;
    #2 loadn = 1'b1;
    expect_true("CFLAG at 0 taps going down after LOADN", cflag && probe_cflag);
    measure_delay(value);
    expect_near("delay after LOADN", value, 0.0, 0.001);

    // ECLKSYNCB STOP
    stop  = 1'b1;
    repeat (4) @(posedge clk25);
    edges = u_probe_eclk.count;
    #200ns;
    expect_true("no edge clock while STOP is high", u_probe_eclk.count == edges);
    stop = 1'b0;
    repeat (4) @(posedge clk25);
    expect_near("edge clock after STOP", u_probe_eclk.period, 10.0 / 3.0, 0.002);
    expect_near("narrowest edge clock pulse", eclk_min_high, 10.0 / 6.0, 0.002);

    // Reference 500 ppm slow, which the PLL outputs must follow
    clk25_half = 20.01;
    #20us;
    expect_true("PLLs stay locked through the drift", ulc_lock && llc_lock);
    expect_near("core period after drift", u_probe_core.period, 20.01, 0.002);
    expect_near("tx_eclk period after drift", u_probe_eclk_pll.period, 10.005 / 3.0, 0.002);

    if (errors == 0) begin
      $display("PASS tb_ecp5_models");
      $finish;
    end else begin
      $fatal(1, "FAIL tb_ecp5_models, %0d errors", errors);
    end
  end

endmodule


// ============================================================================
// Clock probe
// ============================================================================
module tb_clock_probe (
  input logic clock
);

  timeunit 1ns;
  timeprecision 1ps;

  real last_rise = -1.0;
  real period = 0.0;
  int  count = 0;

  always @(posedge clock) begin
    if (last_rise >= 0.0)
      period = $realtime - last_rise;
    last_rise = $realtime;
    count++;
  end

endmodule
