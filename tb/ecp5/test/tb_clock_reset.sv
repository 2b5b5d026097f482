// ============================================================================
// tb_clock_reset.sv : self-check of clocks and domain resets
// ============================================================================

module tb_clock_reset;

  timeunit 1ns;
  timeprecision 1ps;

  int errors = 0;

  task automatic expect_true(input string what, input bit condition);
    if (condition !== 1'b1) begin
      $display("FAIL %s", what);
      errors++;
    end else begin
      $display("ok   %s", what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Board clock and forwarded clock
  // --------------------------------------------------------------------------
  // The forwarded clock runs 200 ppm fast against the oscillator.
  logic clk25 = 1'b0;
  logic reset_pin_n = 1'b0;
  logic rx_clk = 1'b0;
  bit   rx_running = 1'b0;

  always #20.0 clk25 = ~clk25;

  always begin
    wait (rx_running);
    #(1.6666667 / 1.0002) rx_clk = ~rx_clk;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic clk_core, clk_sdram, clk_bridge, tx_sclk, rx_sclk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic clk_sdram_ext, tx_eclk, tx_eclk90, rx_eclk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic rst_core_n, rst_div_n, rst_sdram_n, rst_bridge_n, rst_tx_n, rst_rx_n;
  logic plls_locked;

  clock_reset u_dut (
    .clk25         (clk25),
    .reset_pin_n   (reset_pin_n),
    .rx_clk_pin    (rx_clk),
    .clk_core      (clk_core),
    .clk_sdram     (clk_sdram),
    .clk_sdram_ext (clk_sdram_ext),
    .clk_bridge    (clk_bridge),
    .tx_eclk       (tx_eclk),
    .tx_eclk90     (tx_eclk90),
    .tx_sclk       (tx_sclk),
    .rx_eclk       (rx_eclk),
    .rx_sclk       (rx_sclk),
    .rst_core_n    (rst_core_n),
    .rst_div_n     (rst_div_n),
    .rst_sdram_n   (rst_sdram_n),
    .rst_bridge_n  (rst_bridge_n),
    .rst_tx_n      (rst_tx_n),
    .rst_rx_n      (rst_rx_n),
    .plls_locked   (plls_locked)
  );

  // --------------------------------------------------------------------------
  // Release timing
  // --------------------------------------------------------------------------
  // A release must land on a rising edge of the domain clock.
  task automatic release_check(input string what, input logic clock);
    expect_true({what, " released on its own clock edge"}, clock === 1'b1);
  endtask

  always @(posedge rst_core_n)   release_check("core", clk_core);
  always @(posedge rst_div_n)    release_check("divided", clk_core);
  always @(posedge rst_sdram_n)  release_check("sdram", clk_sdram);
  always @(posedge rst_bridge_n) release_check("bridge", clk_bridge);
  always @(posedge rst_tx_n)     release_check("tx", tx_sclk);
  always @(posedge rst_rx_n)     release_check("rx", rx_sclk);

  real        sclk_rise = -1.0;
  real        sclk_period = 0.0;

  always @(posedge rx_sclk) begin
    if (sclk_rise >= 0.0)
      sclk_period = $realtime - sclk_rise;
    sclk_rise = $realtime;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    real start;

    // Every reset asserted while the pin is low
    #2us;
    expect_true("PLLs locked with the reset pin low", plls_locked);
    expect_true("every reset asserted while the pin is low",
                {rst_core_n, rst_div_n, rst_sdram_n, rst_bridge_n, rst_tx_n, rst_rx_n} === 6'b0);

    // Release of the clocked domains
    reset_pin_n = 1'b1;
    wait (rst_core_n && rst_div_n && rst_sdram_n && rst_bridge_n && rst_tx_n);
    #1us;
    expect_true("rx held in reset without a forwarded clock", rst_rx_n === 1'b0);

    // Forwarded clock arrives
    rx_running = 1'b1;
    start = $realtime;
    @(posedge rst_rx_n);
    $display("     rx released %0.2f us after the forwarded clock started",
             ($realtime - start) / 1000.0);
    expect_true("rx released within 5 us", $realtime - start < 5000.0);
    #1us;
    $display("     rx_sclk period %0.4f ns", sclk_period);
    expect_true("rx_sclk at half the forwarded clock",
                sclk_period > 6.663 && sclk_period < 6.667);

    // Forwarded clock lost
    rx_running = 1'b0;
    start = $realtime;
    fork
      @(negedge rst_rx_n);
      #3us;
    join_any
    $display("     rx reset %0.2f us after the forwarded clock stopped",
             ($realtime - start) / 1000.0);
    expect_true("rx reset within 2 us of a lost clock", rst_rx_n === 1'b0 && $realtime - start < 2000.0);
    expect_true("core untouched by the lost clock", rst_core_n === 1'b1 && rst_tx_n === 1'b1);

    // Forwarded clock back
    #5us;
    rx_running = 1'b1;
    start = $realtime;
    @(posedge rst_rx_n);
    expect_true("rx released again within 10 us", $realtime - start < 10000.0);

    // One domain alone, by holding its synchronizer
    force u_dut.u_sync_div.stages = 2'b00;
    #100;
    expect_true("divided reset alone",
                {rst_core_n, rst_div_n, rst_sdram_n, rst_bridge_n, rst_tx_n, rst_rx_n} === 6'b101111);
    release u_dut.u_sync_div.stages;
    force u_dut.u_sync_sdram.stages = 2'b00;
    #100;
    expect_true("sdram reset alone",
                {rst_core_n, rst_div_n, rst_sdram_n, rst_bridge_n, rst_tx_n, rst_rx_n} === 6'b110111);
    release u_dut.u_sync_sdram.stages;
    force u_dut.u_sync_tx.stages = 2'b00;
    #100;
    expect_true("tx reset alone",
                {rst_core_n, rst_div_n, rst_sdram_n, rst_bridge_n, rst_tx_n, rst_rx_n} === 6'b111101);
    release u_dut.u_sync_tx.stages;
    #100;
    expect_true("every domain back after the single resets",
                {rst_core_n, rst_div_n, rst_sdram_n, rst_bridge_n, rst_tx_n, rst_rx_n} === 6'b111111);

    // Reset pin asserts every domain at once, clocks running or not
    #1us;
    reset_pin_n = 1'b0;
    #0.1;
    expect_true("reset pin asserts every domain within 100 ps",
                {rst_core_n, rst_div_n, rst_sdram_n, rst_bridge_n, rst_tx_n, rst_rx_n} === 6'b0);

    if (errors == 0) begin
      $display("PASS tb_clock_reset");
      $finish;
    end else begin
      $fatal(1, "FAIL tb_clock_reset, %0d errors", errors);
    end
  end

  initial begin
    #200us;
    $fatal(1, "FAIL tb_clock_reset, time-out");
  end

endmodule
