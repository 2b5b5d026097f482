// ============================================================================
// tb_sdram_smoke.sv : SDRAM controller against a checking part model
// ============================================================================

module tb_sdram_smoke;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int INIT_CYCLES = 300;
  localparam int PERIOD_PS   = 8000;
  localparam int PAGE        = 512;

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic clk_ext;
  logic rst_n = 1'b0;

  always #(PERIOD_PS / 2) clk = ~clk;
  assign clk_ext = ~clk;

  // --------------------------------------------------------------------------
  // Device under test and part model
  // --------------------------------------------------------------------------
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic        req_write = 1'b0;
  logic [23:0] req_addr  = '0;
  logic [31:0] req_wdata = '0;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        ready;

  wire  [31:0] sdram_dq;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_ba;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic        sdram_cke;
  logic        sdram_clk;
  logic        model_driving;

  sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES)) u_dut (
    .clk_sdram     (clk),
    .clk_sdram_ext (clk_ext),
    .rst_sdram_n   (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata),
    .ready         (ready),
    .sdram_dq      (sdram_dq),
    .sdram_a       (sdram_a),
    .sdram_ba      (sdram_ba),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_cke     (sdram_cke),
    .sdram_clk     (sdram_clk)
  );

  sdram_check_model #(.INIT_CYCLES(INIT_CYCLES)) u_model (
    .clk     (sdram_clk),
    .cke     (sdram_cke),
    .cs_n    (sdram_cs_n),
    .ras_n   (sdram_ras_n),
    .cas_n   (sdram_cas_n),
    .we_n    (sdram_we_n),
    .ba      (sdram_ba),
    .a       (sdram_a),
    .dq      (sdram_dq),
    .driving (model_driving)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int unsigned failures = 0;
  int unsigned contention = 0;
  int unsigned accepted_in_reset = 0;
  int unsigned responses = 0;
  int unsigned compared = 0;
  int unsigned mismatches = 0;

  logic [31:0] shadow [logic [23:0]];
  logic [32:0] expected [$];

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Bus contention, sampled a quarter cycle after each edge
  always @(clk) begin
    #(PERIOD_PS / 4);
    if (model_driving && !u_dut.g_dq[0].u_pin.release_q)
      contention++;
  end

  // No request is taken while the controller is in reset or initializing.
  // The reset assertion is checked a picosecond later, once the
  // asynchronous reset has settled.
  always @(posedge clk)
    if ((!rst_n || !ready) && req_ready)
      accepted_in_reset++;

  always @(negedge rst_n) begin
    #1;
    if (req_ready || ready)
      accepted_in_reset++;
  end

  // Read data in request order
  always @(posedge clk) begin
    if (rst_n && rsp_valid) begin
      responses++;
      if (expected.size() == 0) begin
        check(1'b0, "read response with no read outstanding");
      end else begin
        logic [32:0] entry;
        entry = expected.pop_front();
        if (entry[32]) begin
          compared++;
          // Only the first ten are printed
          if (rsp_rdata !== entry[31:0]) begin
            mismatches++;
            if (mismatches <= 10)
              $display("read data %h, expected %h at %0t", rsp_rdata, entry[31:0], $time);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request driver
  // --------------------------------------------------------------------------
  int unsigned waits;

  // The driver acts on falling edges. A request is taken at the next rising
  // edge when ready is high at the falling edge, because req_ready only
  // changes on rising edges. waits counts falling edges that found it low.
  task automatic request(input logic write, input logic [23:0] address, input logic [31:0] data);
    req_valid = 1'b1;
    req_write = write;
    req_addr  = address;
    req_wdata = data;
    while (!(req_ready && rst_n)) begin
      waits++;
      @(negedge clk);
    end
    if (write)
      shadow[address] = data;
    else
      expected.push_back({1'(shadow.exists(address)), shadow.exists(address) ? shadow[address] : 32'd0});
    @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    req_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain;
    idle(1);
    for (int i = 0; i < 200 && expected.size() != 0; i++)
      @(negedge clk);
    check(expected.size() == 0, $sformatf("%0d reads never returned", expected.size()));
  endtask

  function automatic logic [23:0] address_of(input int row, input int bank, input int column);
    return {13'(row), 2'(bank), 9'(column)};
  endfunction

  // Rows of the random traffic, some with A10 set, which must not turn a
  // bank precharge into PRECHARGE ALL
  function automatic int random_row;
    int rows [4] = '{3, 'h405, 'h1c00, 'h1fff};
    return rows[$urandom_range(3)];
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int unsigned first_ready_cycle;
  int unsigned cycle = 0;

  always @(posedge clk) cycle++;

  initial begin
    int unsigned start;
    int unsigned stream_waits;
    logic [23:0] address;
    int          seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Power-up, with a request already waiting
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    waits = 0;
    request(1'b1, address_of(5, 2, 7), 32'h1234_5678);
    first_ready_cycle = cycle;
    check(waits >= INIT_CYCLES, $sformatf("request accepted after %0d cycles of init", waits));
    $display("init: first request accepted %0d cycles after reset", waits);

    // One page written and read back at one word per cycle
    waits = 0;
    start = cycle;
    for (int i = 0; i < PAGE; i++)
      request(1'b1, address_of(100, 1, i), $urandom());
    stream_waits = waits;
    $display("page write: %0d words in %0d cycles, %0d waits", PAGE, cycle - start, stream_waits);
    check(stream_waits <= 40, "page write did not stream at one word per cycle");

    waits = 0;
    start = cycle;
    for (int i = 0; i < PAGE; i++)
      request(1'b0, address_of(100, 1, i), 32'd0);
    stream_waits = waits;
    $display("page read: %0d words in %0d cycles, %0d waits", PAGE, cycle - start, stream_waits);
    check(stream_waits <= 40, "page read did not stream at one word per cycle");
    drain();

    // Linear stream across pages, banks and rows
    waits = 0;
    start = cycle;
    for (int i = 0; i < 8 * PAGE; i++)
      request(1'b1, 24'(40_000 + i), 32'(i) ^ 32'ha5a5_0000);
    $display("linear write: %0d words in %0d cycles, %0d waits", 8 * PAGE, cycle - start, waits);
    for (int i = 0; i < 8 * PAGE; i += 37)
      request(1'b0, 24'(40_000 + i), 32'd0);
    drain();

    // Random traffic over a few rows of every bank, with gaps
    waits = 0;
    start = cycle;
    for (int i = 0; i < 6000; i++) begin
      address = address_of(random_row(), $urandom_range(3), $urandom_range(15));
      if ($urandom_range(9) < 5)
        request(1'b1, address, $urandom());
      else
        request(1'b0, address, 32'd0);
      if ($urandom_range(7) == 0)
        idle($urandom_range(3));
    end
    $display("random: 6000 requests in %0d cycles, %0d waits", cycle - start, waits);
    drain();

    // Reset in mid-traffic, then an access in the first cycle it can be taken
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          address = address_of(random_row(), $urandom_range(3), $urandom_range(15));
          request($urandom_range(1), address, $urandom());
        end
      end
      begin
        repeat (150) @(posedge clk);
        #(PERIOD_PS / 3);
        rst_n = 1'b0;
        shadow.delete();
        expected.delete();
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    $display("reset: %0d reads compared so far", compared);
    drain();

    waits = 0;
    for (int i = 0; i < 64; i++)
      request(1'b1, address_of(9, 3, i), 32'(i) * 32'h0101_0101);
    for (int i = 0; i < 64; i++)
      request(1'b0, address_of(9, 3, i), 32'd0);
    drain();

    // A long idle stretch for the refresh interval
    idle(3000);

    // Verdict
    check(u_model.errors == 0, $sformatf("%0d part timing errors", u_model.errors));
    check(mismatches == 0, $sformatf("%0d reads returned wrong data", mismatches));
    check(contention == 0, $sformatf("DQ driven by both sides in %0d samples", contention));
    check(accepted_in_reset == 0, "request ready during reset or init");
    check(compared > 3000, $sformatf("only %0d reads compared", compared));
    check(u_model.refreshes > 10, "too few refreshes");

    $display("model: %0d writes, %0d reads, %0d refreshes, worst refresh gap %0d cycles",
             u_model.writes, u_model.reads, u_model.refreshes, u_model.worst_refresh_gap);
    $display("reads compared: %0d of %0d responses", compared, responses);
    if (failures != 0) begin
      $display("FAIL tb_sdram_smoke: %0d failures", failures);
      $fatal(1);
    end
    $display("PASS tb_sdram_smoke");
    $finish;
  end

  initial begin
    #(PERIOD_PS * 200_000);
    $display("FAIL tb_sdram_smoke: time-out");
    $fatal(1);
  end

endmodule
