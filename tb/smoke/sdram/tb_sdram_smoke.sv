// ============================================================================
// tb_sdram_smoke.sv : SDRAM controller against a checking part model
// ============================================================================

module tb_sdram_smoke;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int INIT_CYCLES = 300;
  localparam int PERIOD_PS   = 8000;
  localparam int PAGE        = 512;

  // Part timing in cycles, Specification section 6.6
  localparam int CL          = 3;
  localparam int T_RCD       = 3;
  localparam int T_RP        = 3;
  localparam int T_RAS       = 6;
  localparam int T_RC        = 8;
  localparam int T_RRD       = 2;
  localparam int T_RFC       = 9;
  localparam int T_WR        = 2;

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

  sdram_check_model #(
    .INIT_CYCLES (INIT_CYCLES),
    .CL          (CL),
    .T_RCD       (T_RCD),
    .T_RP        (T_RP),
    .T_RAS       (T_RAS),
    .T_RC        (T_RC),
    .T_RRD       (T_RRD),
    .T_RFC       (T_RFC),
    .T_WR        (T_WR)
  ) u_model (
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
  // Command timing
  // --------------------------------------------------------------------------
  // The open-row policy leaves no idle cycle in front of a command of the
  // queue head. Once the head request has waited in the queue, each of its
  // commands must therefore reach the pins in the first cycle that the part
  // table allows after the previous command. Cycles count rising edges of
  // clk, and a command is dated by the edge that put it on the pins.
  //
  // The decision is four edges ahead of the pins, so a request taken six
  // edges before the previous command was in the queue when that command
  // was chosen. Commands of a request taken later are not timed.
  localparam int QUEUE_SLACK = 6;

  typedef struct {
    longint      taken;
    logic        write;
    logic [23:0] address;
  } taken_t;

  taken_t      taken [$];
  longint      edge_count = 0;
  longint      previous_command = -1;
  longint      activated [4];
  longint      precharged [4];
  longint      written [4];
  longint      any_activate = -1000;
  longint      refreshed = -1000;
  longint      last_read_command = -1000;
  int unsigned timed_precharge_ras = 0;
  int unsigned timed_precharge_wr = 0;
  int unsigned timed_precharge = 0;
  int unsigned timed_activate = 0;
  int unsigned timed_access = 0;
  int unsigned untimed = 0;
  int unsigned mistimed = 0;
  int unsigned wrong_commands = 0;

  initial
    for (int b = 0; b < 4; b++) begin
      activated[b]  = -1000;
      precharged[b] = -1000;
      written[b]    = -1000;
    end

  function automatic longint latest(input longint first, input longint second);
    return first > second ? first : second;
  endfunction

  task automatic command_mistimed(input string name, input longint at, input longint allowed);
    mistimed++;
    if (mistimed <= 10)
      $display("mistimed %s at cycle %0d, first allowed %0d", name, at, allowed);
  endtask

  task automatic command_wrong(input string what);
    wrong_commands++;
    if (wrong_commands <= 10)
      $display("wrong command: %s at cycle %0d", what, edge_count - 1);
  endtask

  always @(posedge clk) begin
    logic [2:0] code;
    longint     at;
    longint     allowed;
    logic       timed;
    logic       head;
    taken_t     request;

    // Pins as the previous edge left them
    edge_count++;
    at   = edge_count - 1;
    code = {sdram_ras_n, sdram_cas_n, sdram_we_n};
    head = taken.size() != 0;
    if (head)
      request = taken[0];
    timed = head && previous_command >= 0 &&
            request.taken + QUEUE_SLACK <= previous_command;

    if (!rst_n) begin
      taken.delete();
      previous_command = -1;
    end else if (sdram_cke && !sdram_cs_n && code != 3'b111) begin
      unique case (code)
        // PRECHARGE of one bank, a row change of the head
        3'b010: begin
          if (!sdram_a[10]) begin
            if (!head || request.address[10:9] != sdram_ba)
              command_wrong($sformatf("PRECHARGE of bank %0d", sdram_ba));
            if (timed) begin
              allowed = latest(previous_command + 1,
                               latest(activated[sdram_ba] + T_RAS, written[sdram_ba] + T_WR));
              if (at != allowed)
                command_mistimed("PRECHARGE", at, allowed);
              timed_precharge++;
              if (allowed == activated[sdram_ba] + T_RAS)
                timed_precharge_ras++;
              if (allowed == written[sdram_ba] + T_WR)
                timed_precharge_wr++;
            end
            precharged[sdram_ba] = at;
          end else begin
            for (int b = 0; b < 4; b++)
              precharged[b] = at;
          end
        end

        3'b011: begin
          if (!head || request.address[10:9] != sdram_ba || request.address[23:11] != sdram_a)
            command_wrong($sformatf("ACTIVE of bank %0d row %h", sdram_ba, sdram_a));
          if (timed) begin
            allowed = latest(previous_command + 1,
                             latest(latest(precharged[sdram_ba] + T_RP, activated[sdram_ba] + T_RC),
                                    latest(any_activate + T_RRD, refreshed + T_RFC)));
            if (at != allowed)
              command_mistimed("ACTIVE", at, allowed);
            timed_activate++;
          end
          activated[sdram_ba] = at;
          any_activate        = at;
        end

        3'b101, 3'b100: begin
          if (!head || request.address[10:9] != sdram_ba ||
              request.address[8:0] != sdram_a[8:0] || request.write != (code == 3'b100))
            command_wrong($sformatf("%s of bank %0d column %0d", code == 3'b100 ? "WRITE" : "READ",
                                    sdram_ba, sdram_a[8:0]));
          if (timed) begin
            allowed = latest(previous_command + 1, activated[sdram_ba] + T_RCD);
            if (code == 3'b100)
              allowed = latest(allowed, last_read_command + CL + 2);
            if (at != allowed)
              command_mistimed(code == 3'b100 ? "WRITE" : "READ", at, allowed);
            timed_access++;
          end
          if (!timed)
            untimed++;
          if (code == 3'b100)
            written[sdram_ba] = at;
          else
            last_read_command = at;
          if (head)
            void'(taken.pop_front());
        end

        3'b001:
          refreshed = at;

        default: ;
      endcase
      previous_command = at;
    end

    // Requests in the order they are taken
    if (rst_n && req_valid && req_ready)
      taken.push_back('{taken: edge_count, write: req_write, address: req_addr});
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
    check(mistimed == 0, $sformatf("%0d commands off the first cycle the part table allows", mistimed));
    check(wrong_commands == 0, $sformatf("%0d commands not of the queue head", wrong_commands));
    check(timed_precharge_ras != 0 && timed_precharge_wr != 0 && timed_activate != 0 &&
          timed_access != 0, "a command kind was never timed");

    $display("model: %0d writes, %0d reads, %0d refreshes, worst refresh gap %0d cycles",
             u_model.writes, u_model.reads, u_model.refreshes, u_model.worst_refresh_gap);
    $display("reads compared: %0d of %0d responses", compared, responses);
    $display("command timing: %0d PRECHARGE (%0d at tRAS, %0d at tWR), %0d ACTIVE, %0d accesses at the first allowed cycle, %0d accesses untimed, %0d mistimed",
             timed_precharge, timed_precharge_ras, timed_precharge_wr, timed_activate, timed_access,
             untimed, mistimed);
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
