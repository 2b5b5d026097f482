// ============================================================================
// tb_record_mux.sv : record multiplexer and data ring bench
// ============================================================================

`timescale 1ns/1ps

module tb_record_mux;
  import uci_pkg::*;

  localparam int SOURCES      = 6;
  localparam int SLOT_COUNT   = 256;
  localparam int WAIT_LIMIT   = 60000;
  localparam int END_QUIET    = 2000;

  // A field record counts as waiting only if it was shown this many cycles
  // before the competing record reached the output, which covers the
  // multiplexer pipeline.
  localparam int PRIORITY_MARGIN = 16;

  // ==========================================================================
  // Clock, reset and run state
  // ==========================================================================
  logic   clk   = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  string case_name;
  int    errors        = 0;
  int    show_errors   = 12;
  int    ready_percent = 70;
  int    hold_mode     = 0;   // 0 random, 1 held low, 2 always ready
  bit    trace         = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= show_errors)
      $display("ERROR %s cycle %0d: %s", case_name, cycle, message);
  endtask

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic                 slot_admit    = 1'b0;
  logic                 slot_room;
  logic                 busy;
  logic                 flush_request = 1'b0;
  logic [7:0]           flush_request_cause = '0;
  logic                 flushing;
  logic [7:0]           flush_cause;

  logic                 xb_word        = 1'b0;
  logic                 xb_sos         = 1'b0;
  logic                 xb_eos         = 1'b0;
  logic                 xb_abort       = 1'b0;
  logic [7:0]           xb_abort_cause = '0;
  slot_params_t         xb_params      = '0;
  logic                 xb_data_valid  = 1'b0;
  logic [4:0]           xb_data_count  = '0;
  logic [WORD_BITS-1:0] xb_data_llr    = '0;
  logic                 ring_room;

  logic                 ring_valid;
  logic                 ring_ready;
  logic [1:0]           ring_kind;
  logic [WORD_BITS-1:0] ring_llr;
  logic [4:0]           ring_count;
  logic                 ring_last;
  logic [SLOT_BITS-1:0] ring_slot;
  logic [1:0]           ring_ecc_corrected;
  logic [1:0]           ring_ecc_failed;

  logic [SOURCES-1:0]                 fo_valid = '0;
  logic [SOURCES-1:0]                 fo_ready;
  logic [SOURCES-1:0][WORD_BITS-1:0]  fo_llr   = '0;
  logic [SOURCES-1:0][4:0]            fo_count = '0;
  logic [SOURCES-1:0]                 fo_last  = '0;
  logic [SOURCES-1:0][SLOT_BITS-1:0]  fo_slot  = '0;

  logic                 out_valid;
  logic                 out_ready = 1'b0;
  logic [WORD_BITS-1:0] out_llr;
  logic [4:0]           out_count;
  logic                 out_last;
  logic [2:0]           out_type;
  logic [SLOT_BITS-1:0] out_slot;

  logic                 slot_done;
  logic                 slot_aborted;
  logic                 abort_event;
  logic [SLOT_BITS-1:0] abort_event_slot;
  logic [7:0]           abort_event_cause;

  uci_data_ring data_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .xb_valid       (xb_data_valid),
    .xb_count       (xb_data_count),
    .xb_llr         (xb_data_llr),
    .xb_sos         (xb_sos),
    .xb_eos         (xb_eos),
    .xb_abort       (xb_abort),
    .xb_abort_cause (xb_abort_cause),
    .xb_slot        (xb_params.slot),
    .ring_room      (ring_room),
    .ring_valid     (ring_valid),
    .ring_ready     (ring_ready),
    .ring_kind      (ring_kind),
    .ring_llr       (ring_llr),
    .ring_count     (ring_count),
    .ring_last      (ring_last),
    .ring_slot      (ring_slot),
    .ecc_corrected  (ring_ecc_corrected),
    .ecc_failed     (ring_ecc_failed)
  );

  uci_record_mux #(
    .SLOTS (16)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slot_admit          (slot_admit),
    .slot_room           (slot_room),
    .busy                (busy),
    .flush_request       (flush_request),
    .flush_request_cause (flush_request_cause),
    .flushing            (flushing),
    .flush_cause         (flush_cause),
    .xb_word             (xb_word),
    .xb_sos              (xb_sos),
    .xb_abort            (xb_abort),
    .xb_params           (xb_params),
    .ring_valid          (ring_valid),
    .ring_ready          (ring_ready),
    .ring_kind           (ring_kind),
    .ring_llr            (ring_llr),
    .ring_count          (ring_count),
    .ring_last           (ring_last),
    .ring_slot           (ring_slot),
    .fo_valid            (fo_valid),
    .fo_ready            (fo_ready),
    .fo_llr              (fo_llr),
    .fo_count            (fo_count),
    .fo_last             (fo_last),
    .fo_slot             (fo_slot),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_llr             (out_llr),
    .out_count           (out_count),
    .out_last            (out_last),
    .out_type            (out_type),
    .out_slot            (out_slot),
    .slot_done           (slot_done),
    .slot_aborted        (slot_aborted),
    .abort_event         (abort_event),
    .abort_event_slot    (abort_event_slot),
    .abort_event_cause   (abort_event_cause)
  );

  // ==========================================================================
  // Expected records, indexed by slot
  // ==========================================================================
  logic [2:0]           word_type  [$];
  logic                 word_last  [$];
  logic [4:0]           word_count [$];
  logic [WORD_BITS-1:0] word_llr   [$];

  bit   slot_known   [SLOT_COUNT];
  bit   slot_aborted_expected [SLOT_COUNT];
  int   header_word  [SLOT_COUNT];
  int   abort_word   [SLOT_COUNT];
  int   data_length  [SLOT_COUNT];

  // The words of one record type of one slot are consecutive in the file,
  // so each is kept as a first index and a count
  int   data_first   [SLOT_COUNT];
  int   data_words   [SLOT_COUNT];
  int   field_first  [SLOT_COUNT*3];
  int   field_words  [SLOT_COUNT*3];

  function automatic logic [WORD_BITS-1:0] lane_mask(int count);
    logic [WORD_BITS-1:0] mask;
    mask = '0;
    for (int lane = 0; lane < count; lane++)
      mask[8*lane +: 8] = 8'hFF;
    return mask;
  endfunction

  function automatic logic [7:0] data_at(int slot, int offset);
    int index = data_first[slot] + offset / 16;
    return word_llr[index][8*(offset % 16) +: 8];
  endfunction

  // ==========================================================================
  // Record output check
  // ==========================================================================
  bit     got_header    [SLOT_COUNT];
  bit     got_abort     [SLOT_COUNT];
  bit     data_cut      [SLOT_COUNT];
  int     data_received [SLOT_COUNT];
  int     data_record   [SLOT_COUNT];
  int     field_received[SLOT_COUNT*3];
  longint header_time   [SLOT_COUNT];

  bit         in_record = 0;
  logic [2:0] record_type;
  logic [7:0] record_slot;
  longint     head_shown = -1;

  // Field source state, shown by the driver below
  longint     source_shown [SOURCES];
  bit         source_first [SOURCES];

  // Ring DATA shown at the multiplexer input, for the inverted check only
  longint data_shown = -1;

  always @(posedge clk) begin
    if (!(ring_valid && ring_kind == 2'd0))
      data_shown = -1;
    else if (data_shown < 0)
      data_shown = cycle;
  end

  int field_over_data  = 0;
  int field_over_field = 0;
  bit invert_priority  = 0;

  // With invert_priority the rules are reversed (DATA and CSI2 first), so a
  // case that exercises them must then fail.
  task automatic check_priority(logic [2:0] kind, logic [7:0] slot);
    bit data_waiting = data_shown >= 0 && data_shown + PRIORITY_MARGIN <= head_shown;
    if (invert_priority && kind >= REC_ACK && kind <= REC_CSI2 && data_waiting)
      fail($sformatf("inverted rule: field type %0d of slot %02x went ahead of waiting DATA",
                     kind, slot));
    for (int source = 0; source < SOURCES; source++) begin
      int field = source % 3;
      bit waiting;
      waiting = fo_valid[source] && source_first[source] && source_shown[source] >= 0 &&
                source_shown[source] + PRIORITY_MARGIN <= head_shown &&
                got_header[fo_slot[source]] &&
                header_time[fo_slot[source]] + PRIORITY_MARGIN <= head_shown;
      if (!waiting)
        continue;
      if (kind == REC_DATA) begin
        if (!invert_priority)
          fail($sformatf("DATA of slot %02x went ahead of field type %0d of slot %02x, shown since cycle %0d, output head since %0d",
                         slot, 2 + field, fo_slot[source], source_shown[source], head_shown));
      end else if (kind >= REC_ACK && kind <= REC_CSI2) begin
        if (2 + field > int'(kind))
          field_over_field++;
        if ((2 + field < int'(kind)) != invert_priority && 2 + field != int'(kind))
          fail($sformatf("field type %0d of slot %02x went ahead of type %0d of slot %02x, shown since cycle %0d",
                         kind, slot, 2 + field, fo_slot[source], source_shown[source]));
      end
    end
    if (kind >= REC_ACK && kind <= REC_CSI2 && data_waiting)
      field_over_data++;
  endtask

  task automatic check_word();
    int slot = int'(out_slot);
    int kind = int'(out_type);
    string where = $sformatf("type %0d slot %02x count %0d last %0d", kind, slot, out_count,
                             out_last);

    if (out_count == 0 || out_count > 16)
      fail({"count out of range, ", where});
    if (in_record && (out_type != record_type || out_slot != record_slot))
      fail($sformatf("record of type %0d slot %02x interrupted by %s", record_type,
                     record_slot, where));
    if (!in_record)
      check_priority(out_type, out_slot);
    if (!out_last && out_count != 16)
      fail({"short word before the end of a record, ", where});

    if (!slot_known[slot]) begin
      fail({"record of a slot that was never sent, ", where});
    end else if (got_abort[slot]) begin
      fail({"record after the ABORT of its slot, ", where});
    end else begin
      case (kind)
        REC_HEADER: begin
          if (header_word[slot] < 0 || got_header[slot])
            fail({"unexpected HEADER, ", where});
          else if (in_record || !out_last || out_count != 16 ||
                   out_llr !== word_llr[header_word[slot]])
            fail($sformatf("HEADER %032x, expected %032x, %s", out_llr,
                           word_llr[header_word[slot]], where));
          got_header[slot]  = 1;
          header_time[slot] = cycle;
        end

        REC_DATA: begin
          int offset = data_received[slot];
          if (!got_header[slot])
            fail({"DATA before HEADER, ", where});
          else if (data_cut[slot])
            fail({"DATA after the short DATA record of an aborted slot, ", where});
          else if (offset + int'(out_count) > data_length[slot])
            fail($sformatf("DATA beyond the %0d LLRs of the slot, %s", data_length[slot], where));
          else begin
            for (int lane = 0; lane < int'(out_count); lane++)
              if (out_llr[8*lane +: 8] !== data_at(slot, offset + lane)) begin
                fail($sformatf("DATA LLR %0d is %02x, expected %02x, %s", offset + lane,
                               out_llr[8*lane +: 8], data_at(slot, offset + lane), where));
                break;
              end
            data_received[slot] = offset + int'(out_count);
            data_record[slot]  += int'(out_count);
            if (data_record[slot] > DATA_SEGMENT)
              fail({"DATA record longer than 1,024 LLRs, ", where});
            if (!out_last && (data_record[slot] == DATA_SEGMENT ||
                              data_received[slot] == data_length[slot]))
              fail({"DATA record not ended at 1,024 LLRs or at the end of the data, ", where});
            if (out_last) begin
              if (data_record[slot] != DATA_SEGMENT &&
                  data_received[slot] != data_length[slot]) begin
                if (slot_aborted_expected[slot])
                  data_cut[slot] = 1;
                else
                  fail($sformatf("DATA record of %0d LLRs inside the data, %s",
                                 data_record[slot], where));
              end
              data_record[slot] = 0;
            end
          end
        end

        REC_ACK, REC_CSI1, REC_CSI2: begin
          int key = 3 * slot + kind - 2;
          int index = field_received[key];
          if (!got_header[slot])
            fail({"field record before HEADER, ", where});
          else if (index >= field_words[key])
            fail({"field word not expected, ", where});
          else begin
            int expected = field_first[key] + index;
            if (out_last !== word_last[expected] || out_count !== word_count[expected] ||
                (out_llr & lane_mask(out_count)) !== word_llr[expected])
              fail($sformatf("field word %0d: llr %032x, expected last %0d count %0d llr %032x, %s",
                             index, out_llr, word_last[expected], word_count[expected],
                             word_llr[expected], where));
          end
          field_received[key] = index + 1;
        end

        REC_ABORT: begin
          if (abort_word[slot] < 0)
            fail({"ABORT of a slot that must complete, ", where});
          else if (in_record || !out_last || out_count != 16 ||
                   out_llr !== word_llr[abort_word[slot]])
            fail($sformatf("ABORT %032x, expected %032x, %s", out_llr,
                           word_llr[abort_word[slot]], where));
          else if (data_record[slot] != 0)
            fail({"ABORT inside a DATA record, ", where});
          got_abort[slot] = 1;
        end

        default: fail({"record type out of range, ", where});
      endcase
    end

    in_record   = !out_last;
    record_type = out_type;
    record_slot = out_slot;
  endtask

  // Output ready, between edges
  always @(negedge clk) begin
    case (hold_mode)
      1:       out_ready <= 1'b0;
      2:       out_ready <= 1'b1;
      default: out_ready <= $urandom_range(99) < ready_percent;
    endcase
  end

  // Output word taken at each edge. head_shown marks when the first word of
  // the next record reached the output.
  always @(posedge clk) begin
    if (rst_n) begin
      if (trace && (fo_valid != 0 || out_valid))
        $display("CYC %0d fo_valid %b fo_ready %b out_valid %b out_ready %b ring_valid %b kind %0d",
                 cycle, fo_valid, fo_ready, out_valid, out_ready, ring_valid, ring_kind);
      if (out_valid && !in_record && head_shown < 0)
        head_shown = cycle;
      if (out_valid && out_ready) begin
        if (trace)
          $display("OUT %0d type %0d slot %02x last %0d count %0d llr %032x", cycle, out_type,
                   out_slot, out_last, out_count, out_llr);
        check_word();
        head_shown = -1;
      end
    end
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================
  int done_events    = 0;
  int aborted_events = 0;
  bit abort_reported [SLOT_COUNT];

  always @(posedge clk) begin
    if (rst_n) begin
      if (slot_done)    done_events++;
      if (slot_aborted) aborted_events++;
      if (abort_event) begin
        int slot;
        slot = int'(abort_event_slot);
        if (!slot_aborted_expected[slot] || abort_reported[slot] ||
            abort_event_cause !== word_llr[abort_word[slot]][7:0])
          fail($sformatf("abort event for slot %02x cause %0d not expected", slot,
                         abort_event_cause));
        abort_reported[slot] = 1;
      end
    end
  end

  // ==========================================================================
  // Field sources
  // ==========================================================================
  // Source words are kept in flat queues, and each source holds a list of
  // indices into them. The simulator in use (5.046) loses entries of an array
  // of queues indexed by a variable, so none is used.
  localparam int SOURCE_WORDS = 16384;

  longint               word_release [$];
  bit                   word_first   [$];
  logic [SLOT_BITS-1:0] source_slot  [$];
  logic                 source_last  [$];
  logic [4:0]           source_count [$];
  logic [WORD_BITS-1:0] source_llr   [$];
  int                   source_list  [SOURCES][SOURCE_WORDS];
  int                   source_size  [SOURCES];

  int queue_head [SOURCES];

  always @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (rst_n && fo_valid[source] && fo_ready[source]) begin
        queue_head[source]++;
        source_shown[source] = -1;
      end
    end
  end

  always @(negedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      int index;
      index = (queue_head[source] < source_size[source]) ?
              source_list[source][queue_head[source]] : -1;
      if (index >= 0 && cycle >= word_release[index]) begin
        fo_valid[source] = 1'b1;
        fo_slot[source]  = source_slot[index];
        fo_last[source]  = source_last[index];
        fo_count[source] = source_count[index];
        fo_llr[source]   = source_llr[index];
        source_first[source] = word_first[index];
        if (source_shown[source] < 0)
          source_shown[source] = cycle + 1;
      end else begin
        fo_valid[source] = 1'b0;
        fo_llr[source]   = {WORD_BITS{1'bx}};
      end
    end
  end

  // ==========================================================================
  // File reading
  // ==========================================================================
  function automatic string chomp(string text);
    while (text.len() > 0 && (text[text.len()-1] == "\n" || text[text.len()-1] == "\r"))
      text = text.substr(0, text.len() - 2);
    return text;
  endfunction

  // Hexadecimal fields after one space each. A leading letter is counted
  // apart, so a record line has fields only.
  function automatic bit well_formed(string text, int fields, bit letter);
    int count = letter ? 0 : 1;
    if (text.len() < 1)
      return 0;
    if (letter && (text.len() < 3 || text[0] < "A" || text[0] > "Z" || text[1] != " "))
      return 0;
    for (int i = letter ? 1 : 0; i < text.len(); i++) begin
      byte ch = text[i];
      if (ch == " ") begin
        if (i == 0 || i == text.len() - 1 || text[i+1] == " ")
          return 0;
        count++;
      end else if (!((ch >= "0" && ch <= "9") || (ch >= "a" && ch <= "f") ||
                     (ch >= "A" && ch <= "F")) || (letter && i == 0)) begin
        return 0;
      end
    end
    return count == fields;
  endfunction

  task automatic load_expect(string path);
    int    file;
    int    number = 0;
    string line;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      header_word[slot] = -1;
      abort_word[slot]  = -1;
      data_length[slot] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      logic [7:0]           kind, slot, last, count;
      logic [WORD_BITS-1:0] llr;
      int                   index;
      number++;
      line = chomp(line);
      if (line.len() > 0 && line[0] == "#")
        continue;
      if (line.len() > 0 && line[0] == "X") begin
        if (!well_formed(line, 1, 1) || $sscanf(line, "X %h", slot) != 1)
          fail($sformatf("%s:%0d: cannot parse '%s'", path, number, line));
        else
          slot_aborted_expected[slot] = 1;
        continue;
      end
      if (!well_formed(line, 5, 0) ||
          $sscanf(line, "%h %h %h %h %h", kind, slot, last, count, llr) != 5 ||
          kind > 5 || last > 1 || count == 0 || count > 16) begin
        fail($sformatf("%s:%0d: cannot parse '%s'", path, number, line));
        continue;
      end
      index = word_llr.size();
      word_type.push_back(kind[2:0]);
      word_last.push_back(last[0]);
      word_count.push_back(count[4:0]);
      word_llr.push_back(llr & lane_mask(int'(count)));
      slot_known[slot] = 1;
      case (kind)
        REC_HEADER: header_word[slot] = index;
        REC_ABORT:  abort_word[slot]  = index;
        REC_DATA: begin
          if (data_words[slot] == 0)
            data_first[slot] = index;
          else if (data_first[slot] + data_words[slot] != index)
            fail($sformatf("%s:%0d: DATA of slot %02x not in one run", path, number, slot));
          data_words[slot]++;
          data_length[slot] += int'(count);
        end
        default: begin
          int key = 3 * int'(slot) + int'(kind) - 2;
          if (field_words[key] == 0)
            field_first[key] = index;
          else if (field_first[key] + field_words[key] != index)
            fail($sformatf("%s:%0d: record of slot %02x not in one run", path, number, slot));
          field_words[key]++;
        end
      endcase
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Drive helpers, all changes between clock edges
  // ==========================================================================
  slot_params_t next_params;

  task automatic clear();
    xb_word       = 1'b0;
    xb_sos        = 1'b0;
    xb_eos        = 1'b0;
    xb_abort      = 1'b0;
    xb_data_valid = 1'b0;
    xb_data_count = '0;
    slot_admit    = 1'b0;
    flush_request = 1'b0;
  endtask

  task automatic idle();
    @(negedge clk);
    clear();
  endtask

  function automatic logic watched(int which);
    case (which)
      0:       return ring_room;
      1:       return slot_room;
      default: return flushing;
    endcase
  endfunction

  task automatic wait_for(string what, int which, logic value, int limit);
    int waited = 0;
    while (watched(which) !== value && waited < limit) begin
      idle();
      waited++;
    end
    if (watched(which) !== value)
      fail($sformatf("%s not %0d after %0d cycles", what, value, limit));
  endtask

  // The engine holds its words while the ring has no room
  task automatic drive_word(logic [3:0] flags, logic [4:0] count, logic [7:0] cause,
                            logic [WORD_BITS-1:0] llr);
    @(negedge clk);
    clear();
    if (ring_room !== 1'b1)
      wait_for("ring_room", 0, 1'b1, WAIT_LIMIT);
    if (flags[0])
      xb_params = next_params;
    xb_word        = flags[3];
    xb_sos         = flags[0];
    xb_eos         = flags[1];
    xb_abort       = flags[2];
    xb_abort_cause = cause;
    xb_data_count  = count;
    xb_data_llr    = llr;
    xb_data_valid  = count != 0 || flags[2:0] != 0;
  endtask

  function automatic bit slot_settled(int slot);
    if (slot_aborted_expected[slot])
      return got_abort[slot];
    if (!got_header[slot] || data_received[slot] != data_length[slot] || data_record[slot] != 0)
      return 0;
    for (int field = 0; field < 3; field++)
      if (field_received[3 * slot + field] != field_words[3 * slot + field])
        return 0;
    return 1;
  endfunction

  bit slot_sent [SLOT_COUNT];

  task automatic wait_drain(int limit);
    int waited = 0;
    bit settled = 0;
    idle();
    while (!settled && waited < limit) begin
      settled = 1;
      for (int slot = 0; slot < SLOT_COUNT; slot++)
        if (slot_sent[slot] && !slot_settled(slot))
          settled = 0;
      if (!settled) begin
        @(negedge clk);
        waited++;
      end
    end
    if (!settled)
      for (int slot = 0; slot < SLOT_COUNT; slot++)
        if (slot_sent[slot] && !slot_settled(slot))
          fail($sformatf("slot %02x unfinished: header %0d, %0d of %0d data LLRs, abort %0d",
                         slot, got_header[slot], data_received[slot], data_length[slot],
                         got_abort[slot]));
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic run_stimulus(string path);
    int    file;
    int    number = 0;
    bit    ended  = 0;
    int    record_source = -1;
    int    record_left   = 0;
    longint record_release;
    bit    record_first;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!ended && $fgets(line, file) > 0) begin
      logic [31:0]          a, b, c, d, e, f, g, h, i, j, k;
      logic [WORD_BITS-1:0] llr;
      bit                   bad = 0;
      number++;
      line = chomp(line);
      if (line.len() > 0 && line[0] == "#")
        continue;
      if (record_left > 0 && (line.len() == 0 || line[0] != "V")) begin
        bad = 1;
      end else if (line == "E") begin
        ended = 1;
        continue;
      end else if (line == "M") begin
        idle();
        if (slot_room !== 1'b1)
          wait_for("slot_room", 1, 1'b1, WAIT_LIMIT);
        slot_admit = 1'b1;
        repeat (2) idle();
      end else if (line == "D") begin
        wait_drain(WAIT_LIMIT);
      end else if (line.len() == 0) begin
        bad = 1;
      end else begin
        case (line[0])
          "W": begin
            if (!well_formed(line, 4, 1) ||
                $sscanf(line, "W %h %h %h %h", a, b, c, llr) != 4 || a > 15 || b > 16)
              bad = 1;
            else
              drive_word(a[3:0], b[4:0], c[7:0], llr);
          end
          "S": begin
            if (!well_formed(line, 11, 1) ||
                $sscanf(line, "S %h %h %h %h %h %h %h %h %h %h %h", a, b, c, d, e, f, g, h, i,
                        j, k) != 11 || a > 255 || c > 4 || f > 4 || i > 4)
              bad = 1;
            else begin
              slot_sent[a]                = 1;
              next_params                 = '0;
              next_params.slot            = a[7:0];
              next_params.entry           = a[3:0];
              next_params.data_count      = b[23:0];
              next_params.ack.code        = code_t'(c[2:0]);
              next_params.ack.two_blocks  = d[0];
              next_params.ack.log2_n      = e[3:0];
              next_params.csi1.code       = code_t'(f[2:0]);
              next_params.csi1.two_blocks = g[0];
              next_params.csi1.log2_n     = h[3:0];
              next_params.csi2.code       = code_t'(i[2:0]);
              next_params.csi2.two_blocks = j[0];
              next_params.csi2.log2_n     = k[3:0];
              if (!slot_known[a])
                fail($sformatf("slot %02x has no expected records", a));
            end
          end
          "Y": begin
            if (!well_formed(line, 3, 1) || $sscanf(line, "Y %h %h %h", a, b, c) != 3 ||
                a >= SOURCES || c == 0)
              bad = 1;
            else begin
              record_source  = int'(a);
              record_release = cycle + longint'(b);
              record_left    = int'(c);
              record_first   = 1;
            end
          end
          "V": begin
            if (record_left == 0 || !well_formed(line, 4, 1) ||
                $sscanf(line, "V %h %h %h %h", a, b, c, llr) != 4 || b > 1 || c == 0 || c > 16)
              bad = 1;
            else begin
              if (source_size[record_source] == SOURCE_WORDS) begin
                fail("too many field words for one source");
              end else begin
                source_list[record_source][source_size[record_source]] = source_llr.size();
                source_size[record_source]++;
              end
              word_release.push_back(record_release);
              word_first.push_back(record_first);
              source_slot.push_back(a[7:0]);
              source_last.push_back(b[0]);
              source_count.push_back(c[4:0]);
              source_llr.push_back(llr);
              record_first = 0;
              record_left--;
            end
          end
          "G": begin
            if (!well_formed(line, 1, 1) || $sscanf(line, "G %h", a) != 1)
              bad = 1;
            else
              repeat (int'(a)) idle();
          end
          "H": begin
            if (!well_formed(line, 1, 1) || $sscanf(line, "H %h", a) != 1 || a > 2)
              bad = 1;
            else
              hold_mode = int'(a);
          end
          "F": begin
            if (!well_formed(line, 1, 1) || $sscanf(line, "F %h", a) != 1)
              bad = 1;
            else begin
              idle();
              flush_request       = 1'b1;
              flush_request_cause = a[7:0];
              idle();
            end
          end
          "Z": begin
            if (!well_formed(line, 1, 1) || $sscanf(line, "Z %h", a) != 1 || a > 1)
              bad = 1;
            else begin
              // The engine ends its open slot with the flush cause
              wait_for("flushing", 2, 1'b1, 100);
              if (flush_cause !== flush_request_cause)
                fail($sformatf("flush cause %0d, requested %0d", flush_cause,
                               flush_request_cause));
              if (a[0])
                drive_word(4'b0100, 5'd0, flush_cause, '0);
              wait_for("flushing", 2, 1'b0, WAIT_LIMIT);
            end
          end
          default: bad = 1;
        endcase
      end
      if (bad) begin
        fail($sformatf("%s:%0d: cannot parse '%s'", path, number, line));
        break;
      end
    end
    $fclose(file);
    if (!ended)
      fail($sformatf("%s has no end line", path));
    idle();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string stim_path, expect_path;
    int    seed = 1;
    int    completed = 0;
    int    aborted = 0;

    if (!$value$plusargs("case=%s", case_name)) case_name = "unnamed";
    if (!$value$plusargs("stim=%s", stim_path)) stim_path = "";
    if (!$value$plusargs("expect=%s", expect_path)) expect_path = "";
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("show=%d", show_errors));
    trace = $test$plusargs("trace");
    invert_priority = $test$plusargs("invert_priority");
    void'($urandom(seed));
    for (int source = 0; source < SOURCES; source++) begin
      source_shown[source] = -1;
      queue_head[source]   = 0;
      source_size[source]  = 0;
    end

    load_expect(expect_path);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    run_stimulus(stim_path);
    wait_drain(WAIT_LIMIT);
    repeat (END_QUIET) @(negedge clk);

    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      if (slot_known[slot] && !slot_sent[slot])
        fail($sformatf("slot %02x expected but never sent", slot));
      if (!slot_sent[slot])
        continue;
      if (slot_aborted_expected[slot]) begin
        aborted++;
        if (!abort_reported[slot])
          fail($sformatf("no abort event for slot %02x", slot));
      end else begin
        completed++;
      end
    end
    if (done_events != completed || aborted_events != aborted)
      fail($sformatf("%0d slot_done and %0d slot_aborted events, expected %0d and %0d",
                     done_events, aborted_events, completed, aborted));
    if (busy !== 1'b0)
      fail("busy still high with every slot finished");

    $display("SUM %s: %0d field records started with DATA waiting, %0d ahead of a waiting lower-priority field",
             case_name, field_over_data, field_over_field);
    if (errors == 0)
      $display("PASS %s (%0d slots, %0d aborted, %0d cycles)", case_name, completed + aborted,
               aborted, cycle);
    else
      $display("FAIL %s (%0d errors)", case_name, errors);
    $finish;
  end

endmodule
