// ============================================================================
// tb_sdram_model.sv : legal and faulty command sequences for the model
// ============================================================================

module tb_sdram_model;

  timeunit 1ns;
  timeprecision 1ps;

  import sdram_model_pkg::*;

  // tRC is raised above tRAS + tRP here, because with the part's figures an
  // ACTIVE that meets tRAS and tRP always meets tRC. tRAS max is cut below
  // the refresh interval so that a row can stay open too long on its own.
  localparam int  POWER_UP_WAIT = 40;
  localparam int  T_RC          = 10;
  localparam int  T_RAS_MAX     = 300;
  localparam int  INTERVAL      = 976;
  localparam real PERIOD        = 8.0;

  // --------------------------------------------------------------------------
  // Pins and model
  // --------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        cke = 1'b0;
  logic        cs_n = 1'b1;
  logic        ras_n = 1'b1;
  logic        cas_n = 1'b1;
  logic        we_n = 1'b1;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic        dq_enable = 1'b0;
  logic [31:0] dq_value = '0;
  wire  [31:0] dq;

  assign dq = dq_enable ? dq_value : 'z;

  always #(PERIOD / 2) clk = ~clk;

  sdram_model #(
    .POWER_UP_CYCLES (POWER_UP_WAIT),
    .T_RC            (T_RC),
    .T_RAS_MAX       (T_RAS_MAX),
    .REFRESH_INTERVAL(INTERVAL)
  ) u_model (
    .clk   (clk),
    .cke   (cke),
    .cs_n  (cs_n),
    .ras_n (ras_n),
    .cas_n (cas_n),
    .we_n  (we_n),
    .ba    (ba),
    .a     (a),
    .dq    (dq)
  );

  // --------------------------------------------------------------------------
  // Command driver
  // --------------------------------------------------------------------------
  // The bench drives on the falling edge, half a cycle before the model
  // samples.
  localparam logic [2:0] NOP       = 3'b111;
  localparam logic [2:0] ACTIVE    = 3'b011;
  localparam logic [2:0] READ      = 3'b101;
  localparam logic [2:0] WRITE     = 3'b100;
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH   = 3'b001;
  localparam logic [2:0] MODE      = 3'b000;
  localparam logic [2:0] TERMINATE = 3'b110;

  localparam logic [12:0] MODE_BL1_CL3 = 13'h030;

  int edge_count = 0;
  int cas_latency = 3;

  task automatic issue(input logic [2:0] code, input logic [1:0] bank = '0,
                       input logic [12:0] address = '0);
    @(negedge clk);
    cs_n = (code == NOP);
    {ras_n, cas_n, we_n} = code;
    ba = bank;
    a = address;
    dq_enable = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) issue(NOP);
  endtask

  task automatic write(input logic [1:0] bank, input int column, input logic [31:0] value);
    issue(WRITE, bank, 13'(column));
    dq_enable = 1'b1;
    dq_value = value;
  endtask

  task automatic write_beat(input logic [31:0] value);
    issue(NOP);
    dq_enable = 1'b1;
    dq_value = value;
  endtask

  // --------------------------------------------------------------------------
  // Read data checker
  // --------------------------------------------------------------------------
  // A beat is valid at edge READ + CL. It is sampled 0.1 ns after tAC from
  // the edge before and 0.1 ns before tOH past its own edge, so a model
  // that drives it a cycle late or drops it early fails.
  int          expect_edge [$];
  logic [31:0] expect_value [$];
  int          data_checked = 0;
  int          data_expected = 0;
  int          data_errors = 0;

  // The expected beats of a READ are queued in burst before the call,
  // because Icarus fails on a queue passed as a task argument.
  logic [31:0] burst [$];

  task automatic read(input logic [1:0] bank, input int column);
    issue(READ, bank, 13'(column));
    for (int index = 0; index < burst.size(); index++) begin
      expect_edge.push_back(edge_count + 1 + cas_latency + index);
      expect_value.push_back(burst[index]);
      data_expected++;
    end
    burst = {};
  endtask

  logic [31:0] late_beat;
  logic [31:0] early_beat;
  bit          late_due;
  bit          early_due;

  always @(posedge clk) begin
    edge_count++;
    late_due = expect_edge.size() != 0 && expect_edge[0] == edge_count;
    if (late_due) begin
      late_beat = expect_value.pop_front();
      void'(expect_edge.pop_front());
    end
    early_due = expect_edge.size() != 0 && expect_edge[0] == edge_count + 1;
    if (early_due)
      early_beat = expect_value[0];

    if (late_due) begin
      #(u_model.HOLD_NS - 0.1);
      data_checked++;
      if (dq !== late_beat) begin
        data_errors++;
        $display("FAIL read data %0.1f ns after edge %0d: %h, expected %h",
                 u_model.HOLD_NS - 0.1, edge_count, dq, late_beat);
      end
    end

    if (early_due) begin
      #(u_model.ACCESS_NS + 0.1 - (late_due ? u_model.HOLD_NS - 0.1 : 0.0));
      if (dq !== early_beat) begin
        data_errors++;
        $display("FAIL read data %0.1f ns before edge %0d: %h, expected %h",
                 PERIOD - u_model.ACCESS_NS - 0.1, edge_count + 1, dq, early_beat);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Power-up and init
  // --------------------------------------------------------------------------
  task automatic restart();
    @(negedge clk);
    cke = 1'b0;
    cs_n = 1'b1;
    dq_enable = 1'b0;
    @(negedge clk);
    cke = 1'b1;
  endtask

  task automatic init_sequence(input logic [12:0] mode = MODE_BL1_CL3);
    idle(POWER_UP_WAIT);
    issue(PRECHARGE, 2'd0, 13'h400);
    idle(u_model.T_RP - 1);
    repeat (u_model.INIT_REFRESHES) begin
      issue(REFRESH);
      idle(u_model.T_RFC - 1);
    end
    issue(MODE, 2'd0, mode);
    cas_latency = int'(mode[6:4]);
    idle(u_model.T_MRD - 1);
  endtask

  task automatic power_up();
    restart();
    init_sequence();
  endtask

  // --------------------------------------------------------------------------
  // Case bookkeeping
  // --------------------------------------------------------------------------
  bit four_state;
  int caught = 0;
  int missed = 0;
  int skipped = 0;
  int baseline [ERROR_KINDS];

  task automatic start_case();
    for (int kind = 0; kind < ERROR_KINDS; kind++)
      baseline[kind] = u_model.error_counts[kind];
  endtask

  // The case passes when its own kind rose by exactly one and no other kind
  // moved.
  task automatic end_case(input string name, input int kind);
    int  others = 0;
    int  own;
    idle(12);
    own = u_model.error_counts[kind] - baseline[kind];
    for (int other = 0; other < ERROR_KINDS; other++)
      if (other != kind)
        others += u_model.error_counts[other] - baseline[other];
    if (own == 1 && others == 0) begin
      caught++;
      $display("ok   %-28s raised %s once", name, error_name(kind));
    end else begin
      missed++;
      $display("FAIL %-28s raised %s %0d times and other kinds %0d times", name,
               error_name(kind), own, others);
    end
  endtask

  task automatic skip_case(input string name, input string reason);
    skipped++;
    $display("SKIP %-28s %s", name, reason);
  endtask

  // --------------------------------------------------------------------------
  // Legal sequence
  // --------------------------------------------------------------------------
  // Every command and mode that the model supports, at the tightest legal
  // spacing, with the read data compared.
  task automatic legal_sequence();
    // BL 1, CL 3 in two banks
    power_up();
    issue(ACTIVE, 2'd0, 13'd5);
    idle(1);
    issue(ACTIVE, 2'd1, 13'd7);
    for (int column = 0; column < 8; column++)
      write(2'd0, column, 32'h1000_0000 + column);
    for (int column = 0; column < 8; column++)
      write(2'd1, column, 32'h2000_0000 + column);
    for (int column = 0; column < 8; column++) begin
      burst.push_back(32'h1000_0000 + column);
      read(2'd0, column);
    end
    burst.push_back(32'h2000_0003);
    read(2'd1, 3);
    idle(cas_latency + 1);
    write(2'd1, 9, 32'h2000_0009);
    burst.push_back(32'h2000_0009);
    read(2'd1, 9);

    // Row change at the tightest spacing
    issue(PRECHARGE, 2'd0, 13'd0);
    idle(u_model.T_RP - 1);
    issue(ACTIVE, 2'd0, 13'd6);
    idle(u_model.T_RCD - 1);
    write(2'd0, 0, 32'h3000_0000);
    idle(u_model.T_RAS - u_model.T_RCD - 1);
    issue(PRECHARGE, 2'd0, 13'd0);
    idle(T_RC - u_model.T_RAS - 1);
    issue(ACTIVE, 2'd0, 13'd5);
    idle(u_model.T_RCD - 1);
    burst.push_back(32'h1000_0007);
    read(2'd0, 7);
    idle(u_model.T_RAS);

    // Refresh, then BL 4 sequential at CL 2
    issue(PRECHARGE, 2'd0, 13'h400);
    idle(u_model.T_RP - 1);
    issue(REFRESH);
    idle(u_model.T_RFC - 1);
    issue(MODE, 2'd0, 13'h022);
    cas_latency = 2;
    idle(u_model.T_MRD - 1);
    issue(ACTIVE, 2'd2, 13'd100);
    idle(u_model.T_RCD - 1);
    write(2'd2, 6, 32'h4000_0006);
    write_beat(32'h4000_0007);
    write_beat(32'h4000_0004);
    write_beat(32'h4000_0005);
    burst.push_back(32'h4000_0005);
    burst.push_back(32'h4000_0006);
    burst.push_back(32'h4000_0007);
    burst.push_back(32'h4000_0004);
    read(2'd2, 5);
    idle(5);

    // A READ cuts the burst before it
    burst.push_back(32'h4000_0004);
    burst.push_back(32'h4000_0005);
    read(2'd2, 4);
    idle(1);
    burst.push_back(32'h4000_0006);
    burst.push_back(32'h4000_0007);
    burst.push_back(32'h4000_0004);
    burst.push_back(32'h4000_0005);
    read(2'd2, 6);
    idle(5);

    // BL 8 interleaved at CL 3, with a write burst cut by the next WRITE
    issue(PRECHARGE, 2'd0, 13'h400);
    idle(u_model.T_RP - 1);
    issue(MODE, 2'd0, 13'h03B);
    cas_latency = 3;
    idle(u_model.T_MRD - 1);
    issue(ACTIVE, 2'd3, 13'd8191);
    idle(u_model.T_RCD - 1);
    write(2'd3, 8, 32'h5000_0008);
    write_beat(32'h5000_0009);
    write(2'd3, 10, 32'h5000_000A);
    for (int index = 1; index < 8; index++)
      write_beat(32'h5000_0008 + 32'((2 ^ index) & 7));
    idle(1);
    for (int index = 0; index < 8; index++)
      burst.push_back(32'h5000_0008 + 32'((11 ^ index) & 7));
    read(2'd3, 11);
    idle(8 + 2);

    // Single-location writes with BL 2 reads
    issue(PRECHARGE, 2'd3, 13'd0);
    idle(u_model.T_RP - 1);
    issue(MODE, 2'd0, 13'h231);
    idle(u_model.T_MRD - 1);
    issue(ACTIVE, 2'd3, 13'd8191);
    idle(u_model.T_RCD - 1);
    write(2'd3, 16, 32'h6000_0010);
    write(2'd3, 17, 32'h6000_0011);
    write(2'd3, 510, 32'h6000_01FE);
    write(2'd3, 511, 32'h6000_01FF);
    burst.push_back(32'h6000_0010);
    burst.push_back(32'h6000_0011);
    read(2'd3, 16);
    idle(1);
    burst.push_back(32'h6000_01FF);
    burst.push_back(32'h6000_01FE);
    read(2'd3, 511);
    idle(u_model.T_RAS);
    issue(PRECHARGE, 2'd0, 13'h400);
    idle(u_model.T_RP - 1);

    // Refreshes at the longest legal interval
    repeat (2) begin
      issue(REFRESH);
      idle(INTERVAL - 1);
    end
    issue(REFRESH);
    idle(12);
  endtask

  // --------------------------------------------------------------------------
  // Faulty sequences
  // --------------------------------------------------------------------------
  task automatic faulty_sequences();
    start_case();
    restart();
    idle(POWER_UP_WAIT - 2);
    issue(PRECHARGE, 2'd0, 13'h400);
    end_case("command in power-up wait", POWER_UP);

    start_case();
    restart();
    idle(POWER_UP_WAIT);
    issue(REFRESH);
    end_case("refresh before precharge all", INIT_PRECHARGE);

    start_case();
    restart();
    idle(POWER_UP_WAIT);
    issue(PRECHARGE, 2'd0, 13'h400);
    idle(u_model.T_RP - 1);
    repeat (u_model.INIT_REFRESHES - 1) begin
      issue(REFRESH);
      idle(u_model.T_RFC - 1);
    end
    issue(MODE, 2'd0, MODE_BL1_CL3);
    end_case("mode before last refresh", INIT_REFRESH);

    start_case();
    restart();
    idle(POWER_UP_WAIT);
    issue(PRECHARGE, 2'd0, 13'h400);
    idle(u_model.T_RP - 1);
    repeat (u_model.INIT_REFRESHES) begin
      issue(REFRESH);
      idle(u_model.T_RFC - 1);
    end
    issue(ACTIVE, 2'd0, 13'd1);
    end_case("active before mode", INIT_MODE);

    start_case();
    power_up();
    issue(READ, 2'd2, 13'd0);
    end_case("read without open row", NO_ROW);

    start_case();
    power_up();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(u_model.T_RCD - 2);
    write(2'd0, 0, 32'h0);
    end_case("write before tRCD", TRCD);

    start_case();
    power_up();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(T_RC);
    issue(ACTIVE, 2'd0, 13'd2);
    end_case("active to open bank", ACTIVE_OPEN);

    start_case();
    power_up();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(T_RC);
    issue(PRECHARGE, 2'd0, 13'd0);
    idle(u_model.T_RP - 2);
    issue(ACTIVE, 2'd0, 13'd2);
    end_case("active before tRP", TRP);

    start_case();
    power_up();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(u_model.T_RAS - 1);
    issue(PRECHARGE, 2'd0, 13'd0);
    idle(u_model.T_RP - 1);
    issue(ACTIVE, 2'd0, 13'd2);
    end_case("active before tRC", TRC);

    start_case();
    power_up();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(u_model.T_RRD - 2);
    issue(ACTIVE, 2'd1, 13'd1);
    end_case("active before tRRD", TRRD);

    start_case();
    power_up();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(u_model.T_RAS - 2);
    issue(PRECHARGE, 2'd0, 13'd0);
    end_case("precharge before tRAS", TRAS);

    start_case();
    power_up();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(u_model.T_RAS - 2);
    write(2'd0, 0, 32'h0);
    idle(u_model.T_WR - 2);
    issue(PRECHARGE, 2'd0, 13'h400);
    end_case("precharge before tWR", TWR);

    start_case();
    power_up();
    issue(ACTIVE, 2'd1, 13'd1);
    idle(T_RAS_MAX + 1);
    issue(PRECHARGE, 2'd1, 13'd0);
    end_case("row open past tRAS max", TRAS_MAX);

    start_case();
    power_up();
    issue(ACTIVE, 2'd1, 13'd1);
    idle(u_model.T_RAS);
    issue(REFRESH);
    end_case("refresh with open bank", REFRESH_OPEN);

    start_case();
    power_up();
    issue(REFRESH);
    idle(u_model.T_RFC - 2);
    issue(REFRESH);
    end_case("refresh before tRFC", TRFC);

    start_case();
    power_up();
    issue(REFRESH);
    idle(u_model.T_RFC - 2);
    issue(ACTIVE, 2'd0, 13'd1);
    end_case("active before tRFC", TRFC);

    start_case();
    power_up();
    issue(MODE, 2'd0, MODE_BL1_CL3);
    issue(ACTIVE, 2'd0, 13'd1);
    end_case("active before tMRD", TMRD);

    start_case();
    power_up();
    idle(INTERVAL);
    end_case("refresh interval too long", REFRESH_LATE);

    start_case();
    power_up();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(u_model.T_RCD - 1);
    write(2'd0, 0, 32'h0);
    issue(READ, 2'd0, 13'd0);
    idle(cas_latency);
    write(2'd0, 1, 32'h1);
    end_case("write one cycle after data", BUS_CONFLICT);

    if (four_state) begin
      start_case();
      power_up();
      issue(NOP);
      cs_n = 1'b0;
      ras_n = 1'bx;
      end_case("unknown RAS_N with CS_N low", UNKNOWN_PIN);

      start_case();
      power_up();
      issue(ACTIVE, 2'd0, 13'd1);
      idle(u_model.T_RCD - 1);
      issue(WRITE, 2'd0, 13'd0);
      end_case("released DQ at a write", UNKNOWN_DATA);
    end else begin
      skip_case("unknown RAS_N with CS_N low", "a two-state simulator cannot carry X or Z");
      skip_case("released DQ at a write", "a two-state simulator cannot carry X or Z");
    end

    start_case();
    power_up();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(u_model.T_RCD - 1);
    issue(READ, 2'd0, 13'd400);
    end_case("read of unwritten word", UNWRITTEN);

    start_case();
    power_up();
    issue(TERMINATE);
    end_case("burst terminate", UNSUPPORTED);

    start_case();
    power_up();
    issue(MODE, 2'd0, 13'h037);
    end_case("full-page burst", UNSUPPORTED);

    start_case();
    power_up();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(u_model.T_RCD - 1);
    write(2'd0, 2, 32'h2);
    issue(READ, 2'd0, 13'h402);
    end_case("read with auto precharge", UNSUPPORTED);

    start_case();
    power_up();
    issue(ACTIVE, 2'd0, 13'd1);
    idle(u_model.T_RAS);
    issue(MODE, 2'd0, MODE_BL1_CL3);
    end_case("mode with open bank", MODE_OPEN);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin
    logic probe;
    probe = 1'bx;
    four_state = (probe === 1'bx);

    start_case();
    legal_sequence();
    if (u_model.error_count != 0 || data_errors != 0 || data_checked != data_expected
        || expect_edge.size() != 0) begin
      missed++;
      $display("FAIL legal sequence: %0d model errors, %0d of %0d read beats wrong, %0d left",
               u_model.error_count, data_errors, data_checked, expect_edge.size());
    end else begin
      caught++;
      $display("ok   legal sequence: no model error, %0d read beats matched", data_checked);
    end

    faulty_sequences();

    u_model.print_summary();
    if (missed == 0)
      $display("PASS tb_sdram_model: %0d cases passed, %0d skipped", caught, skipped);
    else
      $display("FAIL tb_sdram_model: %0d cases passed, %0d failed, %0d skipped", caught, missed,
               skipped);
    $finish;
  end

  initial begin
    #(50_000_000.0);
    $display("FAIL tb_sdram_model: time-out");
    $finish;
  end

endmodule
