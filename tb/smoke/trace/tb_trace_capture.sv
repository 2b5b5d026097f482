// ============================================================================
// tb_trace_capture.sv : trace capture entries against a bench model
// ============================================================================

`timescale 1ns/1ps

module tb_trace_capture;

  // ==========================================================================
  // Options
  // ==========================================================================
  int seed       = 1;
  int slots      = 60;
  int read_pct   = 90;      // ent_ready probability
  int quota_skew = 0;       // added to the model's quota, nonzero must fail
  int outage_at  = 0;       // core cycle of an SDRAM outage, 0 for none
  int outage_len = 400;     // in SDRAM cycles
  int heavy      = 0;       // dense field inputs
  int stall      = 0;       // core cycles with the reader stopped
  int dense      = 0;       // longest slot in words of 16 UCI lanes, 0 for off

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_sdram = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_sdram_n = 1'b0;

  always #10 clk_core = !clk_core;
  always #3 clk_sdram = !clk_sdram;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic           trace_pos_valid = 1'b0;
  logic [127:0]   trace_pos = '0;
  logic [14:0]    trace_in_count = '0;
  logic [383:0]   trace_in_llr = '0;
  logic           trace_in_sos = 1'b0;
  logic           trace_in_eos = 1'b0;
  logic           trace_in_abort = 1'b0;
  logic [7:0]     trace_in_slot = '0;
  logic [20:0]    trace_in_quota = '0;
  logic           out_valid = 1'b0;
  logic           out_ready = 1'b0;
  logic [2:0]     out_type = '0;
  logic [7:0]     out_slot = '0;
  logic [4:0]     out_count = '0;
  logic           out_last = 1'b0;
  logic [127:0]   out_llr = '0;
  logic           enable = 1'b1;
  logic [31:0]    drop_last;
  logic [7:0][31:0] dropped;
  logic [31:0]    overflow;
  logic           sdram_ready = 1'b0;
  logic           ent_valid;
  logic           ent_ready = 1'b0;
  logic [15:0]    ent_tag;
  logic [127:0]   ent_data;
  logic           fifo_idle;
  logic           fifo_urgent;

  trace_capture dut (.*);

  // ==========================================================================
  // Model
  // ==========================================================================
  typedef struct {
    logic [15:0]  tag;
    logic [127:0] data;
  } entry_t;

  entry_t  expected [8][$];
  longint  expected_llrs [8];
  longint  received_llrs [8];
  longint  quota_lost [8];
  longint  mark_full [8];
  int      errors = 0;
  int      received = 0;
  logic [7:0] last_quota_slot;
  bit      quota_any = 0;

  function automatic logic [15:0] tag(int stream, int count, logic [7:0] slot);
    return {1'b1, 3'(stream), 4'(count - 1), slot};
  endfunction

  function automatic logic [127:0] masked(logic [127:0] data, int count);
    for (int lane = count; lane < 16; lane++) data[8*lane +: 8] = '0;
    return data;
  endfunction

  task automatic expect_entry(int stream, int count, logic [7:0] slot, logic [127:0] data);
    entry_t item;
    item.tag  = tag(stream, count, slot);
    item.data = masked(data, count);
    expected[stream].push_back(item);
    expected_llrs[stream] += count;
  endtask

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, text);
  endfunction

  // ==========================================================================
  // Tap stimulus
  // ==========================================================================
  // Slot k spans core cycles first..last of the field streams. Its position
  // records fall three cycles earlier, as the tap sends them.
  typedef struct {
    logic         pos_valid;
    logic [127:0] pos;
    logic [2:0][4:0] count;
    logic [2:0][127:0] llr;
    logic         sos, eos, abort;
    logic [7:0]   slot;
    logic [20:0]  quota;
    logic         enable_set;
    logic         enable;
  } cycle_t;

  cycle_t timeline [$];

  task automatic build_timeline();
    int cycle = 4;
    int previous_first = 0;
    logic current_enable = 1'b1;
    for (int slot = 0; slot < slots; slot++) begin
      int words = $urandom_range(heavy ? 40 : dense != 0 ? dense : 12, 1);
      int first, last, records;
      bit aborted_at_start = $urandom_range(9, 0) == 0;
      bit aborted = $urandom_range(5, 0) == 0;
      int total = 0;
      int quota;
      cycle += $urandom_range(4, 1);
      if (dense != 0 && slot != 0 && cycle < previous_first + 32) cycle = previous_first + 32;
      first          = cycle;
      previous_first = first;
      if (aborted_at_start) words = 0;
      last = first + (words == 0 ? 0 : words - 1) + (aborted && words > 0 ? 1 : 0);
      while (timeline.size() <= last + 8) timeline.push_back('{default: '0});

      // ENABLE flips now and then, always between slots
      if ($urandom_range(7, 0) == 0) current_enable = !current_enable;
      timeline[first].enable_set = 1'b1;
      timeline[first].enable     = current_enable;

      // At most 16 LLRs a cycle as from the crossbar, except in heavy runs
      if (dense == 0) begin
        for (int word = 0; word < words; word++) begin
          int share = $urandom_range(16, 0);
          for (int field = 0; field < 3; field++) begin
            int count;
            if (heavy)           count = $urandom_range(3, 0) == 0 ? 0 : $urandom_range(16, 1);
            else if (field == 2) count = share;
            else                 count = $urandom_range(share, 0);
            share -= heavy ? 0 : count;
            timeline[first + word].count[field] = 5'(count);
            for (int lane = 0; lane < 16; lane++)
              timeline[first + word].llr[field][8*lane +: 8] = 8'($urandom);
            total += count;
          end
        end
        case ($urandom_range(3, 0))
          0:       quota = 0;
          1:       quota = total;
          2:       quota = $urandom_range(total, 0);
          default: quota = total + 100;
        endcase
      end else begin
        // Dense slots have every lane of 16 taken and a quota of a tenth of
        // their lanes. A slot within the share carries its UCI in its first
        // words and data after it, and a slot beyond the share is UCI
        // throughout. A HARQ-ACK lane on a reserved RE also sends a zero LLR
        // to CSI part 2, and half of the slots do so on every lane.
        bit in_share  = $urandom_range(1, 0) == 1;
        bit punctured = $urandom_range(1, 0) == 1;
        quota = words * 16 / 10;
        for (int word = 0; word < words; word++) begin
          int count [3];
          if (punctured) begin
            count = '{16, 0, 16};
          end else begin
            int zeros;
            count[0] = $urandom_range(16, 0);
            count[1] = $urandom_range(16 - count[0], 0);
            zeros    = $urandom_range(count[0], 0);
            count[2] = 16 - count[0] - count[1] + zeros;
          end
          if (in_share && total + count[0] + count[1] + count[2] > quota) count = '{0, 0, 0};
          for (int field = 0; field < 3; field++) begin
            timeline[first + word].count[field] = 5'(count[field]);
            for (int lane = 0; lane < 16; lane++)
              timeline[first + word].llr[field][8*lane +: 8] = 8'($urandom);
            total += count[field];
          end
        end
      end
      timeline[first].sos   = 1'b1;
      timeline[first].quota = 21'(quota);
      if (words == 0 || aborted) timeline[last].abort = 1'b1;
      else                       timeline[last].eos   = 1'b1;
      for (int index = first; index <= last; index++) timeline[index].slot = 8'(slot);

      // Dense runs close a record every 512 lanes, as small symbols do
      if (dense != 0) begin
        for (int at = first + 32; at < last - 3; at += 32) begin
          logic [127:0] value = {$urandom, $urandom, $urandom, $urandom};
          value[7:0]   = 8'(slot);
          value[117:116] = 2'b00;
          timeline[at].pos_valid = 1'b1;
          timeline[at].pos       = value;
        end
      end

      records = $urandom_range(last - first + 1, 1);
      if (records > 3) records = 3;
      for (int record = 0; record < records; record++) begin
        int at = last - 3 - (records - 1 - record);
        logic [127:0] value = {$urandom, $urandom, $urandom, $urandom};
        value[7:0]    = 8'(slot);
        value[116]    = record == records - 1;
        value[117]    = value[116] && timeline[last].abort;
        timeline[at].pos_valid = 1'b1;
        timeline[at].pos       = value;
      end
      cycle = last + 1;
    end
  endtask

  // Bench model of the capture's core side for the tap
  task automatic model_tap();
    logic        on = 1'b0;
    logic        enable_now = 1'b1;
    int          left = 0;
    int          lost [3];
    logic [7:0]  open_slot = '0;
    logic [127:0] buffer [3];
    int           fill [3];
    int          pos_slot_index = 0;
    int          sos_index = 0;
    logic        decisions [$];
    fill = '{0, 0, 0};

    // Decisions of slot starts in order, then position records in order
    foreach (timeline[index]) begin
      if (timeline[index].enable_set) enable_now = timeline[index].enable;
      if (timeline[index].sos) decisions.push_back(enable_now);
    end
    foreach (timeline[index]) begin
      if (timeline[index].pos_valid) begin
        if (decisions[pos_slot_index])
          expect_entry(0, 16, timeline[index].pos[7:0], timeline[index].pos);
        if (timeline[index].pos[116]) pos_slot_index++;
      end
    end

    foreach (timeline[index]) begin
      cycle_t now = timeline[index];
      if (now.sos) begin
        on        = decisions[sos_index];
        sos_index++;
        left      = int'(now.quota) + quota_skew;
        open_slot = now.slot;
        lost      = '{0, 0, 0};
      end
      for (int field = 0; field < 3; field++) begin
        int count = int'(now.count[field]);
        int kept  = 0;
        if (on) begin
          kept = count < left ? count : left;
          left -= kept;
          lost[field] += count - kept;
          quota_lost[field + 1] += count - kept;
        end
        for (int lane = 0; lane < kept; lane++) begin
          buffer[field][8*fill[field] +: 8] = now.llr[field][8*lane +: 8];
          fill[field]++;
          if (fill[field] == 16) begin
            expect_entry(field + 1, 16, open_slot, buffer[field]);
            fill[field] = 0;
          end
        end
      end
      if (now.eos || now.abort) begin
        for (int field = 0; field < 3; field++) begin
          if (fill[field] != 0) begin
            expect_entry(field + 1, fill[field], open_slot, buffer[field]);
            fill[field] = 0;
          end
        end
        for (int field = 0; field < 3; field++) begin
          if (lost[field] != 0) begin
            logic [127:0] data = '0;
            data[31:0]  = 32'(lost[field]);
            data[34:32] = 3'(field + 1);
            data[47:40] = open_slot;
            expect_entry(7, 16, open_slot, data);
            last_quota_slot = open_slot;
            quota_any = 1;
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================
  int cycle_count = 0;

  always @(posedge clk_core) cycle_count <= cycle_count + 1;

  task automatic drive_tap();
    foreach (timeline[index]) begin
      @(posedge clk_core);
      #1;
      trace_pos_valid = timeline[index].pos_valid;
      trace_pos       = timeline[index].pos;
      trace_in_count  = {timeline[index].count[2], timeline[index].count[1],
                         timeline[index].count[0]};
      trace_in_llr    = {timeline[index].llr[2], timeline[index].llr[1], timeline[index].llr[0]};
      trace_in_sos    = timeline[index].sos;
      trace_in_eos    = timeline[index].eos;
      trace_in_abort  = timeline[index].abort;
      trace_in_slot   = timeline[index].slot;
      trace_in_quota  = timeline[index].quota;
      if (timeline[index].enable_set) enable = timeline[index].enable;
    end
    @(posedge clk_core);
    #1;
    trace_pos_valid = 1'b0;
    trace_in_count  = '0;
    trace_in_sos    = 1'b0;
    trace_in_eos    = 1'b0;
    trace_in_abort  = 1'b0;
  endtask

  // Record output: HEADER, DATA and field records of one to four words
  bit records_done = 0;

  task automatic drive_records(int count);
    logic record_on = 1'b0;
    bit   first = 1;
    for (int record = 0; record < count; record++) begin
      logic [2:0] kind  = 3'($urandom_range(4, 0));
      int         words = $urandom_range(4, 1);
      logic [7:0] slot  = 8'($urandom);
      for (int word = 0; word < words; word++) begin
        logic [127:0] data = {$urandom, $urandom, $urandom, $urandom};
        int           lanes = (word == words - 1) ? $urandom_range(16, 1) : 16;
        #1;
        out_valid = 1'b1;
        out_type  = kind;
        out_slot  = slot;
        out_count = 5'(lanes);
        out_last  = word == words - 1;
        out_llr   = data;
        forever begin
          out_ready = $urandom_range(3, 0) != 0;
          @(posedge clk_core);
          if (out_ready) break;
          #1;
        end
        if (first) record_on = enable;
        first = word == words - 1;
        if (record_on && kind >= 3'd2 && kind <= 3'd4)
          expect_entry(int'(kind) + 2, lanes, slot, data);
        #1;
        out_valid = $urandom_range(1, 0) == 0;
        if (!out_valid) @(posedge clk_core);
      end
    end
    #1;
    out_valid = 1'b0;
    records_done = 1;
  endtask

  // SDRAM side: random reader and one optional outage
  always @(posedge clk_sdram) begin
    ent_ready <= $urandom_range(99, 0) < read_pct && cycle_count >= stall;
  end

  // Input FIFO fill, per bank. A bank's space flag must be low exactly when
  // three places or fewer were left, so that the writes already on their
  // way behind it still leave one place free. The flag is compared with the
  // count of the cycle before, from which it is registered.
  int input_peak = 0;
  int bank_peak [3] = '{0, 0, 0};
  int bank_used_before [3] = '{0, 0, 0};
  int input_settled = 0;
  int stage_peak [3] = '{0, 0, 0};
  int pos_peak = 0;
  int group_peak = 0;

  int BANK_DEPTH = 1 << dut.BANK_ADDR_BITS;

  always @(negedge clk_core) begin
    int used [3];
    used[0] = int'(dut.g_input_bank[0].input_fifo.wr_used);
    used[1] = int'(dut.g_input_bank[1].input_fifo.wr_used);
    used[2] = int'(dut.g_input_bank[2].input_fifo.wr_used);
    if (used[0] + used[1] + used[2] > input_peak) input_peak = used[0] + used[1] + used[2];
    for (int bank = 0; bank < 3; bank++) begin
      if (used[bank] > bank_peak[bank]) bank_peak[bank] = used[bank];
      if (input_settled >= 2 && !dut.bank_space[bank] && bank_used_before[bank] < BANK_DEPTH - 3)
        fail($sformatf("input FIFO bank %0d space withheld at %0d entries", bank,
                       bank_used_before[bank]));
      if (input_settled >= 2 && dut.bank_space[bank] && bank_used_before[bank] >= BANK_DEPTH - 3)
        fail($sformatf("input FIFO bank %0d space given at %0d entries", bank,
                       bank_used_before[bank]));
      bank_used_before[bank] = used[bank];
    end
    input_settled = rst_core_n ? input_settled + 1 : 0;
  end

  // Staging fill of the field inputs
  always @(negedge clk_core) begin
    int used [3];
    used[0] = int'(dut.g_stage[0].stage.used);
    used[1] = int'(dut.g_stage[1].stage.used);
    used[2] = int'(dut.g_stage[2].stage.used);
    for (int field = 0; field < 3; field++)
      if (used[field] > stage_peak[field]) stage_peak[field] = used[field];
    if (int'(dut.pos_stage.used) > pos_peak) pos_peak = int'(dut.pos_stage.used);
    if (int'(dut.quota_marks.used) > group_peak) group_peak = int'(dut.quota_marks.used);
  end

  initial begin
    wait (rst_sdram_n);
    repeat (20) @(posedge clk_sdram);
    sdram_ready <= 1'b1;
    if (outage_at != 0) begin
      wait (cycle_count >= outage_at);
      @(posedge clk_sdram);
      sdram_ready <= 1'b0;
      repeat (outage_len) @(posedge clk_sdram);
      sdram_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Read port check
  // ==========================================================================
  // Each stream must arrive in order. With losses the entries that arrive
  // must still be an ordered subset of the model's.
  int skipped [8];

  always @(posedge clk_sdram) begin
    if (ent_valid && ent_ready) begin
      int     stream;
      int     count;
      bit     found;
      entry_t want;
      stream = int'(ent_tag[14:12]);
      count  = int'(ent_tag[11:8]) + 1;
      found  = 0;
      received++;
      received_llrs[stream] += count;
      if (!ent_tag[15]) fail($sformatf("entry without its present bit, tag %04h", ent_tag));
      if (stream == 7 && ent_data[35]) begin
        if (ent_data[31:0] == '0) fail($sformatf("full-FIFO mark of no LLRs, %032h", ent_data));
        if (outage_at == 0 && heavy == 0)
          fail($sformatf("full-FIFO mark %032h in a run that fills no FIFO", ent_data));
        mark_full[ent_data[34:32]] += ent_data[31:0];
      end else begin
        while (expected[stream].size() != 0 && !found) begin
          want = expected[stream].pop_front();
          if (want.tag == ent_tag && want.data == ent_data) found = 1;
          else if (outage_at == 0 && heavy == 0) begin
            fail($sformatf("stream %0d: tag %04h data %032h, want %04h %032h", stream,
                           ent_tag, ent_data, want.tag, want.data));
            found = 1;
          end else skipped[stream]++;
        end
        if (!found) fail($sformatf("stream %0d: entry %04h %032h not expected", stream,
                                   ent_tag, ent_data));
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("read=%d", read_pct));
    void'($value$plusargs("quota_skew=%d", quota_skew));
    void'($value$plusargs("outage=%d", outage_at));
    void'($value$plusargs("outage_len=%d", outage_len));
    void'($value$plusargs("heavy=%d", heavy));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("dense=%d", dense));
    void'($urandom(seed));

    build_timeline();
    model_tap();

    repeat (5) @(posedge clk_core);
    rst_core_n  = 1'b1;
    rst_sdram_n = 1'b1;
    repeat (40) @(posedge clk_core);

    fork
      drive_tap();
      drive_records(slots * 2);
    join

    // Drain
    begin
      int wait_cycles;
      bit busy;
      wait_cycles = 0;
      do begin
        @(posedge clk_core);
        wait_cycles++;
        busy = !fifo_idle || !sdram_ready || dut.mark_any;
        for (int stream = 0; stream < 7; stream++) busy |= dut.open_loss[stream].valid;
      end while (busy && wait_cycles < 200000);
      repeat (50) @(posedge clk_core);
      if (busy) fail("trace never went idle");
    end

    // Losses
    for (int stream = 0; stream < 8; stream++) begin
      longint full_lost;
      longint missing;
      full_lost = longint'(dropped[stream]) - quota_lost[stream];
      missing   = expected_llrs[stream] - received_llrs[stream];
      if (outage_at == 0 && heavy == 0) begin
        if (expected[stream].size() != 0)
          fail($sformatf("stream %0d: %0d entries never came", stream, expected[stream].size()));
        if (full_lost != 0)
          fail($sformatf("stream %0d: %0d LLRs counted lost, want none", stream, full_lost));
      end else if (stream < 7) begin
        if (full_lost < 0 || (stream != 7 && missing != full_lost))
          fail($sformatf("stream %0d: %0d LLRs missing, %0d counted lost to a full FIFO",
                         stream, missing, full_lost));
        if (mark_full[stream] != full_lost)
          fail($sformatf("stream %0d: marks give %0d LLRs lost to a full FIFO, counters %0d",
                         stream, mark_full[stream], full_lost));
      end
    end
    begin
      longint full_total = 0;
      for (int stream = 0; stream < 8; stream++)
        full_total += longint'(dropped[stream]) - quota_lost[stream];
      if (full_total != longint'(overflow))
        fail($sformatf("overflow %0d, want %0d", overflow, full_total));
    end
    if (outage_at == 0 && heavy == 0 && quota_any &&
        (drop_last[31] != 1'b1 || drop_last[7:0] != last_quota_slot || drop_last[15]))
      fail($sformatf("TRACE_DROP_LAST %08h, want slot %02h by quota", drop_last,
                     last_quota_slot));

    $display("input FIFO peak %0d entries (banks %0d, %0d and %0d), staging peak %0d %0d %0d %0d %0d",
             input_peak, bank_peak[0], bank_peak[1], bank_peak[2], pos_peak, stage_peak[0],
             stage_peak[1], stage_peak[2], group_peak);
    for (int bank = 0; bank < 3; bank++) begin
      if (bank_peak[bank] > BANK_DEPTH - 1)
        fail($sformatf("input FIFO bank %0d peak %0d entries, above %0d", bank, bank_peak[bank],
                       BANK_DEPTH - 1));
      if (stall != 0 && bank_peak[bank] < BANK_DEPTH - 4)
        fail($sformatf("input FIFO bank %0d peak %0d entries, the stall never filled it", bank,
                       bank_peak[bank]));
    end

    $display("entries %0d, quota lost %0d/%0d/%0d, dropped %0d %0d %0d %0d %0d %0d %0d %0d, overflow %0d",
             received, quota_lost[1], quota_lost[2], quota_lost[3], dropped[0], dropped[1],
             dropped[2], dropped[3], dropped[4], dropped[5], dropped[6], dropped[7], overflow);
    if (errors == 0) $display("PASS tb_trace_capture seed %0d", seed);
    else             $display("FAIL tb_trace_capture seed %0d: %0d errors", seed, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_trace_capture: time-out");
    $finish;
  end

endmodule
