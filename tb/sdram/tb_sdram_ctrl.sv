// ============================================================================
// tb_sdram_ctrl.sv : SDRAM controller against the SDRAM model
// ============================================================================

module tb_sdram_ctrl #(
  parameter int  INIT_CYCLES     = 25_000,
  // 0 keeps the controller's own capture edge
  parameter int  CAPTURE_EDGES   = 0,
  parameter int  STREAM_WORDS    = 8192,
  parameter int  RANDOM_OPS      = 4000,
  parameter int  RING_WORDS      = 1536,
  parameter int  SEED            = 1,
  // Board and I/O-cell figures of the read budget (Specification, section
  // 6.6), all assumed. Every controller output, the clock pin included,
  // leaves an I/O register with the same clock-to-pad time, so only the read
  // data sees it. The round trip and the input register's setup and hold
  // are folded into the model's output timing: data reaches the model's pin
  // late by setup and leaves early by hold. 4.0 and 5.5 ns are the two ends
  // of the ECP5 clock-to-pad range.
  parameter real CLOCK_TO_PAD_NS = 4.0,
  parameter real FLIGHT_NS       = 1.0,
  parameter real INPUT_SETUP_NS  = 0.0,
  parameter real INPUT_HOLD_NS   = 1.5
);

  timeunit 1ns;
  timeprecision 1ps;

  import sdram_model_pkg::*;

  localparam real PERIOD = 8.0;

  localparam real ACCESS_NS = 5.4;
  localparam real HOLD_NS   = 2.5;
  localparam real ROUND_NS  = CLOCK_TO_PAD_NS + FLIGHT_NS;

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------
  logic clk_sdram = 1'b0;
  logic rst_sdram_n = 1'b0;
  wire  clk_sdram_ext = ~clk_sdram;

  always #(PERIOD / 2) clk_sdram = ~clk_sdram;

  // --------------------------------------------------------------------------
  // Controller and model
  // --------------------------------------------------------------------------
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic        req_write = 1'b0;
  logic [23:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        ready;

  wire  [31:0] sdram_dq;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_ba;
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;

`ifdef SDRAM_CTRL_ELABORATED
  // The four-state run uses a copy elaborated with its parameters fixed
  sdram_ctrl dut (.*);
`else
  if (CAPTURE_EDGES == 0) begin : g_default
    sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES)) dut (.*);
  end else begin : g_capture
    sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES), .CAPTURE_EDGES(CAPTURE_EDGES)) dut (.*);
  end
