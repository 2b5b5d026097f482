// ============================================================================
// tb_xb_smoke.sv : crossbar, ring, folds and record mux smoke bench
// ============================================================================

module tb_xb_smoke
  import uci_pkg::*;
;

  // ==========================================================================
  // Settings
  // ==========================================================================
  int unsigned seed       = 1;
  int unsigned punct_draw = 1;
  int          slots      = 200;
  int          max_words  = 160;
  int          abort_pct  = 10;
  int          stall_pct  = 20;
  int          out_stall  = -1;
  int          flush_rate = 0;
  int          data_only  = 0;
  int          errors     = 0;
  int          checks     = 0;
  int          flushes    = 0;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                 pe_valid = 1'b0;
  logic [4:0]           pe_count = '0;
  logic [WORD_BITS-1:0] pe_llr = '0;
  logic [2*LANES-1:0]   pe_dest = '0;
  logic [LANES-1:0]     pe_punct = '0;
  logic [2*LANES-1:0]   pe_punct_dest = '0;
  logic [2*LANES-1:0]   pe_ph = '0;
  logic [2*LANES-1:0]   pe_punct_ph = '0;
  logic                 pe_sos = 1'b0;
  logic                 pe_eos = 1'b0;
  logic                 pe_abort = 1'b0;
  logic [7:0]           pe_abort_cause = '0;
  slot_params_t         pe_params = '0;

  logic [3:0]                xb_valid;
  logic [3:0][4:0]           xb_count;
  logic [3:0][WORD_BITS-1:0] xb_llr;
  logic [3:0][2*LANES-1:0]   xb_ph;
  logic                      xb_word;
  logic                      xb_sos;
  logic                      xb_eos;
  logic                      xb_abort;
  logic [7:0]                xb_abort_cause;
  slot_params_t              xb_params;

  uci_crossbar crossbar (.*);

  logic                 ring_room;
  logic                 ring_valid;
  logic                 ring_ready;
  logic [1:0]           ring_kind;
  logic [WORD_BITS-1:0] ring_llr;
  logic [4:0]           ring_count;
  logic                 ring_last;
  logic [SLOT_BITS-1:0] ring_slot;
  logic [1:0]           ecc_corrected;
  logic [1:0]           ecc_failed;

  uci_data_ring data_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .xb_valid       (xb_valid[0]),
    .xb_count       (xb_count[0]),
    .xb_llr         (xb_llr[0]),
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
    .ecc_corrected  (ecc_corrected),
    .ecc_failed     (ecc_failed)
  );

  logic [5:0]                fo_valid;
  logic [5:0]                fo_ready;
  logic [5:0][WORD_BITS-1:0] fo_llr;
  logic [5:0][4:0]           fo_count;
  logic [5:0]                fo_last;
  logic [5:0][SLOT_BITS-1:0] fo_slot;
  logic                      flushing;
  logic [7:0]                flush_cause;
  logic                      flush_request = 1'b0;
  code_t                     field_code [3];

  assign field_code[0] = xb_params.ack.code;
  assign field_code[1] = xb_params.csi1.code;
  assign field_code[2] = xb_params.csi2.code;

  // Polar sources stay idle here
  assign fo_valid[2:0] = '0;
  assign fo_llr[2:0]   = '0;
  assign fo_count[2:0] = '0;
  assign fo_last[2:0]  = '0;
  assign fo_slot[2:0]  = '0;

  for (genvar field = 0; field < 3; field++) begin : g_fold
    uci_small_fold fold (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_enable (1'b0),
      .flush       (flushing),
      .xb_valid    (xb_valid[field + 1]),
      .xb_count    (xb_count[field + 1]),
      .xb_llr      (xb_llr[field + 1]),
      .xb_ph       (xb_ph[field + 1]),
      .xb_sos      (xb_sos),
      .xb_eos      (xb_eos),
      .xb_abort    (xb_abort),
      .xb_slot     (xb_params.slot),
      .xb_code     (field_code[field]),
      .fo_valid    (fo_valid[field + 3]),
      .fo_ready    (fo_ready[field + 3]),
      .fo_llr      (fo_llr[field + 3]),
      .fo_count    (fo_count[field + 3]),
      .fo_last     (fo_last[field + 3]),
      .fo_slot     (fo_slot[field + 3])
    );
  end

  logic                 slot_admit = 1'b0;
  logic                 slot_room;
  logic                 busy;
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

  uci_record_mux record_mux (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slot_admit          (slot_admit),
    .slot_room           (slot_room),
    .busy                (busy),
    .flush_request       (flush_request),
    .flush_request_cause (8'(ABORT_FLUSH)),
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
  // Expected records
  // ==========================================================================
  typedef byte signed llr_queue_t [$];

  logic [127:0] expect_header   [256];
  logic         expect_has_header [256];
  // Associative arrays of queues, because Verilator shares the elements of a
  // fixed array of queues.
  byte signed   expect_data     [int][$];
  byte signed   expect_field    [int][$];
  logic [2:0]   expect_fields   [256];
  logic         expect_abort    [256];
  logic [7:0]   expect_cause    [256];
  logic         slot_open       [256];
  logic         flush_marked    [256];
  logic [7:0]   in_flight_queue [$];

  int           seen_data       [256];
  logic         seen_header     [256];
  logic [2:0]   seen_fields     [256];
  logic         seen_end        [256];
  int           slots_finished = 0;
  int           slots_started  = 0;
  int           slots_aborted_seen = 0;

  function automatic logic signed [7:0] saturate(input longint value);
    if (value > 127)  return 8'sd127;
    if (value < -128) return -8'sd128;
    return 8'(value);
  endfunction

  // Mother-code LLRs of a small field from its stream and placeholders
  function automatic llr_queue_t fold_field(input code_t code, input llr_queue_t stream,
                                            input logic [1:0] placeholders [$]);
    longint     sums [32];
    llr_queue_t result;
    int         kept;
    foreach (sums[i]) sums[i] = 0;
    kept = 0;
    foreach (stream[i]) begin
      case (code)
        CODE_ONE: if (placeholders[i] != 2'(PH_X)) sums[0] += stream[i];
        CODE_TWO: if (placeholders[i] != 2'(PH_X)) begin sums[kept % 3] += stream[i]; kept++; end
        default:  sums[i % 32] += stream[i];
      endcase
    end
    for (int i = 0; i < ((code == CODE_ONE) ? 1 : (code == CODE_TWO) ? 3 : 32); i++)
      result.push_back(saturate(sums[i]));
    return result;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic [47:0] room_history = '1;

  always_ff @(posedge clk) room_history <= {room_history[46:0], ring_room};

  function automatic logic signed [7:0] random_llr(input int style);
    int pick;
    pick = $urandom_range(0, 99);
    if (style == 1) return (pick < 50) ? 8'sd127 : -8'sd128;
    if (style == 2) return 8'sd127;
    return 8'($urandom);
  endfunction

  function automatic code_t random_small_code();
    case ($urandom_range(0, 3))
      0:       return CODE_NONE;
      1:       return CODE_ONE;
      2:       return CODE_TWO;
      default: return CODE_RM;
    endcase
  endfunction

  task automatic idle_cycle();
    pe_valid = 1'b0;
    pe_sos   = 1'b0;
    pe_eos   = 1'b0;
    pe_abort = 1'b0;
    slot_admit = 1'b0;
    @(negedge clk);
  endtask

  typedef struct {
    logic [4:0]           count;
    logic [WORD_BITS-1:0] llr;
    logic [2*LANES-1:0]   dest;
    logic [LANES-1:0]     punct;
    logic [2*LANES-1:0]   punct_dest;
    logic [2*LANES-1:0]   ph;
    logic [2*LANES-1:0]   punct_ph;
    int                   data_after;
  } word_t;

  byte signed    streams [int][$];
  logic [1:0]    placeholders [int][$];
  llr_queue_t    data;
  word_t         plan [$];

  task automatic run_slot(input int index);
    logic [7:0]    slot;
    slot_params_t  params;
    int            words;
    int            abort_at;
    int            style;
    code_t         codes [3];
    int            prefix;

    slot  = 8'(index);
    words = $urandom_range(1, max_words);
    style = $urandom_range(0, 3);
    abort_at = ($urandom_range(0, 99) < abort_pct) ? $urandom_range(0, words) : -1;
    foreach (codes[f]) codes[f] = random_small_code();

    // Words of the slot and the data prefix before an abort
    streams.delete();
    placeholders.delete();
    for (int f = 0; f < 3; f++) begin
      streams[f] = {};
      placeholders[f] = {};
    end
    data.delete();
    plan.delete();
    prefix = 0;
    for (int word = 0; word < words; word++) begin
      word_t w;
      w.count = data_only ? 5'd16 : 5'($urandom_range(1, 16));
      w.llr = '0; w.dest = '0; w.punct = '0; w.punct_dest = '0; w.ph = '0; w.punct_ph = '0;
      for (int lane = 0; lane < int'(w.count); lane++) begin
        int d;
        logic signed [7:0] value;
        value = random_llr(style);
        d = data_only ? 0 : $urandom_range(0, 3);
        w.llr[8*lane +: 8]  = value;
        w.dest[2*lane +: 2] = 2'(d);
        if (d == 0) begin
          data.push_back(value);
        end else begin
          logic [1:0] p;
          p = 2'(PH_NONE);
          if (codes[d-1] == CODE_ONE) p = 2'($urandom_range(0, 2));
          if (codes[d-1] == CODE_TWO) p = ($urandom_range(0, 3) == 0) ? 2'(PH_X) : 2'(PH_NONE);
          w.ph[2*lane +: 2] = p;
          streams[d-1].push_back(value);
          placeholders[d-1].push_back(p);
          if (d == 1 && $urandom_range(0, 3) == 0) begin
            logic to_data;
            to_data = $urandom_range(0, 1) == 1;
            w.punct[lane] = 1'b1;
            w.punct_dest[2*lane +: 2] = to_data ? 2'(DEST_DATA) : 2'(DEST_CSI2);
            if (to_data) data.push_back(8'sd0);
            else begin
              // Drawn from a generator of its own, because another call of the
              // simulator's generator would change the rest of the stimulus of
              // each +seed
              punct_draw = punct_draw * 1103515245 + 12345;
              p = 2'(PH_NONE);
              if (codes[2] == CODE_ONE) p = 2'((punct_draw >> 16) % 3);
              if (codes[2] == CODE_TWO) p = ((punct_draw >> 16) % 4 == 0) ? 2'(PH_X) : 2'(PH_NONE);
              w.punct_ph[2*lane +: 2] = p;
              streams[2].push_back(8'sd0);
              placeholders[2].push_back(p);
            end
          end
        end
      end
      w.data_after = data.size();
      plan.push_back(w);
      if (word + 1 == abort_at) prefix = data.size();
    end
    if (abort_at < 0) prefix = data.size();

    params = '0;
    params.slot       = slot;
    params.entry      = slot[3:0];
    params.data_count = 24'(data.size());
    params.ack.code   = codes[0];
    params.csi1.code  = codes[1];
    params.csi2.code  = codes[2];

    // Expected records
    expect_data[slot] = {};
    for (int i = 0; i < prefix; i++) expect_data[slot].push_back(data[i]);
    expect_has_header[slot] = abort_at != 0;
    expect_header[slot] = '0;
    expect_header[slot][23:0] = params.data_count;
    for (int f = 0; f < 3; f++) begin
      logic [15:0] n;
      n = (codes[f] == CODE_ONE) ? 16'd1 : (codes[f] == CODE_TWO) ? 16'd3 :
          (codes[f] == CODE_RM) ? 16'd32 : 16'd0;
      expect_header[slot][32 + 24*f +: 16] = n;
      expect_header[slot][48 + 24*f +: 8]  = {3'd0, (codes[f] == CODE_NONE) ? 2'd0 : 2'd1, codes[f]};
    end
    expect_abort[slot]  = abort_at >= 0;
    expect_cause[slot]  = (abort_at == 0) ? 8'(ABORT_NODESC) : 8'(ABORT_LINK);
    expect_fields[slot] = '0;
    if (abort_at < 0)
      for (int f = 0; f < 3; f++)
        if (codes[f] != CODE_NONE) begin
          expect_fields[slot][f] = 1'b1;
          expect_field[4*slot + f] = fold_field(codes[f], streams[f], placeholders[f]);
        end
    seen_data[slot]   = 0;
    seen_header[slot] = 1'b0;
    seen_fields[slot] = '0;
    seen_end[slot]    = 1'b0;

    // Wait for a tracker entry, as the subsystem input does
    while (!slot_room) idle_cycle();
    slot_open[slot]    = 1'b1;
    flush_marked[slot] = 1'b0;
    in_flight_queue.push_back(slot);
    slots_started++;

    // Start aborted, as NODESC or BADDESC
    if (abort_at == 0) begin
      pe_valid       = 1'b0;
      pe_sos         = 1'b1;
      pe_eos         = 1'b0;
      pe_abort       = 1'b1;
      pe_abort_cause = 8'(ABORT_NODESC);
      pe_params      = params;
      slot_admit     = 1'b1;
      @(negedge clk);
      idle_cycle();
      return;
    end

    foreach (plan[word]) begin
      logic last;
      logic abort_here;

      // Stalls, and the engine reacting to ring room 40 words late
      while ($urandom_range(0, 99) < stall_pct || !room_history[40]) idle_cycle();

      // The engine ends the open slot at a flush
      if (flushing && word > 0) begin
        expect_abort[slot]  = 1'b1;
        expect_cause[slot]  = 8'(ABORT_FLUSH);
        expect_fields[slot] = '0;
        while (expect_data[slot].size() > plan[word-1].data_after)
          void'(expect_data[slot].pop_back());
        pe_valid       = 1'b0;
        pe_sos         = 1'b0;
        pe_eos         = 1'b0;
        pe_abort       = 1'b1;
        pe_abort_cause = 8'(ABORT_FLUSH);
        @(negedge clk);
        break;
      end

      last       = (word == words - 1);
      abort_here = (abort_at == word + 1);
      pe_valid       = 1'b1;
      pe_count       = plan[word].count;
      pe_llr         = plan[word].llr;
      pe_dest        = plan[word].dest;
      pe_punct       = plan[word].punct;
      pe_punct_dest  = plan[word].punct_dest;
      pe_ph          = plan[word].ph;
      pe_punct_ph    = plan[word].punct_ph;
      pe_sos         = (word == 0);
      pe_eos         = last && !abort_here;
      pe_abort       = abort_here;
      pe_abort_cause = 8'(ABORT_LINK);
      pe_params      = params;
      slot_admit     = (word == 0);
      @(negedge clk);
      slot_admit     = 1'b0;
      if (abort_here) break;
    end
    idle_cycle();
  endtask

  // ==========================================================================
  // Output checker
  // ==========================================================================
  function automatic logic same_llrs(input llr_queue_t left, input llr_queue_t right);
    if (left.size() != right.size()) return 1'b0;
    foreach (left[i]) if (left[i] != right[i]) return 1'b0;
    return 1'b1;
  endfunction

  logic [WORD_BITS-1:0] record_words [$];
  logic [4:0]           record_counts [$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // A slot retires once its last record has entered the output queue, and a
  // slot that completes before an older one retires first. Each done or
  // aborted pulse is therefore given to the oldest slot in flight whose
  // records have ended that way, which must happen before RETIRE_WORDS more
  // words have left the output (the queue depth and the output register).
  localparam int RETIRE_WORDS = 5;

  typedef struct {
    logic aborted;
    int   words_left;
  } retire_t;

  retire_t retire_pending [$];

  function automatic bit slot_ended(input logic [7:0] slot, input logic aborted);
    if (aborted) return seen_end[slot];
    return !seen_end[slot] && seen_header[slot] && seen_fields[slot] == expect_fields[slot] &&
           seen_data[slot] == expect_data[slot].size();
  endfunction

  task automatic track_retire();
    int found;
    if (flushing)
      foreach (in_flight_queue[i]) flush_marked[in_flight_queue[i]] = 1'b1;
    if (slot_done || slot_aborted) begin
      if (in_flight_queue.size() <= retire_pending.size())
        fail("retire pulse with no slot in flight");
      else
        retire_pending.push_back('{aborted: slot_aborted, words_left: RETIRE_WORDS});
    end

    while (retire_pending.size() != 0) begin
      found = -1;
      foreach (in_flight_queue[i])
        if (found < 0 && slot_ended(in_flight_queue[i], retire_pending[0].aborted)) found = i;
      if (found >= 0) begin
        slot_open[in_flight_queue[found]] = 1'b0;
        in_flight_queue.delete(found);
        slots_finished++;
        void'(retire_pending.pop_front());
      end else if (retire_pending[0].words_left <= 0) begin
        fail($sformatf("slot %0d retired as %s with records missing", in_flight_queue[0],
                       retire_pending[0].aborted ? "aborted" : "done"));
        slot_open[in_flight_queue[0]] = 1'b0;
        void'(in_flight_queue.pop_front());
        slots_finished++;
        void'(retire_pending.pop_front());
      end else begin
        break;
      end
    end
    if (out_valid && out_ready)
      foreach (retire_pending[i]) retire_pending[i].words_left--;
  endtask

  task automatic check_record(input logic [2:0] kind, input logic [7:0] slot);
    llr_queue_t llrs;
    int         words;
    words = record_words.size();
    for (int w = 0; w < words; w++) begin
      if (w < words - 1 && record_counts[w] != 5'd16)
        fail($sformatf("slot %0d type %0d: word %0d of %0d has count %0d", slot, kind, w, words, record_counts[w]));
      if (record_counts[w] == 0 || record_counts[w] > 16)
        fail($sformatf("slot %0d: bad count %0d", slot, record_counts[w]));
      for (int lane = 0; lane < record_counts[w]; lane++)
        llrs.push_back(byte'(record_words[w][8*lane +: 8]));
    end
    checks++;

    if (!slot_open[slot] || seen_end[slot]) begin
      fail($sformatf("record type %0d for slot %0d that is not open", kind, slot));
      return;
    end
    if (kind != REC_HEADER && expect_has_header[slot] && !seen_header[slot])
      fail($sformatf("slot %0d: record type %0d before its header", slot, kind));

    case (kind)
      REC_HEADER: begin
        if (!expect_has_header[slot] || seen_header[slot])
          fail($sformatf("slot %0d: unexpected header", slot));
        else if (words != 1 || record_words[0] != expect_header[slot])
          fail($sformatf("slot %0d: header %h, expected %h", slot, record_words[0], expect_header[slot]));
        seen_header[slot] = 1'b1;
      end
      REC_DATA: begin
        int total;
        total = expect_data[slot].size();
        if (llrs.size() != ((total - seen_data[slot] > 1024) ? 1024 : total - seen_data[slot]))
          fail($sformatf("slot %0d: data record of %0d LLRs at %0d of %0d", slot, llrs.size(), seen_data[slot], total));
        foreach (llrs[i])
          if (seen_data[slot] + i < total && llrs[i] != expect_data[slot][seen_data[slot] + i]) begin
            fail($sformatf("slot %0d: data LLR %0d is %0d, expected %0d", slot, seen_data[slot] + i,
                           llrs[i], expect_data[slot][seen_data[slot] + i]));
            break;
          end
        seen_data[slot] += llrs.size();
      end
      REC_ACK, REC_CSI1, REC_CSI2: begin
        int f;
        f = int'(kind) - int'(REC_ACK);
        if (!expect_fields[slot][f] && !(flush_marked[slot] && !expect_abort[slot]) || seen_fields[slot][f])
          fail($sformatf("slot %0d: unexpected field record %0d", slot, f));
        else if (!same_llrs(llrs, expect_field[4*slot + f]))
          fail($sformatf("slot %0d: field %0d has %p, expected %p", slot, f, llrs, expect_field[4*slot + f]));
        seen_fields[slot][f] = 1'b1;
      end
      REC_ABORT: begin
        logic [7:0] cause;
        cause = expect_abort[slot] ? expect_cause[slot] : 8'(ABORT_FLUSH);
        if (!expect_abort[slot] && !flush_marked[slot])
          fail($sformatf("slot %0d: unexpected abort", slot));
        else if (words != 1 || record_counts[0] != 16 || record_words[0] != 128'(cause))
          fail($sformatf("slot %0d: abort word %h, expected cause %0d", slot, record_words[0], cause));
        if (seen_data[slot] != expect_data[slot].size())
          fail($sformatf("slot %0d: abort after %0d of %0d data LLRs", slot, seen_data[slot], expect_data[slot].size()));
        slots_aborted_seen++;
        seen_end[slot] = 1'b1;
      end
      default: fail($sformatf("slot %0d: record type %0d", slot, kind));
    endcase

  endtask

  logic [2:0] record_type;
  logic [7:0] record_slot;
  longint     words_in  = 0;
  longint     words_out = 0;
  longint     first_in  = -1;
  longint     last_out  = 0;
  longint     cycle     = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && pe_valid) begin
      words_in++;
      if (first_in < 0) first_in = cycle;
    end
    if (rst_n && out_valid && out_ready) begin
      words_out++;
      last_out = cycle;
    end
  end

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (record_words.size() != 0 && (out_type != record_type || out_slot != record_slot))
        fail($sformatf("record changed type or slot without last"));
      record_type = out_type;
      record_slot = out_slot;
      record_words.push_back(out_llr);
      record_counts.push_back(out_count);
      if (out_last) begin
        check_record(record_type, record_slot);
        record_words.delete();
        record_counts.delete();
      end
    end
    if (rst_n) track_retire();
    out_ready <= $urandom_range(0, 99) >= ((out_stall < 0) ? stall_pct : out_stall);
  end

  // ==========================================================================
  // Bit errors in the data ring
  // ==========================================================================
  // One bit of a stored word is flipped at most once between two writes of
  // that word, so every error is correctable and the records stay exact.
  // Rows just ahead of the read pointer are picked, so most flips are read.
  int ecc_rate      = 0;
  int ecc_injected  = 0;
  int ecc_seen      = 0;
  int ecc_failures  = 0;
  logic flipped [8][512];

  initial foreach (flipped[bank, row]) flipped[bank][row] = 1'b0;

  always @(posedge clk) begin
    ecc_seen     += int'(ecc_corrected);
    ecc_failures += int'(ecc_failed);
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_flip
    always @(posedge clk)
      if (data_ring.bank_write[bank]) flipped[bank][data_ring.bank_write_row[bank]] = 1'b0;

    always @(negedge clk) begin
      if (rst_n && ecc_rate > 0 && $urandom_range(0, 9999) < ecc_rate) begin
        int row;
        int position;
        row      = (int'(data_ring.read_pointer[11:3]) + $urandom_range(0, 3)) % 512;
        position = $urandom_range(0, 71);
        if (!flipped[bank][row]) begin
          flipped[bank][row] = 1'b1;
          data_ring.g_bank[bank].ram.array[row][position] = ~data_ring.g_bank[bank].ram.array[row][position];
          ecc_injected++;
        end
      end
    end
  end

  // ==========================================================================
  // Record priority
  // ==========================================================================
  // A DATA or ABORT record from the ring must not be chosen while a field
  // record is waiting, and two waiting field records go out ACK, CSI1, CSI2.
  // A record waits when its first word was valid in the cycle before the
  // choice, because the multiplexer chooses from those flags. Slot end
  // tokens are taken apart from the choice and carry no word.
  int         priority_checks = 0;
  logic [5:0] fo_valid_before = '0;

  always @(posedge clk) fo_valid_before <= fo_valid;

  always @(posedge clk) begin
    if (rst_n && record_mux.start && !record_mux.token_start) begin
      priority_checks++;
      if (record_mux.start_source == 3'd6 && |(fo_valid & fo_valid_before))
        fail($sformatf("ring record started with field records waiting (%b)", fo_valid));
      if (record_mux.start_source != 3'd6)
        for (int field = 0; field < 3; field++)
          if (((fo_valid[field] && fo_valid_before[field]) ||
               (fo_valid[field + 3] && fo_valid_before[field + 3])) &&
              field < (int'(record_mux.start_source) % 3))
            fail($sformatf("field %0d record waited behind field %0d", field,
                           int'(record_mux.start_source) % 3));
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  int cycle_limit = 2000000;

  initial begin
    void'($value$plusargs("cycles=%d", cycle_limit));
    repeat (cycle_limit) @(posedge clk);
    fail($sformatf("no end after %0d cycles, %0d of %0d slots retired, flushing %b",
                   cycle_limit, slots_finished, slots_started, flushing));
    $display("0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

  // ==========================================================================
  // Flush requests
  // ==========================================================================
  // A request lasts two cycles, as CTRL.FLUSH does on the divided clock.
  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && !flushing && flush_rate > 0 && $urandom_range(0, 9999) < flush_rate) begin
        flush_request = 1'b1;
        flushes++;
        repeat (2) @(negedge clk);
        flush_request = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("words=%d", max_words));
    void'($value$plusargs("abort=%d", abort_pct));
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("out_stall=%d", out_stall));
    void'($value$plusargs("flush=%d", flush_rate));
    void'($value$plusargs("ecc=%d", ecc_rate));
    void'($value$plusargs("data_only=%d", data_only));
    void'($urandom(seed));
    punct_draw = seed;
    $display("tb_xb_smoke: seed %0d, %0d slots, up to %0d words", seed, slots, max_words);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int index = 0; index < slots; index++) run_slot(index);

    for (int wait_cycles = 0; wait_cycles < 200000 && (slots_finished < slots_started || busy); wait_cycles++)
      @(posedge clk);

    if (slots_finished != slots_started)
      fail($sformatf("%0d of %0d slots finished", slots_finished, slots_started));
    if (busy)
      fail("tracker still busy at the end");
    if (priority_checks == 0)
      fail("no record start was seen by the priority check");
    if (ecc_failures != 0)
      fail($sformatf("%0d uncorrectable words from single flips", ecc_failures));
    if (ecc_rate > 0 && ecc_seen == 0)
      fail("bit flips injected but no corrected word counted");
    if (ecc_rate > 0)
      $display("tb_xb_smoke: %0d bits flipped, %0d words corrected", ecc_injected, ecc_seen);

    $display("tb_xb_smoke: %0d records checked, %0d slots, %0d aborted, %0d flushes", checks,
             slots_finished, slots_aborted_seen, flushes);
    $display("tb_xb_smoke: %0d input words, %0d output words in %0d cycles", words_in, words_out,
             last_out - first_in + 1);
    if (errors == 0) $display("1 passed, 0 failed");
    else             $display("0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

endmodule
