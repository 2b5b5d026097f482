// ============================================================================
// tb_long.sv : multi-batch runs of tb_top with rate counters
// ============================================================================

module tb_long;

  timeunit 1ps;
  timeprecision 1ps;

  import tb_top_pkg::*;

  localparam real BEAT_PS    = 15000.0;
  localparam real LINE_RATE  = 666.667;    // M LLR/s, 10 LLRs per beat
  localparam int  ENTRIES    = 16;
  localparam int  CASE_SLOTS = 64;

  tb_top u_top ();

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  string case_path;
  string mode;                  // rate or held
  int    batches;
  int    batch_size;
  real   rate_min;              // M LLR/s, 0 takes the line-rate ceiling of the case
  real   held_release_ps;
  real   hold_timeout_ps;
  real   hold_first_ps;         // rate mode: decoder credits withheld after the first LLR
  int    failures = 0;

  function automatic void long_fail(input string message);
    failures++;
    $display("ERROR %0.3f us: long: %s", $realtime / 1.0e6, message);
  endfunction

  // --------------------------------------------------------------------------
  // Slot table of the case, from envelope.txt
  // --------------------------------------------------------------------------
  int case_slots;
  int slot_llrs   [CASE_SLOTS];
  int slot_b_in   [CASE_SLOTS];
  int slot_cycles [CASE_SLOTS];
  int slot_b_out  [CASE_SLOTS];
  int slot_inside [CASE_SLOTS];
  int slot_uci    [CASE_SLOTS];

  task automatic load_envelope(input string path);
    int    file;
    int    line_number;
    string line;
    string fields [$];
    file = $fopen(path, "r");
    if (file == 0) begin
      long_fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    case_slots  = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      line = strip_newline(line);
      if (line.len() > 0 && line[0] == "#") continue;
      if (!split_fields(line, 1'b1, fields) || fields.size() != 7 || case_slots >= CASE_SLOTS
          || int'(hex_value(fields[0])) != case_slots) begin
        long_fail($sformatf("%s:%0d: cannot parse '%s'", path, line_number, line));
        break;
      end
      slot_llrs[case_slots]   = int'(hex_value(fields[1]));
      slot_b_in[case_slots]   = int'(hex_value(fields[2]));
      slot_cycles[case_slots] = int'(hex_value(fields[3]));
      slot_b_out[case_slots]  = int'(hex_value(fields[4]));
      slot_uci[case_slots]    = int'(hex_value(fields[5]));
      slot_inside[case_slots] = int'(hex_value(fields[6]));
      case_slots++;
    end
    $fclose(file);
    if (case_slots == 0) long_fail($sformatf("%s lists no slots", path));
  endtask

  // --------------------------------------------------------------------------
  // Ingress beats, classified as the demapper board builds them
  // --------------------------------------------------------------------------
  // The board counters are compared on every forwarded clock edge, because
  // an event on a counter in another module can fire without a change. A
  // control beat advances next_slot, a payload beat payload_beats and an
  // idle beat idle_beats. An idle beat with a slot open was refused credit.
  bit  counting = 1'b0;
  real first_llr_time = -1.0;
  real slot_start_time [CASE_SLOTS];
  int  held_beats      [CASE_SLOTS];
  int  gap_beats       [CASE_SLOTS];   // idle beats before the slot's control beat
  int  held_total      = 0;
  int  gap_total       = 0;
  int  held_run        = 0;
  int  held_run_peak   = 0;
  int  seen_next_slot  = 0;
  int  seen_payload    = 0;
  int  seen_idle       = 0;

  always @(u_top.RX_CLK) begin
    int next_slot;
    int payload;
    int idle;
    next_slot = u_top.u_demapper.next_slot;
    payload   = u_top.u_demapper.payload_beats;
    idle      = u_top.u_demapper.idle_beats;

    if (next_slot != seen_next_slot && next_slot - 1 < CASE_SLOTS)
      slot_start_time[next_slot - 1] = $realtime;

    if (payload != seen_payload) begin
      if (first_llr_time < 0.0) first_llr_time = $realtime;
      held_run = 0;
    end

    if (idle != seen_idle && first_llr_time >= 0.0) begin
      if (u_top.u_demapper.current >= 0) begin
        if (u_top.u_demapper.current < CASE_SLOTS)
          held_beats[u_top.u_demapper.current] += idle - seen_idle;
        held_total += idle - seen_idle;
        held_run   += idle - seen_idle;
        if (held_run > held_run_peak) held_run_peak = held_run;
      end else if (next_slot < u_top.u_demapper.slot_number.size()) begin
        if (next_slot < CASE_SLOTS) gap_beats[next_slot] += idle - seen_idle;
        gap_total += idle - seen_idle;
      end
    end

    seen_next_slot = next_slot;
    seen_payload   = payload;
    seen_idle      = idle;
  end

  // --------------------------------------------------------------------------
  // Egress beats by the framer's choice
  // --------------------------------------------------------------------------
  int tx_payload;
  int tx_control;
  int tx_idle_credit;
  int tx_idle_stage;
  int tx_idle_control;
  int tx_idle_empty;

  always @(posedge u_top.dut.u_link_tx.tx_sclk) begin
    if (counting && u_top.dut.u_link_tx.build && u_top.dut.u_link_tx.link_up_tx) begin
      case (int'(u_top.dut.u_link_tx.send))
        3: tx_payload++;
        2: tx_control++;
        default: begin
          if (u_top.dut.u_link_tx.mid_record && !u_top.dut.u_link_tx.credit_ready)
            tx_idle_credit++;
          else if (u_top.dut.u_link_tx.mid_record)
            tx_idle_stage++;
          else if (u_top.dut.u_link_tx.words_left != 0 || u_top.dut.u_link_tx.record_waiting)
            tx_idle_control++;
          else
            tx_idle_empty++;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Core counters between the first LLR and the end of the last slot
  // --------------------------------------------------------------------------
  int  core_cycles;
  int  in_words;
  int  in_idle;
  int  wait_tracker;
  int  wait_plan;
  int  wait_store;
  int  wait_field;
  int  wait_ring_start;
  int  wait_ring;
  int  wait_other;
  int  out_words;
  int  out_blocked;
  int  start_wait [CASE_SLOTS];

  function automatic int case_index(input int slot);
    for (int i = 0; i < u_top.u_demapper.slot_number.size() && i < CASE_SLOTS; i++)
      if (u_top.u_demapper.slot_number[i] == slot) return i;
    return -1;
  endfunction

  always @(posedge u_top.dut.clk_core) begin
    if (counting) begin
      core_cycles++;
      if (!u_top.dut.in_valid) begin
        in_idle++;
      end else if (u_top.dut.in_ready) begin
        in_words++;
      end else if (u_top.dut.in_sos) begin
        int index;
        index = case_index(int'(u_top.dut.in_slot));
        if (index >= 0) start_wait[index]++;
        if (u_top.dut.u_subsystem.hold_slot)
          wait_tracker++;
        else if (int'(u_top.dut.u_subsystem.position_engine.start_kind) == 0)
          wait_plan++;
        else if (!u_top.dut.u_subsystem.position_engine.admit) begin
          if (!u_top.dut.u_subsystem.ring_room) wait_ring_start++;
          else                                  wait_other++;
        end else if (u_top.dut.u_subsystem.position_engine.store_busy
                     [u_top.dut.u_subsystem.position_engine.alloc_gen])
          wait_store++;
        else
          wait_field++;
      end else if (!u_top.dut.u_subsystem.ring_room) begin
        wait_ring++;
      end else begin
        wait_other++;
      end
      if (u_top.dut.out_valid && u_top.dut.out_ready) out_words++;
      if (u_top.dut.out_valid && !u_top.dut.out_ready) out_blocked++;
    end
  end

  // --------------------------------------------------------------------------
  // Trace FIFO fill, as the core side sees it
  // --------------------------------------------------------------------------
  int trace_input_peak  = 0;
  int trace_output_peak = 0;

  always @(posedge u_top.dut.clk_core) begin
    if (int'(u_top.dut.u_trace_capture.g_input_bank[0].input_fifo.wr_used) +
        int'(u_top.dut.u_trace_capture.g_input_bank[1].input_fifo.wr_used) +
        int'(u_top.dut.u_trace_capture.g_input_bank[2].input_fifo.wr_used) > trace_input_peak)
      trace_input_peak = int'(u_top.dut.u_trace_capture.g_input_bank[0].input_fifo.wr_used) +
                         int'(u_top.dut.u_trace_capture.g_input_bank[1].input_fifo.wr_used) +
                         int'(u_top.dut.u_trace_capture.g_input_bank[2].input_fifo.wr_used);
    if (int'(u_top.dut.u_trace_capture.output_fifo.wr_used) > trace_output_peak)
      trace_output_peak = int'(u_top.dut.u_trace_capture.output_fifo.wr_used);
  end

  // --------------------------------------------------------------------------
  // SDRAM dump and TRACE_DROPPED for tools/check_trace.py
  // --------------------------------------------------------------------------
  // The ring is read from the SDRAM model's storage, not over the bridge,
  // because a bridge read of the whole trace would double the run time. The
  // ring address maps to the part as the controller does: column in bits
  // 8:0, bank in 10:9 and row in 23:11.
  task automatic write_trace_files(input string dump_path, input string dropped_path);
    int file;
    if (!u_top.trace_counted) begin
      long_fail("trace counters were never read, so the trace cannot be checked");
      return;
    end
    file = $fopen(dump_path, "w");
    if (file == 0) begin
      long_fail($sformatf("cannot write %s", dump_path));
      return;
    end
    $fdisplay(file, "# SDRAM words 0 to TRACE_POINTER - 1, read from the part model by tb_long");
    for (int address = 0; address < int'(u_top.trace_pointer[23:0]); address++)
      $fdisplay(file, "%06x %08x", address,
                u_top.u_sdram.peek((address >> 9) & 3, address >> 11, address & 511));
    $fclose(file);
    file = $fopen(dropped_path, "w");
    if (file == 0) begin
      long_fail($sformatf("cannot write %s", dropped_path));
      return;
    end
    $fdisplay(file, "# TRACE_DROPPED as read over the bridge by tb_top");
    foreach (u_top.trace_dropped[stream])
      $fdisplay(file, "%0d %08x", stream, u_top.trace_dropped[stream]);
    $fclose(file);
  endtask

  // --------------------------------------------------------------------------
  // Batches
  // --------------------------------------------------------------------------
  // Batch b+1 reuses the descriptor entries of batch b. Its APB file is
  // written once every earlier slot on those entries has released its entry
  // at the subsystem input, and the demapper board starts the batch only
  // after a read behind the writes has returned.
  function automatic bit entries_free(input int first, input int count);
    for (int i = first; i < first + count && i < u_top.u_demapper.slot_number.size(); i++) begin
      int earlier;
      int slot;
      earlier = i - ENTRIES;
      if (earlier < 0) continue;
      slot = u_top.u_demapper.slot_number[earlier];
      if (!slot_sent[slot]) return 1'b0;
      if (u_top.slot_symbols_read[slot] < u_top.case_symbols(slot)) return 1'b0;
      if (u_top.dut.u_subsystem.registers.desc_valid[slot % ENTRIES]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_batches();
    u_top.u_demapper.slot_limit = batch_size;
    for (int batch = 1; batch < batches; batch++) begin
      int  first;
      real start;
      first = batch * batch_size;
      start = $realtime;
      while (!entries_free(first, batch_size) && $realtime - start < 5.0e9) #(200000);
      if (!entries_free(first, batch_size)) begin
        long_fail($sformatf("batch %0d: entries still in use after 5 ms", batch));
        return;
      end
      u_top.u_host.apply_apb_file($sformatf("%s/batch%02d/apb.hex", case_path, batch));
      u_top.u_host.read_compare(16'h0000, 32'h5543_0100, 32'hFFFF_FFFF,
                                $sformatf("ID after batch %0d", batch));
      u_top.u_host.wait_idle(500.0e6, $sformatf("batch %0d load", batch));
      note($sformatf("long: batch %0d loaded in %0.2f us, slots %0d on may start", batch,
                     ($realtime - start) / 1.0e6, first));
      u_top.u_demapper.slot_limit = first + batch_size;
    end
  endtask

  // held: the decoder board starts full and withholds credits, so the
  // slots back up into the speed bridge until the sender runs out of
  // ingress credit. Credits come back once the sender has waited a while.
  bit released        = 1'b0;
  int held_at_release = 0;

  task automatic hold_egress();
    real start;
    real blocked_since;
    u_top.u_decoder.full_at_up   = 1'b1;
    u_top.u_decoder.hold_credits = 1'b1;
    start         = $realtime;
    blocked_since = -1.0;
    while ($realtime - start < hold_timeout_ps) begin
      #(100000);
      if (held_run >= 4) begin
        if (blocked_since < 0.0) blocked_since = $realtime;
        if ($realtime - blocked_since >= held_release_ps) break;
      end else begin
        blocked_since = -1.0;
      end
    end
    note($sformatf("long: sender held %0d beats in a row, %0d in all, egress credits released",
                   held_run_peak, held_total));
    u_top.u_decoder.hold_credits = 1'b0;
    released        = 1'b1;
    held_at_release = held_run_peak;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  real last_llr_time;
  int  last_index;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) case_path = "";
    if (!$value$plusargs("long_mode=%s", mode)) mode = "rate";
    if (!$value$plusargs("batches=%d", batches)) batches = 1;
    if (!$value$plusargs("batch_size=%d", batch_size)) batch_size = ENTRIES;
    if (!$value$plusargs("rate_min=%f", rate_min)) rate_min = 0.0;
    if (!$value$plusargs("held_release_us=%f", held_release_ps)) held_release_ps = 20.0;
    held_release_ps = held_release_ps * 1.0e6;
    if (!$value$plusargs("hold_timeout_us=%f", hold_timeout_ps)) hold_timeout_ps = 5000.0;
    hold_timeout_ps = hold_timeout_ps * 1.0e6;
    if (!$value$plusargs("hold_first_us=%f", hold_first_ps)) hold_first_ps = 0.0;
    hold_first_ps = hold_first_ps * 1.0e6;
    if (mode != "rate" && mode != "held") long_fail($sformatf("unknown mode %s", mode));
    load_envelope({case_path, "/envelope.txt"});
    $display("tb_long: mode %s, %0d batches of %0d slots, %0d slots in the envelope table",
             mode, batches, batch_size, case_slots);

    #1;
    fork
      run_batches();
      if (mode == "held") hold_egress();
    join_none

    wait (first_llr_time >= 0.0);
    counting       = 1'b1;
    if (mode == "rate" && hold_first_ps > 0.0) begin
      note($sformatf("long: decoder credits withheld for %0.1f us", hold_first_ps / 1.0e6));
      fork
        begin
          u_top.u_decoder.hold_credits = 1'b1;
          #(hold_first_ps);
          u_top.u_decoder.hold_credits = 1'b0;
        end
      join_none
    end
    last_index     = u_top.u_demapper.slot_number.size() - 1;
    wait (last_index >= 0 && slot_last_llr[u_top.u_demapper.slot_number[last_index]] > 0.0);
    last_llr_time = slot_last_llr[u_top.u_demapper.slot_number[last_index]];
    counting      = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Report, after tb_top has finished its own checks
  // --------------------------------------------------------------------------
  final begin
    int  slots;
    longint llrs;
    longint b_in;
    real span;
    real rate;
    real ceiling;
    real bound;
    int  held_inside;

    slots = u_top.u_demapper.slot_number.size();
    if (slots != case_slots)
      long_fail($sformatf("%0d slots in llr_in.hex against %0d in envelope.txt", slots,
                          case_slots));
    if (u_top.u_demapper.next_slot != slots)
      long_fail($sformatf("only %0d of %0d slots were sent", u_top.u_demapper.next_slot, slots));
    if (first_llr_time < 0.0 || counting) long_fail("the run did not reach its last LLR");

    llrs = 0;
    b_in = 0;
    held_inside = 0;
    $display("");
    $display("Ingress per slot");
    $display("  Slot  LLRs     B_in    beats  held  gap  rate (M LLR/s)  core cycles  B_out  UCI  envelope  start wait");
    for (int i = 0; i < slots && i < case_slots; i++) begin
      real slot_span;
      real slot_rate;
      int  beats;
      slot_span = slot_last_llr[u_top.u_demapper.slot_number[i]] - slot_start_time[i];
      beats     = int'(slot_span / BEAT_PS + 0.5);
      slot_rate = (slot_span > 0.0) ? slot_llrs[i] / slot_span * 1.0e6 : 0.0;
      $display("  %02x    %-7d  %-6d  %-6d %-5d %-4d %-15.1f %-12d %-6d %-4d %-9s %0d",
               u_top.u_demapper.slot_number[i], slot_llrs[i], slot_b_in[i], beats, held_beats[i],
               gap_beats[i], slot_rate, slot_cycles[i], slot_b_out[i], slot_uci[i],
               slot_inside[i] ? "inside" : "outside", start_wait[i]);
      llrs += slot_llrs[i];
      b_in += slot_b_in[i];
      if (slot_inside[i] != 0) held_inside += held_beats[i];
    end

    span    = last_llr_time - first_llr_time;
    rate    = (span > 0.0) ? llrs / span * 1.0e6 : 0.0;
    ceiling = LINE_RATE * real'(llrs) / (10.0 * real'(b_in));

    // The demapper board drifts its forwarded clock by up to 200 ppm, so the
    // default bound sits 250 ppm under the ceiling.
    bound   = (rate_min > 0.0) ? rate_min : ceiling * (1.0 - 250.0e-6);
    $display("");
    $display("Ingress over the run");
    $display("  LLRs                  %12d", llrs);
    $display("  first to last LLR     %12.3f us", span / 1.0e6);
    $display("  beats in the span     %12d (B_in sum %0d)", int'(span / BEAT_PS + 0.5), b_in);
    $display("  held by credit        %12d beats, longest run %0d", held_total, held_run_peak);
    $display("  idle between slots    %12d beats", gap_total);
    $display("  measured rate         %12.1f M LLR/s", rate);
    $display("  ceiling of the case   %12.1f M LLR/s (B_in beats, no idle beat)", ceiling);
    $display("  line rate             %12.1f M LLR/s", LINE_RATE);
    $display("  bound                 %12.1f M LLR/s", bound);
    $display("");
    $display("Core between the first and the last LLR");
    $display("  core cycles           %12d", core_cycles);
    $display("  input words taken     %12d", in_words);
    $display("  input empty           %12d", in_idle);
    $display("  held, slot tracker    %12d", wait_tracker);
    $display("  held, plan not ready  %12d", wait_plan);
    $display("  held, plan store      %12d", wait_store);
    $display("  held, field half      %12d", wait_field);
    $display("  held, ring at start   %12d", wait_ring_start);
    $display("  held, ring in slot    %12d", wait_ring);
    $display("  held, other           %12d", wait_other);
    $display("  output words          %12d", out_words);
    $display("  output blocked        %12d", out_blocked);
    $display("");
    $display("Egress beats between the first and the last LLR");
    $display("  payload               %12d", tx_payload);
    $display("  control               %12d", tx_control);
    $display("  idle, no credit       %12d", tx_idle_credit);
    $display("  idle, stage short     %12d", tx_idle_stage);
    $display("  idle, next record     %12d", tx_idle_control);
    $display("  idle, nothing queued  %12d", tx_idle_empty);

    if (u_top.trace_smoke) begin
      string dump_path;
      $display("");
      $display("Trace capture");
      $display("  input FIFO peak       %12d of %0d entries", trace_input_peak,
               u_top.dut.u_trace_capture.INPUT_BANKS << u_top.dut.u_trace_capture.BANK_ADDR_BITS);
      $display("  output FIFO peak      %12d of 512 entries", trace_output_peak);
      if (u_top.trace_counted) begin
        $display("  TRACE_POINTER         %12d words", u_top.trace_pointer[23:0]);
        $display("  TRACE_OVERFLOW        %12d LLRs", u_top.trace_overflow);
        $display("  TRACE_DROPPED         %0d %0d %0d %0d %0d %0d %0d %0d", u_top.trace_dropped[0],
                 u_top.trace_dropped[1], u_top.trace_dropped[2], u_top.trace_dropped[3],
                 u_top.trace_dropped[4], u_top.trace_dropped[5], u_top.trace_dropped[6],
                 u_top.trace_dropped[7]);
      end
      if ($value$plusargs("trace_dump=%s", dump_path))
        write_trace_files(dump_path, {dump_path, ".dropped"});
    end

    if (mode == "rate") begin
      if (held_inside != 0)
        long_fail($sformatf("the sender was held back %0d beats in slots inside the envelope",
                            held_inside));
      if (rate < bound)
        long_fail($sformatf("ingress rate %0.1f M LLR/s, below the bound of %0.1f", rate, bound));
      if (u_top.u_decoder.stall_permille != 0 || stall_start.size() != 0)
        long_fail("the decoder board withheld credits in a rate run");
    end else begin
      if (!released) long_fail("egress credits were never released");
      if (held_at_release < 4)
        long_fail("the sender was never held back by credit while the egress was held");
    end
    $display("");
    if (failures == 0 && errors == 0) $display("PASS tb_long %s", mode);
    else $display("FAIL tb_long %s: %0d long errors, %0d bench errors", mode, failures, errors);
  end

endmodule