`endif

  sdram_model #(
    .POWER_UP_CYCLES (INIT_CYCLES),
    .ACCESS_NS       (ACCESS_NS + ROUND_NS + INPUT_SETUP_NS),
    .HOLD_NS         (HOLD_NS + ROUND_NS - INPUT_HOLD_NS)
  ) u_model (
    .clk   (sdram_clk),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dq    (sdram_dq)
  );

  // --------------------------------------------------------------------------
  // Mirror of the written words
  // --------------------------------------------------------------------------
  // One page table entry per 512-word page, as in the model.
  int          mirror_page [1 << 15];
  logic [31:0] mirror_word [$];
  bit          mirror_flag [$];
  int          mirror_pages = 0;

  function automatic int mirror_index(input logic [23:0] address, input bit allocate);
    int page = int'(address[23:9]);
    if (mirror_page[page] < 0) begin
      if (!allocate)
        return -1;
      mirror_page[page] = mirror_pages;
      mirror_pages++;
      for (int column = 0; column < 512; column++) begin
        mirror_word.push_back('0);
        mirror_flag.push_back(1'b0);
      end
    end
    return mirror_page[page] * 512 + int'(address[8:0]);
  endfunction

  function automatic bit mirror_known(input logic [23:0] address);
    int index = mirror_index(address, 1'b0);
    if (index < 0)
      return 1'b0;
    return mirror_flag[index];
  endfunction

  function automatic logic [31:0] mirror_value(input logic [23:0] address);
    int index = mirror_index(address, 1'b0);
    if (index < 0)
      return '0;
    return mirror_word[index];
  endfunction

  function automatic void mirror_store(input logic [23:0] address, input logic [31:0] value);
    int index = mirror_index(address, 1'b1);
    mirror_word[index] = value;
    mirror_flag[index] = 1'b1;
  endfunction

  function automatic void mirror_forget(input logic [23:0] address);
    int index = mirror_index(address, 1'b0);
    if (index >= 0)
      mirror_flag[index] = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Check bookkeeping
  // --------------------------------------------------------------------------
  int failures = 0;
  int checks = 0;

  task automatic check(input string name, input bit passed, input string detail);
    checks++;
    if (passed) begin
      $display("PASS %-18s %s", name, detail);
    end else begin
      failures++;
      $display("FAIL %-18s %s", name, detail);
    end
  endtask

  function automatic int model_errors();
    return u_model.error_count - u_model.error_counts[UNWRITTEN];
  endfunction

  // --------------------------------------------------------------------------
  // Port monitor and scoreboard
  // --------------------------------------------------------------------------
  // Everything is sampled on the controller's rising edge, as its registers
  // see it.
  int          cycle = 0;
  int          last_accept_cycle = -1;
  int          accepted_writes = 0;
  int          accepted_reads = 0;
  int          responses = 0;
  int          mismatches = 0;
  int          unexpected_responses = 0;
  int          accepted_in_reset = 0;
  int          accepted_not_ready = 0;
  int          responses_in_reset = 0;
  int          ready_high_in_reset = 0;
  int          offered_in_reset = 0;
  int          corrupt_read = -1;
  int          reset_periods = 3;
  int          lost_reads = 0;
  int          errors_at_ready = 0;
  bit          four_state;
  int          ready_cycle = -1;
  int          first_accept_cycle = 0;
  bit          valid_at_ready = 1'b0;
  bit          ready_before = 1'b0;

  logic [23:0] expected_addr [$];
  logic [31:0] expected_data [$];
  bit          expected_known [$];
  logic [23:0] recent_writes [$];

  always @(posedge clk_sdram) begin
    cycle++;

    if (ready && !ready_before) begin
      ready_cycle = cycle;
      valid_at_ready = req_valid;
      errors_at_ready = model_errors();
    end
    ready_before = ready;

    if (req_valid && req_ready) begin
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      if (!rst_sdram_n || !ready) begin
        $display("ERROR request to %h accepted at cycle %0d with reset %b and ready %b", req_addr,
                 cycle, !rst_sdram_n, ready);
        if (!rst_sdram_n)
          accepted_in_reset++;
        else
          accepted_not_ready++;
      end
      if (req_write) begin
        accepted_writes++;
        mirror_store(req_addr, req_wdata);
        recent_writes.push_back(req_addr);
        if (recent_writes.size() > 64)
          void'(recent_writes.pop_front());
      end else begin
        expected_addr.push_back(req_addr);
        expected_known.push_back(mirror_known(req_addr));
        expected_data.push_back(mirror_value(req_addr)
                                ^ (accepted_reads == corrupt_read ? 32'h1 : 32'h0));
        accepted_reads++;
      end
    end

    if (!rst_sdram_n && ready)
      ready_high_in_reset++;
    if (!rst_sdram_n && req_valid)
      offered_in_reset++;

    if (rsp_valid) begin
      responses++;
      if (!rst_sdram_n)
        responses_in_reset++;
      if (expected_addr.size() == 0) begin
        unexpected_responses++;
        $display("ERROR response at cycle %0d with no read outstanding", cycle);
      end else begin
        logic [23:0] address;
        logic [31:0] value;
        bit          known;
        address = expected_addr.pop_front();
        value   = expected_data.pop_front();
        known   = expected_known.pop_front();
        if (known && rsp_rdata !== value) begin
          mismatches++;
          if (mismatches <= 10)
            $display("ERROR read of %h at cycle %0d returned %h, expected %h", address, cycle,
                     rsp_rdata, value);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request driver
  // --------------------------------------------------------------------------
  // Inputs change 1 ns after the rising edge, so one request can be offered
  // in every cycle.
  task automatic submit(input bit write, input logic [23:0] address, input logic [31:0] data);
    int waited = 0;
    req_valid = 1'b1;
    req_write = write;
    req_addr  = address;
    req_wdata = data;
    do begin
      @(posedge clk_sdram);
      #1;
      waited++;
      if (waited > INIT_CYCLES + 5000) begin
        $display("FAIL %-18s request to %h not accepted in %0d cycles", "progress", address,
                 waited);
        $display("FAIL tb_sdram_ctrl: time-out");
        $finish;
      end
    end while (last_accept_cycle != cycle);
    req_valid = 1'b0;
  endtask

  task automatic pause(input int cycles);
    req_valid = 1'b0;
    repeat (cycles) @(posedge clk_sdram);
    #1;
  endtask

  task automatic drain();
    int waited = 0;
    while (expected_addr.size() != 0 && waited < 200) begin
      @(posedge clk_sdram);
      waited++;
    end
    #1;
  endtask

  task automatic wait_ready(output int cycles);
    cycles = 0;
    while (!ready && cycles < INIT_CYCLES + 1000) begin
      @(posedge clk_sdram);
      cycles++;
    end
    #1;
  endtask

  function automatic logic [31:0] pattern(input int phase, input logic [23:0] address);
    return {8'(phase * 37 + 5), address} ^ 32'h0055_AA00;
  endfunction

  function automatic logic [23:0] map(input int bank, input int row, input int column);
    return {13'(row), 2'(bank), 9'(column)};
  endfunction

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  // The stream crosses from row 1023 to row 1024 and the random traffic uses
  // rows with A10 set, because A10 also selects PRECHARGE ALL.
  localparam logic [23:0] STREAM_BASE = 24'(1023 << 11);

  function automatic int random_row(input int choice);
    case (choice)
      0:       return 0;
      1:       return 1023;
      2:       return 1024;
      3:       return 3077;
      default: return 8191;
    endcase
  endfunction

  int          random_state = SEED;
  logic [23:0] written [$];

  function automatic int random_below(input int limit);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >>> 8) & 32'h00FF_FFFF) % limit;
  endfunction

  initial begin
    int          ready_cycles;
    int          start_cycle;
    int          end_cycle;
    int          errors_before;
    int          refreshes_before;
    int          unwritten_before;
    int          mismatches_before;
    int          map_errors;
    real         bandwidth;
    logic [23:0] address;
    logic [23:0] ring_base;
    logic        probe;

    // The delayed read drive must end before the controller drives the data
    // of a WRITE at READ + CL + 2, which is one and a half cycles after the
    // SDRAM edge at which the last beat is valid.
    if (HOLD_NS + ROUND_NS - INPUT_HOLD_NS >= 1.5 * PERIOD || HOLD_NS + ROUND_NS - INPUT_HOLD_NS <= 0.0)
      $fatal(1, "board delays of %0.1f ns leave the read data on DQ into the next write",
             ROUND_NS);
    $display("board: clock to pad %0.1f ns, flight %0.1f ns, input setup %0.1f ns, hold %0.1f ns, capture edge %s",
             CLOCK_TO_PAD_NS, FLIGHT_NS, INPUT_SETUP_NS, INPUT_HOLD_NS,
             CAPTURE_EDGES == 0 ? "of the controller" : $sformatf("%0d", CAPTURE_EDGES));

    probe = 1'bx;
    four_state = (probe === 1'bx);
    for (int page = 0; page < (1 << 15); page++)
      mirror_page[page] = -1;
    if ($value$plusargs("corrupt_read=%d", corrupt_read))
      $display("corrupting the expected data of read %0d", corrupt_read);
    if ($value$plusargs("reset_periods=%d", reset_periods))
      $display("releasing the power-up reset after %0d clock periods", reset_periods);

    // Power-up
    #(reset_periods * PERIOD + 1.0);
    rst_sdram_n = 1'b1;
    wait_ready(ready_cycles);
    check("power-up", ready && model_errors() == 0 && u_model.init_count == 1,
          $sformatf("ready after %0d cycles, %0d model errors, %0d inits seen by the model",
                    ready_cycles, model_errors(), u_model.init_count));

    // Sequential writes from the first cycle after ready
    errors_before    = model_errors();
    refreshes_before = u_model.refresh_count;
    start_cycle      = cycle + 1;
    for (int word = 0; word < STREAM_WORDS; word++) begin
      address = STREAM_BASE + 24'(word);
      submit(1'b1, address, pattern(1, address));
      written.push_back(address);
    end
    end_cycle = last_accept_cycle;
    bandwidth = real'(STREAM_WORDS) / real'(end_cycle - start_cycle + 1);
    check("write-bandwidth", bandwidth >= 0.70,
          $sformatf("%0d words in %0d cycles, %0.1f%% of 125 MHz x 32 bits (%0.2f Gb/s), limit 70%%",
                    STREAM_WORDS, end_cycle - start_cycle + 1, 100.0 * bandwidth,
                    bandwidth * 4.0));
    check("refresh", u_model.refresh_count - refreshes_before >= 3
          && u_model.error_counts[REFRESH_LATE] == 0 && model_errors() == errors_before,
          $sformatf("%0d refreshes during the stream, longest gap %0d cycles (limit %0d), %0d model errors",
                    u_model.refresh_count - refreshes_before, u_model.longest_refresh_gap,
                    u_model.REFRESH_INTERVAL, model_errors() - errors_before));

    // Read-back and address map
    mismatches_before = mismatches;
    for (int word = 0; word < STREAM_WORDS; word++)
      submit(1'b0, STREAM_BASE + 24'(word), '0);
    drain();
    check("read-back", mismatches == mismatches_before && expected_addr.size() == 0,
          $sformatf("%0d words, %0d wrong, %0d missing", STREAM_WORDS,
                    mismatches - mismatches_before, expected_addr.size()));
    map_errors = 0;
    for (int word = 0; word < STREAM_WORDS; word++) begin
      address = STREAM_BASE + 24'(word);
      if (u_model.peek(int'(address[10:9]), int'(address[23:11]), int'(address[8:0]))
          !== pattern(1, address))
        map_errors++;
    end
    check("address-map", map_errors == 0,
          $sformatf("%0d of %0d words not at bits 8:0 column, 10:9 bank, 23:11 row", map_errors,
                    STREAM_WORDS));

    // Random reads and writes over five rows of every bank
    mismatches_before = mismatches;
    errors_before     = model_errors();
    for (int op = 0; op < RANDOM_OPS; op++) begin
      if (random_below(4) == 0)
        pause(random_below(3) + 1);
      if (random_below(2) == 0) begin
        address = map(random_below(4), random_row(random_below(5)), random_below(512));
        submit(1'b1, address, pattern(2, address) ^ 32'(op));
        written.push_back(address);
      end else begin
        submit(1'b0, written[random_below(written.size())], '0);
      end
    end
    drain();
    check("random", mismatches == mismatches_before && model_errors() == errors_before,
          $sformatf("%0d operations, %0d reads wrong, %0d model errors", RANDOM_OPS,
                    mismatches - mismatches_before, model_errors() - errors_before));

    // Ring across the end of the address space, written one and a half times
    mismatches_before = mismatches;
    ring_base = 24'(-(RING_WORDS / 2));
    for (int word = 0; word < RING_WORDS * 3 / 2; word++) begin
      address = ring_base + 24'(word % RING_WORDS);
      submit(1'b1, address, pattern(3 + word / RING_WORDS, address));
    end
    for (int word = 0; word < RING_WORDS; word++)
      submit(1'b0, ring_base + 24'(word), '0);
    drain();
    map_errors = 0;
    for (int word = 0; word < RING_WORDS; word++) begin
      address = ring_base + 24'(word);
      if (mirror_value(address) !== pattern(word < RING_WORDS / 2 ? 4 : 3, address))
        map_errors++;
    end
    check("ring-wrap", mismatches == mismatches_before && map_errors == 0,
          $sformatf("%0d-word ring from %h, %0d reads wrong, %0d words not the newest",
                    RING_WORDS, ring_base, mismatches - mismatches_before, map_errors));

    // Read of a word never written
    unwritten_before = u_model.error_counts[UNWRITTEN];
    submit(1'b0, map(2, 100, 5), '0);
    drain();
    check("unwritten-read", u_model.error_counts[UNWRITTEN] - unwritten_before == 1
          && expected_addr.size() == 0,
          $sformatf("model flagged %0d unwritten reads, response %s",
                    u_model.error_counts[UNWRITTEN] - unwritten_before,
                    expected_addr.size() == 0 ? "returned" : "missing"));

    // Reset of the controller alone in mid-traffic
    mismatches_before = mismatches;
    fork
      begin
        for (int op = 0; op < 400; op++) begin
          address = STREAM_BASE + 24'(random_below(STREAM_WORDS));
          if (op % 3 == 0)
            submit(1'b0, address, '0);
          else
            submit(1'b1, address, pattern(5, address));
        end
      end
      begin
        repeat (150) @(posedge clk_sdram);
        #3.3;
        rst_sdram_n = 1'b0;
        errors_before = model_errors();

        // Reads in flight are lost, and so may be the last writes
        lost_reads = expected_addr.size();
        expected_addr = {};
        expected_data = {};
        expected_known = {};
        foreach (recent_writes[index])
          mirror_forget(recent_writes[index]);
        ready_cycle = -1;
        first_accept_cycle = -1;
        #1;
        check("reset-ready", !ready && !req_ready,
              $sformatf("ready %b, req_ready %b 1 ns after reset", ready, req_ready));
        repeat (20) @(posedge clk_sdram);
        #2.1;
        rst_sdram_n = 1'b1;
      end
    join_any
    wait fork;
    check("reset-refusal", offered_in_reset > 0 && accepted_in_reset == 0
          && accepted_not_ready == 0 && responses_in_reset == 0 && ready_high_in_reset == 0,
          $sformatf("request offered in %0d reset cycles, %0d accepted in reset, %0d after reset before ready, %0d responses in reset",
                    offered_in_reset, accepted_in_reset, accepted_not_ready, responses_in_reset));
    check("reset-sequence", u_model.init_count == 2 && errors_at_ready == errors_before,
          $sformatf("%0d inits seen by the model, %0d model errors from the reset to ready",
                    u_model.init_count, errors_at_ready - errors_before));

    // The request held through the reset is the access in the first cycle
    // after ready.
    submit(1'b1, map(1, 3000, 7), 32'hC0DE_0001);
    submit(1'b0, map(1, 3000, 7), '0);
    drain();
    check("first-access", valid_at_ready && first_accept_cycle - ready_cycle <= 16
          && mismatches == mismatches_before && expected_addr.size() == 0,
          $sformatf("request %s in the first ready cycle (%0d), accepted %0d cycles after it, %0d reads wrong in the reset phase",
                    valid_at_ready ? "offered" : "absent", ready_cycle,
                    first_accept_cycle - ready_cycle, mismatches - mismatches_before));

    // Totals
    pause(20);
    u_model.print_summary();
    check("model", model_errors() == 0 && u_model.error_counts[UNWRITTEN] == 1,
          $sformatf("%0d errors besides the 1 expected unwritten read, %0d unwritten reads",
                    model_errors(), u_model.error_counts[UNWRITTEN]));
    check("responses", unexpected_responses == 0 && mismatches == 0
          && responses == accepted_reads - lost_reads,
          $sformatf("%0d writes and %0d reads accepted, %0d reads lost to the reset, %0d responses, %0d without a read, %0d wrong",
                    accepted_writes, accepted_reads, lost_reads, responses,
                    unexpected_responses, mismatches));
    if (four_state)
      check("pins-known", u_model.error_counts[UNKNOWN_PIN] == 0
            && u_model.error_counts[UNKNOWN_DATA] == 0,
            $sformatf("%0d commands with an X or Z pin, %0d writes of X or Z data",
                      u_model.error_counts[UNKNOWN_PIN], u_model.error_counts[UNKNOWN_DATA]));
    else
      $display("SKIP %-18s a two-state simulator cannot carry X or Z", "pins-known");
    if (failures == 0)
      $display("PASS tb_sdram_ctrl: %0d checks passed", checks);
    else
      $display("FAIL tb_sdram_ctrl: %0d of %0d checks failed", failures, checks);
    u_model.fatal_on_errors(1);
    $finish;
  end

endmodule
