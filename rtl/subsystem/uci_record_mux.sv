// ============================================================================
// uci_record_mux.sv : record output ordering, slot tracking and flush
// ============================================================================

module uci_record_mux
  import uci_pkg::*;
#(
  parameter int SLOTS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Slot admission at the LLR input
  input  logic                       slot_admit,
  output logic                       slot_room,
  output logic                       busy,

  // Flush
  input  logic                       flush_request,
  input  logic [7:0]                 flush_request_cause,
  output logic                       flushing,
  output logic [7:0]                 flush_cause,

  // Crossbar slot events. The header takes only some parameter fields.
  input  logic                       xb_word,
  input  logic                       xb_sos,
  input  logic                       xb_abort,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_params_t               xb_params,
  /* verilator lint_on UNUSEDSIGNAL */

  // Data ring
  input  logic                       ring_valid,
  output logic                       ring_ready,
  input  logic [1:0]                 ring_kind,
  input  logic [WORD_BITS-1:0]       ring_llr,
  input  logic [4:0]                 ring_count,
  input  logic                       ring_last,
  input  logic [SLOT_BITS-1:0]       ring_slot,

  // Field records: polar ACK, CSI1, CSI2, then small ACK, CSI1, CSI2
  input  logic [5:0]                 fo_valid,
  output logic [5:0]                 fo_ready,
  input  logic [5:0][WORD_BITS-1:0]  fo_llr,
  input  logic [5:0][4:0]            fo_count,
  input  logic [5:0]                 fo_last,
  input  logic [5:0][SLOT_BITS-1:0]  fo_slot,

  // Record output
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WORD_BITS-1:0]       out_llr,
  output logic [4:0]                 out_count,
  output logic                       out_last,
  output logic [2:0]                 out_type,
  output logic [SLOT_BITS-1:0]       out_slot,

  // Counter events
  output logic                       slot_done,
  output logic                       slot_aborted,
  output logic                       abort_event,
  output logic [SLOT_BITS-1:0]       abort_event_slot,
  output logic [7:0]                 abort_event_cause
);

  localparam int INDEX_BITS = $clog2(SLOTS);
  localparam int SOURCES    = 6;
  localparam int HEADER_BITS = 13 * 8;

  localparam logic [1:0] KIND_ABORT = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  // ==========================================================================
  // Slot tracker
  // ==========================================================================
  logic [SLOTS-1:0]                 entry_valid;
  logic [SLOTS-1:0][SOURCES-1:0]    entry_pending;
  logic [SLOTS-1:0]                 entry_aborted;
  logic [SLOTS-1:0]                 entry_flushed;
  logic [SLOTS-1:0]                 entry_ring_done;
  logic [SLOTS-1:0]                 entry_no_data;
  logic [SLOTS-1:0]                 entry_header_out;
  logic [SLOTS-1:0]                 entry_closed;
  logic [SLOT_BITS-1:0]             entry_slot [SLOTS];

  logic [INDEX_BITS-1:0]            head;
  logic [INDEX_BITS-1:0]            tail;
  logic [INDEX_BITS-1:0]            ring_index;
  logic [INDEX_BITS:0]              in_flight;
  logic [INDEX_BITS:0]              allocated;
  logic [2:0]                       flush_hold;

  // --------------------------------------------------------------------------
  // Expected records of a new slot
  // --------------------------------------------------------------------------
  function automatic logic is_small(input code_t code);
    return code == CODE_ONE || code == CODE_TWO || code == CODE_RM;
  endfunction

  logic [SOURCES-1:0] new_pending;

  assign new_pending = {is_small(xb_params.csi2.code), is_small(xb_params.csi1.code),
                        is_small(xb_params.ack.code),
                        xb_params.csi2.code == CODE_POLAR, xb_params.csi1.code == CODE_POLAR,
                        xb_params.ack.code == CODE_POLAR};

  // --------------------------------------------------------------------------
  // Oldest entry waiting for a source
  // --------------------------------------------------------------------------
  // Entries from head upwards are older than the wrapped ones below head, so
  // the oldest waiting entry is the lowest set bit at or above head, or else
  // the lowest set bit overall.
  function automatic logic [INDEX_BITS:0] lowest_set(input logic [SLOTS-1:0] mask);
    for (int index = 0; index < SLOTS; index++)
      if (mask[index]) return {1'b1, INDEX_BITS'(index)};
    return '0;
  endfunction

  // --------------------------------------------------------------------------
  // Closing and owed ABORT records
  // --------------------------------------------------------------------------
  // A slot without data has no record in the ring, so it does not wait for
  // its END token, which comes only after every older slot's DATA words. It
  // closes once its header and its last field record are in the queue, and
  // gets no ABORT from its END token.
  // A flushed slot that is past the ring, and got no ABORT from its END
  // token, owes one. The owed ABORT leaves through the header stage, behind
  // every header. A slot closes for the counters and busy as soon as its last
  // record is in the output queue, whatever the older slots do, and its entry
  // is freed from the head once its END token has also been taken.
  logic [SLOTS-1:0] past_ring;
  logic [SLOTS-1:0] abort_owed;
  logic [SLOTS-1:0] complete;

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      past_ring[index]  = entry_ring_done[index] ||
                          (entry_no_data[index] && entry_header_out[index]);
      abort_owed[index] = entry_valid[index] && entry_flushed[index] && past_ring[index] &&
                          !entry_aborted[index] && !entry_closed[index];
      complete[index]   = entry_valid[index] && past_ring[index] &&
                          !entry_closed[index] && !abort_owed[index] &&
                          entry_pending[index] == '0;
    end
  end

  // ==========================================================================
  // Header queue
  // ==========================================================================
  function automatic logic [15:0] mother_length(input code_t code, input logic [3:0] log2_n);
    case (code)
      CODE_ONE:   return 16'd1;
      CODE_TWO:   return 16'd3;
      CODE_RM:    return 16'd32;
      CODE_POLAR: return 16'd1 << log2_n;
      default:    return 16'd0;
    endcase
  endfunction

  function automatic logic [7:0] code_byte(input code_t code, input logic two_blocks);
    logic [1:0] blocks;
    if (code == CODE_NONE)        blocks = 2'd0;
    else if (code == CODE_POLAR)  blocks = two_blocks ? 2'd2 : 2'd1;
    else                          blocks = 2'd1;
    return {3'd0, blocks, code};
  endfunction

  logic [HEADER_BITS+SLOT_BITS+INDEX_BITS-1:0] header_write_data;
  logic [HEADER_BITS+SLOT_BITS+INDEX_BITS-1:0] header_read_data;
  logic [INDEX_BITS:0]              header_write;
  logic [INDEX_BITS:0]              header_read;
  logic                             header_push;
  logic                             header_fetch;
  logic                             abort_fetch;
  logic [INDEX_BITS:0]              abort_lowest;
  logic [INDEX_BITS-1:0]            abort_index;
  logic                             stage_loaded;
  logic                             stage_abort;
  logic                             stage_take;

  // A slot refused at its start carries no word and gets no header.
  assign header_push = xb_sos && !(xb_abort && !xb_word);

  assign header_write_data = {tail, xb_params.slot,
                              code_byte(xb_params.csi2.code, xb_params.csi2.two_blocks), mother_length(xb_params.csi2.code, xb_params.csi2.log2_n),
                              code_byte(xb_params.csi1.code, xb_params.csi1.two_blocks), mother_length(xb_params.csi1.code, xb_params.csi1.log2_n),
                              code_byte(xb_params.ack.code, xb_params.ack.two_blocks),  mother_length(xb_params.ack.code, xb_params.ack.log2_n),
                              8'd0, xb_params.data_count};

  uci_sram_1r1w #(
    .DEPTH (SLOTS),
    .WIDTH (HEADER_BITS + SLOT_BITS + INDEX_BITS)
  ) header_queue (
    .wr_clk  (clk),
    .wr_en   (header_push),
    .wr_addr (header_write[INDEX_BITS-1:0]),
    .wr_data (header_write_data),
    .rd_clk  (clk),
    .rd_en   (header_fetch),
    .rd_addr (header_read[INDEX_BITS-1:0]),
    .rd_data (header_read_data)
  );

  // A header is fetched one cycle after its write at the earliest, so the
  // queue never reads the row that it writes.
  assign header_fetch = (header_write != header_read) && (!stage_loaded || stage_take);

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------
  // The stage holds a header, or an owed ABORT record while no header waits,
  // so the header of its own slot always goes first. Both leave through one
  // flag, which keeps the ABORT out of the output queue control.
  assign abort_lowest = lowest_set(abort_owed);
  assign abort_fetch  = header_write == header_read && !stage_loaded && abort_lowest[INDEX_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_write <= '0;
      header_read  <= '0;
      stage_loaded <= 1'b0;
      stage_abort  <= 1'b0;
      abort_index  <= '0;
    end else begin
      if (header_push)  header_write <= header_write + 1'b1;
      if (header_fetch) header_read  <= header_read + 1'b1;

      if (header_fetch || abort_fetch) stage_loaded <= 1'b1;
      else if (stage_take)             stage_loaded <= 1'b0;

      if (header_fetch || abort_fetch) stage_abort <= abort_fetch;
      if (abort_fetch)                 abort_index <= abort_lowest[INDEX_BITS-1:0];
    end
  end

  // ==========================================================================
  // Source words
  // ==========================================================================
  // Sources 0 to 5 are the field paths in port order and source 6 the ring.
  localparam int         INPUTS      = SOURCES + 1;
  localparam logic [2:0] SOURCE_RING = 3'd6;
  localparam int         GROUPS      = 4;
  localparam int         QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [1:0]           kind;
    logic [4:0]           count;
    logic                 last;
    logic [SLOT_BITS-1:0] slot;
    logic [WORD_BITS-1:0] llr;
  } source_word_t;

  logic [INPUTS-1:0] source_valid;
  source_word_t      source_word [INPUTS];

  assign source_valid = {ring_valid, fo_valid};

  always_comb begin
    for (int source = 0; source < SOURCES; source++)
      source_word[source] = '{kind: 2'd0, count: fo_count[source], last: fo_last[source],
                              slot: fo_slot[source], llr: fo_llr[source]};
    source_word[SOURCE_RING] = '{kind: ring_kind, count: ring_count, last: ring_last,
                                 slot: ring_slot, llr: ring_llr};
  end

  // ==========================================================================
  // Grant
  // ==========================================================================
  // Ready toward every source is a flop, so no source sees multiplexer logic
  // in the cycle that it moves its output. A record starts only while the
  // output queue is empty and no word is on its way, so the choice is made
  // when the output is free, as with a ready from logic, and its first word
  // is at the output three cycles later. Inside a record a word is granted
  // while the queue has room for every word that can still arrive.
  logic [INPUTS-1:0] grant;
  logic [INPUTS-1:0] open;
  logic [INPUTS-1:0] valid_seen;
  logic [INPUTS-1:0] kill;
  logic [INPUTS-1:0] open_next;
  logic              started;
  logic              started_now;
  logic              between;
  logic              start;
  logic              room;
  logic [2:0]        chosen;
  logic              chosen_any;
  logic [2:0]        queue_fill;
  logic              cap_valid;
  logic [2:0]        cap_source;

  assign fo_ready   = grant[SOURCES-1:0];
  assign ring_ready = grant[SOURCE_RING];

  logic [1:0] ring_kind_seen;
  logic       end_seen;
  logic       token_start;
  logic [2:0] start_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_seen     <= '0;
      ring_kind_seen <= '0;
    end else begin
      valid_seen     <= source_valid;
      ring_kind_seen <= ring_kind;
    end
  end

  // Between records the order is header, ACK, CSI1, CSI2, then the ring,
  // each chosen from the valid flags of the cycle before.
  always_comb begin
    chosen     = SOURCE_RING;
    chosen_any = valid_seen[SOURCE_RING];
    for (int field = 2; field >= 0; field--) begin
      if (valid_seen[field + 3]) begin
        chosen     = 3'(field + 3);
        chosen_any = 1'b1;
      end
      if (valid_seen[field]) begin
        chosen     = 3'(field);
        chosen_any = 1'b1;
      end
    end
  end

  // A slot end token of the ring writes nothing unless its slot was flushed,
  // so it is taken as soon as no record is open, without waiting for the
  // output queue to drain, and its slot retires early. The flags seen are a
  // cycle old, so a ring word still in the capture register may be the very
  // token seen, and then no token is started.
  assign end_seen     = valid_seen[SOURCE_RING] && ring_kind_seen == KIND_END;
  assign between      = open == '0 && !cap_valid && queue_fill == '0;
  assign stage_take   = between && stage_loaded;
  assign room         = queue_fill + 3'(cap_valid) + 3'(grant != '0) < 3'(QUEUE_DEPTH);
  assign token_start  = open == '0 && end_seen && room && !stage_take &&
                        !(cap_valid && cap_source == SOURCE_RING);
  assign start        = token_start || (between && !stage_loaded && chosen_any);
  assign start_source = token_start ? SOURCE_RING : chosen;

  // A granted source ends its record with a last word. A source that shows
  // no word in its first granted cycle has lost it to a flush, and the choice
  // is made again.
  assign started_now = started || cap_valid;

  always_comb begin
    for (int source = 0; source < INPUTS; source++)
      kill[source] = grant[source] && (source_valid[source] ? source_word[source].last
                                                            : !started_now);
    open_next = open & ~kill;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant   <= '0;
      open    <= '0;
      started <= 1'b0;
    end else if (start) begin
      grant   <= INPUTS'(1) << start_source;
      open    <= INPUTS'(1) << start_source;
      started <= 1'b0;
    end else begin
      grant   <= room ? open_next : '0;
      open    <= open_next;
      started <= started_now;
    end
  end

  // ==========================================================================
  // Capture
  // ==========================================================================
  // Granted words are caught in four partial registers, two sources each, so
  // a word crosses the device into one level of logic. The partial words are
  // merged behind the flops.
  logic [GROUPS-1:0] part_valid;
  source_word_t      part_word [GROUPS];
  source_word_t      cap_word;

  logic [GROUPS-1:0] part_valid_next;
  source_word_t      part_word_next [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      part_valid_next[group] = 1'b0;
      part_word_next[group]  = '0;
    end
    for (int source = 0; source < INPUTS; source++) begin
      if (grant[source]) begin
        part_valid_next[source / 2] = part_valid_next[source / 2] | source_valid[source];
        part_word_next[source / 2]  = part_word_next[source / 2] | source_word[source];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) part_valid <= '0;
    else        part_valid <= part_valid_next;
  end

  always_ff @(posedge clk) begin
    part_word  <= part_word_next;
    cap_source <= SOURCE_RING;
    for (int source = 0; source < SOURCES; source++)
      if (grant[source]) cap_source <= 3'(source);
  end

  always_comb begin
    cap_valid = |part_valid;
    cap_word  = '0;
    for (int group = 0; group < GROUPS; group++)
      cap_word = cap_word | part_word[group];
  end

  // --------------------------------------------------------------------------
  // Oldest entry waiting for the captured source
  // --------------------------------------------------------------------------
  // Only the captured word reads the tracker, so one search serves all six
  // field sources.
  logic                  cap_expected;
  logic [INDEX_BITS-1:0] cap_entry;

  always_comb begin
    logic [SLOTS-1:0]    at_or_above_head;
    logic [SLOTS-1:0]    waiting;
    logic [INDEX_BITS:0] upper;
    logic [INDEX_BITS:0] any;
    at_or_above_head = ~((SLOTS'(1) << head) - SLOTS'(1));
    waiting = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (cap_source == 3'(source)) begin
        for (int index = 0; index < SLOTS; index++)
          waiting[index] = entry_valid[index] && entry_pending[index][source];
      end
    end
    upper        = lowest_set(waiting & at_or_above_head);
    any          = lowest_set(waiting);
    cap_expected = any[INDEX_BITS];
    cap_entry    = upper[INDEX_BITS] ? upper[INDEX_BITS-1:0] : any[INDEX_BITS-1:0];
  end

  // ==========================================================================
  // Record state
  // ==========================================================================
  // A field record that no slot expects is a leftover of a flush and is
  // caught and dropped.
  logic                 in_record;
  logic                 dropping;
  logic                 word_move;
  logic                 drop;

  logic                 load;
  logic [WORD_BITS-1:0] load_llr;
  logic [4:0]           load_count;
  logic                 load_last;
  logic [2:0]           load_type;
  logic [SLOT_BITS-1:0] load_slot;

  logic                 field_done;
  logic [2:0]           field_done_source;
  logic                 ring_token;
  logic                 ring_token_abort;

  always_comb begin
    drop              = 1'b0;
    word_move         = 1'b0;
    load              = 1'b0;
    load_llr          = '0;
    load_count        = 5'd16;
    load_last         = 1'b1;
    load_type         = REC_HEADER;
    load_slot         = '0;
    field_done        = 1'b0;
    field_done_source = '0;
    ring_token        = 1'b0;
    ring_token_abort  = 1'b0;

    if (stage_take) begin
      load = 1'b1;
      if (stage_abort) begin
        load_llr  = {120'd0, flush_cause};
        load_type = REC_ABORT;
        load_slot = entry_slot[abort_index];
      end else begin
        load_llr  = {24'd0, header_read_data[HEADER_BITS-1:0]};
        load_slot = header_read_data[HEADER_BITS +: SLOT_BITS];
      end
    end else if (cap_valid) begin
      if (cap_source == SOURCE_RING) begin
        // Slot end tokens carry no word unless the slot was flushed and
        // still open. A slot without data takes its ABORT from the stage.
        if (!in_record && cap_word.kind == KIND_END) begin
          ring_token       = 1'b1;
          ring_token_abort = entry_flushed[ring_index] && !entry_closed[ring_index] &&
                             !entry_aborted[ring_index] && !entry_no_data[ring_index];
          load             = ring_token_abort;
          load_llr         = {120'd0, flush_cause};
          load_type        = REC_ABORT;
          load_slot        = entry_slot[ring_index];
        end else begin
          word_move        = 1'b1;
          load             = 1'b1;
          load_llr         = cap_word.llr;
          load_count       = cap_word.count;
          load_last        = cap_word.last;
          load_type        = (cap_word.kind == KIND_ABORT) ? REC_ABORT : REC_DATA;
          load_slot        = cap_word.slot;
          ring_token       = cap_word.kind == KIND_ABORT;
          ring_token_abort = cap_word.kind == KIND_ABORT;
        end
      end else begin
        drop              = in_record ? dropping : !cap_expected;
        word_move         = 1'b1;
        load              = !drop;
        load_llr          = cap_word.llr;
        load_count        = cap_word.count;
        load_last         = cap_word.last;
        load_type         = (cap_source == 3'd0 || cap_source == 3'd3) ? REC_ACK :
                            (cap_source == 3'd1 || cap_source == 3'd4) ? REC_CSI1 :
                                                                         REC_CSI2;
        load_slot         = cap_word.slot;
        field_done        = cap_word.last && !drop;
        field_done_source = cap_source;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      dropping  <= 1'b0;
    end else if (word_move) begin
      in_record <= !load_last;
      if (!in_record)
        dropping <= (cap_source != SOURCE_RING) && !cap_expected;
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================
  // The queue sits in LUT RAM. out_ready moves only its read pointer and
  // fill count, never the enable of a wide register.
  typedef struct packed {
    logic [2:0]           kind;
    logic [4:0]           count;
    logic                 last;
    logic [SLOT_BITS-1:0] slot;
    logic [WORD_BITS-1:0] llr;
  } queue_word_t;

  queue_word_t queue [QUEUE_DEPTH];
  queue_word_t queue_head;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic        queue_pop;
  logic [2:0]  queue_fill_next;

  assign queue_pop       = out_valid && out_ready;
  assign queue_fill_next = queue_fill + 3'(load) - 3'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_fill  <= '0;
      out_valid   <= 1'b0;
    end else begin
      if (load)      queue_write <= queue_write + 2'd1;
      if (queue_pop) queue_read  <= queue_read + 2'd1;
      queue_fill <= queue_fill_next;
      out_valid  <= queue_fill_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      queue[queue_write] <= '{kind: load_type, count: load_count, last: load_last,
                              slot: load_slot, llr: load_llr};
  end

  assign queue_head = queue[queue_read];
  assign out_llr    = queue_head.llr;
  assign out_count  = queue_head.count;
  assign out_last   = queue_head.last;
  assign out_type   = queue_head.kind;
  assign out_slot   = queue_head.slot;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (load && queue_fill == 3'(QUEUE_DEPTH) && !queue_pop)
      $error("%m: output queue overflow");
  end

  // Skid check. A word shown while ready is low must still be shown, and
  // unchanged, in the next cycle. During a flush a field path drops a record
  // that has not started, so the check rests while flushing is high.
  logic [INPUTS-1:0] held;
  source_word_t      held_word [INPUTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held <= '0;
    else        held <= source_valid & ~grant;
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < INPUTS; source++) begin
      if (held[source] && !flushing &&
          !(source_valid[source] && source_word[source] == held_word[source]))
        $error("%m: source %0d lost or changed a word that was not taken", source);
      held_word[source] <= source_word[source];
    end
  end
`endif

  // ==========================================================================
  // Tracker updates
  // ==========================================================================
  logic free;
  logic flush_start;
  logic end_taken;

  assign free        = entry_valid[head] && entry_closed[head] && entry_ring_done[head];
  assign flush_start = flush_request && !flushing;
  assign end_taken   = ring_token && !ring_token_abort;

  logic [SLOTS-1:0] ending;

  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      logic [SOURCES-1:0] left;
      left = entry_pending[index];
      if (field_done && cap_entry == INDEX_BITS'(index))
        left[field_done_source] = 1'b0;
      ending[index] = left == '0 &&
                      (end_taken && ring_index == INDEX_BITS'(index) ||
                       entry_no_data[index] && field_done && cap_entry == INDEX_BITS'(index));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_pending   <= '0;
      entry_aborted   <= '0;
      entry_flushed   <= '0;
      entry_ring_done <= '0;
      entry_no_data   <= '0;
      entry_header_out <= '0;
      entry_closed    <= '0;
      head            <= '0;
      tail            <= '0;
      ring_index      <= '0;
      in_flight       <= '0;
      allocated       <= '0;
      flushing        <= 1'b0;
      flush_cause     <= '0;
      flush_hold      <= '0;
      slot_done       <= 1'b0;
      slot_aborted    <= 1'b0;
    end else begin
      // Flush window
      if (flush_start) begin
        flushing    <= 1'b1;
        flush_cause <= flush_request_cause;
        flush_hold  <= 3'd7;
      end else if (flushing) begin
        if (flush_hold != '0)
          flush_hold <= flush_hold - 3'd1;
        else if (!flush_request && in_flight == '0)
          flushing <= 1'b0;
      end

      // Field record completions
      if (field_done)
        entry_pending[cap_entry][field_done_source] <= 1'b0;

      // Ring tokens
      if (ring_token) begin
        entry_ring_done[ring_index] <= 1'b1;
        if (ring_token_abort) entry_aborted[ring_index] <= 1'b1;
        ring_index <= ring_index + 1'b1;
      end

      // Owed ABORT records and headers sent
      if (stage_take && stage_abort) entry_aborted[abort_index] <= 1'b1;
      if (stage_take && !stage_abort)
        entry_header_out[header_read_data[HEADER_BITS + SLOT_BITS +: INDEX_BITS]] <= 1'b1;

      // Aborts seen at the crossbar clear the field records of the open slot,
      // whose ABORT word then comes through the ring
      if (xb_abort && !xb_sos) begin
        entry_pending[tail - 1'b1] <= '0;
        entry_no_data[tail - 1'b1] <= 1'b0;
      end

      // Flush marks every slot in flight. A slot whose last record enters the
      // queue in the first cycle (its END token with no field record left, or
      // its last field record with no data) has ended, so it is skipped and
      // closes as done.
      if (flushing || flush_start) begin
        for (int index = 0; index < SLOTS; index++) begin
          entry_pending[index] <= '0;
          if (entry_valid[index] && !entry_closed[index] && !ending[index])
            entry_flushed[index] <= 1'b1;
        end
      end

      // Close and free
      entry_closed <= entry_closed | complete;
      slot_done    <= (complete & ~entry_aborted) != '0;
      slot_aborted <= (complete & entry_aborted) != '0;

      if (free) begin
        entry_valid[head] <= 1'b0;
        head              <= head + 1'b1;
      end

      // New slot
      if (xb_sos) begin
        entry_valid[tail]     <= 1'b1;
        entry_pending[tail]   <= (xb_abort || flushing || flush_start) ? '0 : new_pending;
        entry_aborted[tail]   <= 1'b0;
        entry_flushed[tail]   <= flushing || flush_start;
        entry_ring_done[tail] <= 1'b0;
        entry_no_data[tail]   <= xb_params.data_count == '0 && !xb_abort;
        entry_header_out[tail] <= 1'b0;
        entry_closed[tail]    <= 1'b0;
        tail                  <= tail + 1'b1;
      end

      in_flight <= in_flight + (INDEX_BITS+1)'(slot_admit)
                             - (INDEX_BITS+1)'(slot_done || slot_aborted);
      allocated <= allocated + (INDEX_BITS+1)'(slot_admit) - (INDEX_BITS+1)'(free);
    end
  end

  always_ff @(posedge clk) begin
    if (xb_sos) entry_slot[tail] <= xb_params.slot;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (xb_sos && entry_valid[tail] && !(free && head == tail))
      $error("%m: slot tracker overrun, a slot started without admission");
    if (!$onehot0(complete))
      $error("%m: two slots closed in one cycle");
  end
`endif

  assign slot_room = !flushing && !flush_request && allocated < (INDEX_BITS+1)'(SLOTS);
  assign busy      = in_flight != '0;

  // --------------------------------------------------------------------------
  // Abort events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_event <= 1'b0;
    end else begin
      abort_event <= load && load_type == REC_ABORT;
    end
  end

  always_ff @(posedge clk) begin
    abort_event_slot  <= load_slot;
    abort_event_cause <= load_llr[7:0];
  end

endmodule
