// ============================================================================
// tb_subsystem.sv : subsystem testbench driven by model vectors
// ============================================================================

`timescale 1ns / 1ps

module tb_subsystem;
  import uci_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  string case_dir;
  string out_file;
  int    stall_in_percent  = 0;
  int    stall_out_percent = 0;
  int    seed              = 1;
  int    drain_cycles      = 20000;
  int    div_reset_at_slot = -1;
  int    max_cycles        = 5_000_000;

  // Directed events
  string event_kind        = "";
  int    event_slot        = -1;
  int    event_delay       = 0;
  int    wait_slot         = -1;
  int    reset_at_word     = -1;
  int    reset_cycles      = 1;
  string case_after_reset  = "";
  int    watch_slot        = -1;
  int    watch_reset_delay = 50;
  string check_file        = "";
  bit    check_counters    = 1'b0;
  int    gap_slot          = -1;
  int    gap_cycles        = 0;
  int    ready_high        = 0;
  int    ready_low         = 0;
  int    event_after_slot  = -1;
  int    header_wait_slot  = -1;
  int    count_slot        = -1;
  int    count_delay       = 0;
  int    count_limit       = 0;
  string count_first       = "done";
  string rules_file        = "";
  int    failures          = 0;
  bit    event_ran         = 1'b0;
  bit    reset_ran         = 1'b0;
  bit    watch_ran         = 1'b0;
  bit    count_ran         = 1'b0;
  bit    flush_ran         = 1'b0;

  // ==========================================================================
  // Clock and resets
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_div_n  = 1'b1;
  longint cycle = 0;

  always #10 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                 div_phase;
  logic                 in_valid = 1'b0;
  logic                 in_ready;
  logic [WORD_BITS-1:0] in_llr = '0;
  logic [4:0]           in_count = '0;
  logic                 in_sos = 1'b0;
  logic [SLOT_BITS-1:0] in_slot = '0;
  logic                 in_eosym = 1'b0;
  logic                 in_abort = 1'b0;
  logic                 out_valid;
  logic                 out_ready = 1'b0;
  logic [WORD_BITS-1:0] out_llr;
  logic [4:0]           out_count;
  logic                 out_last;
  logic [2:0]           out_type;
  logic [SLOT_BITS-1:0] out_slot;
  logic                 apb_psel = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite = 1'b0;
  logic [15:0]          apb_paddr = '0;
  logic [31:0]          apb_pwdata = '0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic                 trace_pos_valid;
  logic [127:0]         trace_pos;
  logic [14:0]          trace_in_count;
  logic [383:0]         trace_in_llr;
  logic                 trace_in_sos;
  logic                 trace_in_eos;
  logic                 trace_in_abort;
  logic [SLOT_BITS-1:0] trace_in_slot;
  logic [20:0]          trace_in_quota;
  logic                 trace_ecc_failed;
  logic                 irq;

  uci_subsystem dut (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .rst_div_n   (rst_div_n),
    .scan_enable (1'b0),
    .div_phase   (div_phase),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_llr      (in_llr),
    .in_count    (in_count),
    .in_sos      (in_sos),
    .in_slot     (in_slot),
    .in_eosym    (in_eosym),
    .in_abort    (in_abort),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_llr     (out_llr),
    .out_count   (out_count),
    .out_last    (out_last),
    .out_type    (out_type),
    .out_slot    (out_slot),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .trace_pos_valid  (trace_pos_valid),
    .trace_pos        (trace_pos),
    .trace_in_count   (trace_in_count),
    .trace_in_llr     (trace_in_llr),
    .trace_in_sos     (trace_in_sos),
    .trace_in_eos     (trace_in_eos),
    .trace_in_abort   (trace_in_abort),
    .trace_in_slot    (trace_in_slot),
    .trace_in_quota   (trace_in_quota),
    .trace_ecc_failed (trace_ecc_failed),
    .irq         (irq)
  );

  // ==========================================================================
  // Register bus
  // ==========================================================================
  // Signals change only after a core edge that closed a divided period, so
  // both views sample them stable for a whole divided cycle.
  task automatic wait_div_edge();
    do @(posedge clk); while (!div_phase_seen);
  endtask

  logic div_phase_seen;
  always @(posedge clk) div_phase_seen <= div_phase;

  int apb_errors = 0;

  bit apb_locked = 1'b0;

  task automatic apb_access(input bit write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int guard;
    while (apb_locked) @(posedge clk);
    apb_locked = 1'b1;
    wait_div_edge();
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    wait_div_edge();
    apb_penable <= 1'b1;
    guard = 0;
    do begin
      wait_div_edge();
      guard++;
      if (guard > 1000) begin
        $display("FAIL: APB access to %04h never completed", address);
        $fatal(1);
      end
    end while (!apb_pready_seen);
    read_data   = apb_prdata_seen;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_locked  = 1'b0;
  endtask

  // Completion as sampled on the divided edge that ended the access
  logic        apb_pready_seen;
  logic [31:0] apb_prdata_seen;
  always @(posedge clk) if (div_phase) begin
    apb_pready_seen <= apb_pready;
    apb_prdata_seen <= apb_prdata;
  end

  // A read returns the register value that the divided edge of its setup
  // phase samples.
  longint apb_setup_cycle = 0;
  always @(posedge clk) if (div_phase && apb_psel && !apb_penable) apb_setup_cycle = cycle;

  bit defer_ctrl = 1'b0;

  task automatic run_apb_file(input string path);
    int    file;
    string line;
    string kind;
    logic [31:0] address, data, mask, read_data;
    logic [31:0] deferred_ctrl = 32'h0;
    int    fields;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n") continue;
      // The simulator's $sscanf returns -1 when a pattern outlasts the line, so
      // each kind is scanned with exactly its own field count.
      kind = line.substr(0, 0);
      if (kind == "W") fields = $sscanf(line.substr(1, line.len() - 1), "%h %h", address, data);
      else             fields = $sscanf(line.substr(1, line.len() - 1), "%h %h %h", address, data, mask);
      if (kind == "W" && fields == 2 && defer_ctrl && address[15:0] == 16'h0004) begin
        deferred_ctrl = data;
      end else if (kind == "W" && fields == 2) begin
        apb_access(1'b1, address[15:0], data, read_data);
      end else if (kind == "R" && fields == 3) begin
        apb_access(1'b0, address[15:0], 32'h0, read_data);
        if ((read_data & mask) != (data & mask)) begin
          $display("FAIL: APB read %04h gave %08h, expected %08h mask %08h",
                   address[15:0], read_data, data, mask);
          apb_errors++;
        end
      end else begin
        $display("FAIL: unparsed line in %s: %s", path, line);
        $fatal(1);
      end
    end
    $fclose(file);
    if (defer_ctrl) apb_access(1'b1, 16'h0004, deferred_ctrl, read_data);
  endtask

  // ==========================================================================
  // LLR input
  // ==========================================================================
  typedef struct {
    logic [7:0]           flags;
    logic [7:0]           slot;
    logic [4:0]           count;
    logic [WORD_BITS-1:0] llr;
  } input_word_t;

  input_word_t words[$];
  longint      slot_last_cycle[int];
  bit          input_done = 1'b0;

  task automatic load_input(input string path);
    int    file;
    string line;
    logic [7:0] flags, slot, count;
    logic [WORD_BITS-1:0] llr;
    input_word_t word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n") continue;
      if ($sscanf(line, "%h %h %h %h", flags, slot, count, llr) != 4) begin
        $display("FAIL: unparsed line in %s: %s", path, line);
        $fatal(1);
      end
      word.flags = flags;
      word.slot  = slot;
      word.count = count[4:0];
      word.llr   = llr;
      words.push_back(word);
    end
    $fclose(file);
  endtask

  // Expected record words per slot and type
  int expected_words[int];
  int expected_type_words[int];
  bit expected_abort[int];
  int seen_words[int];
  int seen_type_words[int];
  bit seen_abort[int];
  int slots_complete = 0;
  int slots_aborted  = 0;

  function automatic int type_words(input int slot, input int kind, ref int counts[int]);
    return counts.exists(slot * 8 + kind) ? counts[slot * 8 + kind] : 0;
  endfunction

  int     slot_index    = 0;
  longint words_in      = 0;
  longint event_base    = 0;
  int     open_slot     = 0;

  task automatic drive_input();
    input_word_t word;
    int          last_slot;
    while (words.size() > 0) begin
      word = words.pop_front();
      if (word.flags[0]) begin
        if (slot_index == gap_slot) repeat (gap_cycles) @(posedge clk);
        if (slot_index == div_reset_at_slot) begin
          $display("tb: divided-domain reset before slot %0d", slot_index);
          pulse_div_reset();
        end
        slot_index++;
        last_slot = word.slot;
      end
      while ($urandom_range(99) < stall_in_percent) @(posedge clk);
      // Inputs change just after a rising edge and ready is sampled at the
      // falling edge, so the handshake never races the design's flops.
      #1;
      in_valid = 1'b1;
      in_llr   = word.llr;
      in_count = word.count;
      in_sos   = word.flags[0];
      in_eosym = word.flags[1];
      in_slot  = word.slot;
      forever begin
        @(negedge clk);
        if (in_ready) break;
      end
      @(posedge clk);
      slot_last_cycle[last_slot] = cycle;
      words_in++;
      #1;
      in_valid = 1'b0;
      in_sos   = 1'b0;
      in_eosym = 1'b0;
      // The abort follows the accepted word as a one-cycle pulse.
      if (word.flags[2]) begin
        in_abort = 1'b1;
        @(posedge clk);
        #1;
        in_abort = 1'b0;
      end

      // Event after the last word of a slot
      if (slot_index - 1 == event_slot && (words.size() == 0 || words[0].flags[0])) begin
        event_base = cycle;
        fork run_event(); join_none
      end

      // Core reset with the slot open
      if (words_in == reset_at_word) begin
        open_slot = last_slot;
        words.delete();
        core_reset_with_slot_open();
      end
    end
    input_done = 1'b1;
  endtask

  // ==========================================================================
  // Directed events
  // ==========================================================================
  task automatic pulse_core_reset(input int length);
    @(negedge clk);
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk);
    #1;
    rst_core_n = 1'b1;
  endtask

  task automatic check_waiting_slot();
    int header_data, fields;
    if (wait_slot < 0) return;
    header_data = type_words(wait_slot, REC_HEADER, seen_type_words)
                + type_words(wait_slot, REC_DATA, seen_type_words);
    fields = type_words(wait_slot, REC_ACK, seen_type_words)
           + type_words(wait_slot, REC_CSI1, seen_type_words)
           + type_words(wait_slot, REC_CSI2, seen_type_words);
    if (header_data == type_words(wait_slot, REC_HEADER, expected_type_words)
                     + type_words(wait_slot, REC_DATA, expected_type_words) && fields == 0)
      $display("tb: slot %02h has sent its HEADER and DATA records and waits for its field records",
               wait_slot);
    else begin
      $display("FAIL: slot %02h is not waiting for its field records at the event (%0d HEADER and DATA words, %0d field words out)",
               wait_slot, header_data, fields);
      failures++;
    end
  endtask

  // Slots whose every record word had left the record output when the CTRL
  // write started. They had entered the output register earlier still, so
  // the flush must leave them complete.
  bit done_before_flush[int];

  function automatic string event_origin();
    if (event_after_slot >= 0)
      return $sformatf("the last record word of slot %02h left", event_after_slot);
    return $sformatf("the last input word of slot index %0d", event_slot);
  endfunction

  function automatic bit slot_whole(input int slot);
    return seen_words.exists(slot) && expected_words.exists(slot) && !expected_abort.exists(slot)
           && !seen_abort.exists(slot) && seen_words[slot] == expected_words[slot];
  endfunction

  task automatic note_done_slots();
    string names = "";
    foreach (expected_words[slot])
      if (slot_whole(slot)) begin
        done_before_flush[slot] = 1'b1;
        names = {names, $sformatf(" %02h", slot)};
      end
    $display("tb: slots whose records had all left at the CTRL write:%s",
             names == "" ? " none" : names);
  endtask

  // The flush reaches the core 3 edges after the access edge, and the slot's
  // HEADER must still be on its way then.
  task automatic check_header_waiting();
    if (header_wait_slot < 0) return;
    repeat (3) @(posedge clk);
    if (type_words(header_wait_slot, REC_HEADER, seen_type_words) == 0)
      $display("tb: HEADER of slot %02h had not left the record output when the flush reached the core",
               header_wait_slot);
    else begin
      $display("FAIL: HEADER of slot %02h left before the flush, the case misses its window",
               header_wait_slot);
      failures++;
    end
  endtask

  task automatic run_event();
    logic [31:0] unused;
    repeat (event_delay) @(posedge clk);
    check_waiting_slot();
    if (event_kind == "flush") begin
      note_done_slots();
      apb_access(1'b1, 16'h0004, 32'h0000_0007, unused);
      $display("tb: CTRL.FLUSH written %0d cycles after %s", cycle - event_base, event_origin());
      flush_ran = 1'b1;
      check_header_waiting();
    end else if (event_kind == "div_reset") begin
      $display("tb: divided reset %0d cycles after the last input word of slot index %0d",
               cycle - event_base, event_slot);
      pulse_div_reset();
    end else begin
      $display("FAIL: unknown event '%s'", event_kind);
      $fatal(1);
    end
    event_ran = 1'b1;
  endtask

  // The entry of the open slot must be free after the core reset, and the
  // slot that takes the entry next must run exact.
  task automatic core_reset_with_slot_open();
    logic [31:0] status, valid;
    repeat (20) @(posedge clk);
    apb_access(1'b0, 16'h0008, 32'h0, status);
    if (!status[2]) begin
      $display("FAIL: STATUS.INPUT_OPEN clear before the core reset (%08h)", status);
      failures++;
    end
    $display("tb: core reset of %0d cycles with slot %02h open after %0d words",
             reset_cycles, open_slot, words_in);
    pulse_core_reset(reset_cycles);
    repeat (10) @(posedge clk);
    apb_access(1'b0, 16'h0018, 32'h0, valid);
    if (valid[open_slot % 16]) begin
      $display("FAIL: DESC_VALID %04h, bit %0d still set after the core reset",
               valid[15:0], open_slot % 16);
      failures++;
    end else
      $display("tb: DESC_VALID %04h after the core reset", valid[15:0]);

    // Records before the reset are not compared
    $fclose(out_file_handle);
    out_file_handle = $fopen(out_file, "w");
    run_apb_file({case_after_reset, "/apb.hex"});
    load_expected({case_after_reset, "/records.hex"});
    load_input({case_after_reset, "/llr_in.hex"});
    reset_ran = 1'b1;
  endtask

  // Counters must count the watched slot once its last record is out, with
  // an older slot still in flight, and keep the count over a core reset.
  task automatic check_done_count(input string when);
    logic [31:0] status, done, error;
    apb_access(1'b0, 16'h0008, 32'h0, status);
    apb_access(1'b0, 16'h0020, 32'h0, done);
    apb_access(1'b0, 16'h000C, 32'h0, error);
    $display("tb: %s: STATUS %08h SLOTS_DONE %0d ERR %08h, %0d slots complete at the output",
             when, status, done, error, slots_complete);
    if (done != slots_complete || !error[31]) begin
      $display("FAIL: %s: SLOTS_DONE %0d and ERR.DONE %0d, expected %0d and 1",
               when, done, error[31], slots_complete);
      failures++;
    end
  endtask

  task automatic watch_sequence();
    logic [31:0] status;
    bit reset_done = 1'b0;
    fork
      begin
        repeat (watch_reset_delay) @(posedge clk);
        $display("tb: core reset %0d cycles after the last record of slot %02h",
                 watch_reset_delay, watch_slot);
        pulse_core_reset(4);
        reset_done = 1'b1;
      end
    join_none
    apb_access(1'b0, 16'h0008, 32'h0, status);
    if (!status[0]) begin
      $display("FAIL: no slot in flight when slot %02h ended, the case misses its window",
               watch_slot);
      failures++;
    end
    check_done_count("slot in flight");
    wait (reset_done);
    repeat (20) @(posedge clk);
    check_done_count("after the core reset");
    watch_ran = 1'b1;
  endtask

  // A slot that completes while an older slot is still in flight must count
  // within the delays of the register table. Its last word entered the
  // output register one edge before it left, the slot retires in the next
  // cycle, and the counters and ERR show it 3 edges after that. The first
  // read must therefore return it when sampled 5 edges after the word left,
  // and count_limit bounds the sample edge of that read.
  task automatic check_count_in_time(input longint left, input int done);
    string       names [2];
    logic [31:0] value [2];
    longint      sampled [2];
    logic [31:0] status, reading;
    bit          good [2];
    longint      counted;
    if (count_first == "err") names = '{"ERR", "SLOTS_DONE"};
    else                      names = '{"SLOTS_DONE", "ERR"};
    repeat (count_delay) @(posedge clk);
    for (int read = 0; read < 2; read++) begin
      apb_access(1'b0, names[read] == "ERR" ? 16'h000C : 16'h0020, 32'h0, value[read]);
      sampled[read] = apb_setup_cycle - left;
      good[read]    = names[read] == "ERR" ? value[read][31] : value[read] == done;
      $display("tb: %s %08h sampled %0d edges after the last word of slot %02h left",
               names[read], value[read], sampled[read], count_slot);
    end
    apb_access(1'b0, 16'h0008, 32'h0, status);
    if (!status[0]) begin
      $display("FAIL: STATUS %08h shows no slot in flight after slot %02h, the case misses its window",
               status, count_slot);
      failures++;
    end
    if (sampled[0] > count_limit || sampled[0] < 5) begin
      $display("FAIL: the first read sampled %0d edges after the word left, outside 5 to %0d",
               sampled[0], count_limit);
      failures++;
    end
    for (int read = 0; read < 2; read++)
      if (!good[read]) begin
        $display("FAIL: %s %08h %0d edges after slot %02h left whole, expected %s",
                 names[read], value[read], sampled[read], count_slot,
                 names[read] == "ERR" ? "DONE set" : $sformatf("SLOTS_DONE %0d", done));
        failures++;
      end

    // How late the count came, for the log
    if (!good[0] || !good[1]) begin
      counted = -1;
      while (counted < 0 && cycle - left < 100000) begin
        apb_access(1'b0, 16'h0020, 32'h0, reading);
        if (reading >= done) counted = apb_setup_cycle - left;
      end
      $display("tb: SLOTS_DONE reached %0d or more %0d edges after the last word of slot %02h left",
               done, counted, count_slot);
    end
    count_ran = 1'b1;
  endtask

  // With a flush, a slot counts as done when its records end without ABORT
  // or had all left before the flush, and as aborted otherwise.
  task automatic check_slot_counters();
    logic [31:0] status, done, aborted;
    int expected_done = 0;
    int expected_aborted = 0;
    foreach (seen_words[slot])
      if (seen_abort.exists(slot) && !done_before_flush.exists(slot)) expected_aborted++;
      else expected_done++;
    apb_access(1'b0, 16'h0008, 32'h0, status);
    apb_access(1'b0, 16'h0020, 32'h0, done);
    apb_access(1'b0, 16'h0024, 32'h0, aborted);
    $display("tb: STATUS %08h SLOTS_DONE %0d SLOTS_ABORTED %0d, expected %0d done and %0d aborted",
             status, done, aborted, expected_done, expected_aborted);
    if (status[0] || done != expected_done || aborted != expected_aborted) begin
      $display("FAIL: STATUS.BUSY or the slot counters disagree with the slots that had left");
      failures++;
    end
  endtask

  task automatic write_rules();
    int file;
    file = $fopen(rules_file, "w");
    if (file == 0) begin
      $display("FAIL: cannot write %s", rules_file);
      $fatal(1);
    end
    $fdisplay(file, "# slot rules of a subsystem run, written by tb/subsystem/tb_subsystem.sv");
    foreach (expected_words[slot])
      if (!flush_ran || done_before_flush.exists(slot)) $fdisplay(file, "exact %02h", slot);
      else $fdisplay(file, "abort_or_exact %02h 6", slot);
    $fclose(file);
  endtask

  task automatic check_counter_totals();
    logic [31:0] status, done, aborted;
    apb_access(1'b0, 16'h0008, 32'h0, status);
    apb_access(1'b0, 16'h0020, 32'h0, done);
    apb_access(1'b0, 16'h0024, 32'h0, aborted);
    $display("tb: STATUS %08h SLOTS_DONE %0d SLOTS_ABORTED %0d, the output ended %0d slots complete and %0d aborted",
             status, done, aborted, slots_complete, slots_aborted);
    if (status[0] || done != slots_complete || aborted != slots_aborted) begin
      $display("FAIL: STATUS.BUSY or the slot counters disagree with the records");
      failures++;
    end
  endtask

  // Tables accept writes only with no slot in flight, so the host waits for
  // STATUS.BUSY to clear after the flush that the reset starts.
  task automatic wait_not_busy();
    logic [31:0] status;
    int guard = 0;
    do begin
      apb_access(1'b0, 16'h0008, 32'h0, status);
      guard++;
      if (guard > 100000) begin
        $display("FAIL: STATUS.BUSY never cleared after the divided reset");
        $fatal(1);
      end
    end while (status[0]);
  endtask

  task automatic check_no_table_error();
    logic [31:0] error;
    apb_access(1'b0, 16'h000C, 32'h0, error);
    if (error[1]) begin
      $display("FAIL: table writes were refused after the divided reset (ERR %08h)", error);
      apb_errors++;
    end
  endtask

  task automatic pulse_div_reset();
    logic [31:0] unused;
    rst_div_n <= 1'b0;
    slots_complete = 0;
    slots_aborted  = 0;
    repeat (8) @(posedge clk);
    rst_div_n <= 1'b1;
    repeat (8) @(posedge clk);
    // The host reloads the tables while the next slot is already offered, so
    // the input must hold it back until TABLES_VALID is set again. CTRL is
    // written last, after the descriptors are valid.
    defer_ctrl = 1'b1;
    fork
      begin
        wait_not_busy();
        run_apb_file({case_dir, "/apb.hex"});
        check_no_table_error();
      end
    join_none
  endtask

  // ==========================================================================
  // Record output
  // ==========================================================================
  int      out_file_handle;
  longint  last_output_cycle = 0;
  longint  uci_last_cycle[int];
  longint  words_out = 0;

  always @(posedge clk) begin
    if (ready_low > 0) out_ready <= cycle % (ready_high + ready_low) < ready_high;
    else               out_ready <= ($urandom_range(99) >= stall_out_percent);
    if (out_valid && out_ready) begin
      $fdisplay(out_file_handle, "%0h %02h %0h %02h %032h",
                out_type, out_slot, out_last, out_count, out_llr);
      last_output_cycle = cycle;
      words_out++;
      if (out_type inside {REC_ACK, REC_CSI1, REC_CSI2} && out_last)
        uci_last_cycle[out_slot] = cycle;
    end
  end

  task automatic load_expected(input string path);
    int    file;
    string line;
    logic [7:0] kind, slot, last, count;
    logic [WORD_BITS-1:0] llr;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $fatal(1);
    end
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n") continue;
      if ($sscanf(line, "%h %h %h %h %h", kind, slot, last, count, llr) != 5) begin
        $display("FAIL: unparsed line in %s: %s", path, line);
        $fatal(1);
      end
      expected_words[slot] = (expected_words.exists(slot) ? expected_words[slot] : 0) + 1;
      expected_type_words[slot * 8 + kind] = type_words(slot, kind, expected_type_words) + 1;
      if (kind == REC_ABORT) expected_abort[slot] = 1'b1;
    end
    $fclose(file);
  endtask

  longint record_first_cycle = -1;
  string  type_names [8] = '{"HEADER", "DATA", "ACK", "CSI1", "CSI2", "ABORT", "SPARE", "?"};

  always @(posedge clk) if (out_valid && out_ready) begin
    if (record_first_cycle < 0) record_first_cycle = cycle;
    if (out_last) begin
      $display("tb: %s record of slot %02h left at edges %0d to %0d",
               type_names[out_type], out_slot, record_first_cycle, cycle);
      record_first_cycle = -1;
    end
    seen_words[out_slot] = (seen_words.exists(out_slot) ? seen_words[out_slot] : 0) + 1;
    seen_type_words[out_slot * 8 + out_type] = type_words(out_slot, out_type, seen_type_words) + 1;
    if (out_type == REC_ABORT && out_last) begin
      seen_abort[out_slot] = 1'b1;
      slots_aborted++;
    end else if (expected_words.exists(out_slot) && !expected_abort.exists(out_slot)
                 && !seen_abort.exists(out_slot)
                 && seen_words[out_slot] == expected_words[out_slot]) begin
      slots_complete++;
      if (out_slot == watch_slot) fork watch_sequence(); join_none
      if (out_slot == count_slot) fork check_count_in_time(cycle, slots_complete); join_none
      if (out_slot == event_after_slot) begin
        event_base = cycle;
        fork run_event(); join_none
      end
    end
  end

  // Unknown values on control outputs after reset
  always @(posedge clk) if (rst_core_n && cycle > 4) begin
    if ($isunknown({in_ready, out_valid, irq, div_phase})) begin
      $display("FAIL: unknown value on a control output at cycle %0d", cycle);
      $fatal(1);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] unused;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL: +case=DIR is required");
      $fatal(1);
    end
    if (!$value$plusargs("out=%s", out_file)) out_file = "records_out.hex";
    void'($value$plusargs("stall_in=%d", stall_in_percent));
    void'($value$plusargs("stall_out=%d", stall_out_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("div_reset_at_slot=%d", div_reset_at_slot));
    void'($value$plusargs("event=%s", event_kind));
    void'($value$plusargs("event_slot=%d", event_slot));
    void'($value$plusargs("event_delay=%d", event_delay));
    void'($value$plusargs("wait_slot=%h", wait_slot));
    void'($value$plusargs("reset_at_word=%d", reset_at_word));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("case_after_reset=%s", case_after_reset));
    void'($value$plusargs("watch_slot=%h", watch_slot));
    void'($value$plusargs("watch_reset_delay=%d", watch_reset_delay));
    void'($value$plusargs("check=%s", check_file));
    check_counters = $test$plusargs("check_counters");
    void'($value$plusargs("gap_slot=%d", gap_slot));
    void'($value$plusargs("gap_cycles=%d", gap_cycles));
    void'($value$plusargs("ready_high=%d", ready_high));
    void'($value$plusargs("ready_low=%d", ready_low));
    void'($value$plusargs("event_after_slot=%h", event_after_slot));
    void'($value$plusargs("header_wait_slot=%h", header_wait_slot));
    void'($value$plusargs("count_slot=%h", count_slot));
    void'($value$plusargs("count_delay=%d", count_delay));
    void'($value$plusargs("count_limit=%d", count_limit));
    void'($value$plusargs("count_first=%s", count_first));
    void'($value$plusargs("rules=%s", rules_file));
    void'($urandom(seed));
    out_file_handle = $fopen(out_file, "w");
    load_input({case_dir, "/llr_in.hex"});
    load_expected({case_dir, "/records.hex"});

    // Both resets fall before the first clock edge, so every asynchronous
    // reset sees an edge whatever its random initial value.
    #1;
    rst_core_n <= 1'b0;
    rst_div_n  <= 1'b0;

    repeat (5) @(posedge clk);
    rst_core_n <= 1'b1;
    rst_div_n  <= 1'b1;
    repeat (10) @(posedge clk);

    run_apb_file({case_dir, "/apb.hex"});
    drive_input();

    while (cycle - last_output_cycle < drain_cycles && cycle < max_cycles) @(posedge clk);
    $fclose(out_file_handle);

    // Every directed event must have run
    if (((event_slot >= 0 || event_after_slot >= 0) && !event_ran)
        || (reset_at_word >= 0 && !reset_ran) || (watch_slot >= 0 && !watch_ran)
        || (count_slot >= 0 && !count_ran)) begin
      $display("FAIL: a directed event never ran (event %0d, core reset %0d, watch %0d, count %0d)",
               event_ran, reset_ran, watch_ran, count_ran);
      failures++;
    end

    // Register checks after the run
    defer_ctrl = 1'b0;
    if (check_file != "") run_apb_file(check_file);
    if (check_counters) check_counter_totals();
    if (rules_file != "") begin
      write_rules();
      check_slot_counters();
    end

    foreach (uci_last_cycle[slot])
      if (slot_last_cycle.exists(slot))
        $display("latency: slot %02h last UCI word %0d cycles after its last input word",
                 slot, uci_last_cycle[slot] - slot_last_cycle[slot]);
    $display("tb: %0d output words, %0d APB read mismatches, %0d failed checks, %0d cycles",
             words_out, apb_errors, failures, cycle);
    if (apb_errors != 0 || failures != 0) $fatal(1);
    $finish;
  end

  initial begin
    #(64'd20 * 64'd10_000_000);
    $display("FAIL: simulation time limit reached");
    $fatal(1);
  end

endmodule
