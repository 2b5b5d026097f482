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
  logic [SLOT_BITS-1:0]             entry_slot [SLOTS];

  logic [INDEX_BITS-1:0]            head;
  logic [INDEX_BITS-1:0]            tail;
  logic [INDEX_BITS-1:0]            ring_index;
  logic [INDEX_BITS:0]              in_flight;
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
  // Oldest entry waiting for each source
  // --------------------------------------------------------------------------
  logic [SOURCES-1:0]                  source_expected;
  logic [SOURCES-1:0][INDEX_BITS-1:0]  source_entry;

  // Entries from head upwards are older than the wrapped ones below head, so
  // the oldest waiting entry is the lowest set bit at or above head, or else
  // the lowest set bit overall.
  function automatic logic [INDEX_BITS:0] lowest_set(input logic [SLOTS-1:0] mask);
    for (int index = 0; index < SLOTS; index++)
      if (mask[index]) return {1'b1, INDEX_BITS'(index)};
    return '0;
  endfunction

  always_comb begin
    logic [SLOTS-1:0] at_or_above_head;
    at_or_above_head = ~((SLOTS'(1) << head) - SLOTS'(1));
    for (int source = 0; source < SOURCES; source++) begin
      logic [SLOTS-1:0]      waiting;
      logic [INDEX_BITS:0]   upper;
      logic [INDEX_BITS:0]   any;
      for (int index = 0; index < SLOTS; index++)
        waiting[index] = entry_valid[index] && entry_pending[index][source];
      upper = lowest_set(waiting & at_or_above_head);
      any   = lowest_set(waiting);
      source_expected[source] = any[INDEX_BITS];
      source_entry[source]    = upper[INDEX_BITS] ? upper[INDEX_BITS-1:0] : any[INDEX_BITS-1:0];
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

  logic [HEADER_BITS+SLOT_BITS-1:0] header_write_data;
  logic [HEADER_BITS+SLOT_BITS-1:0] header_read_data;
  logic [INDEX_BITS:0]              header_write;
  logic [INDEX_BITS:0]              header_read;
  logic                             header_push;
  logic                             header_fetch;
  logic                             header_loaded;
  logic                             header_take;

  // A slot refused at its start carries no word and gets no header.
  assign header_push = xb_sos && !(xb_abort && !xb_word);

  assign header_write_data = {xb_params.slot,
                              code_byte(xb_params.csi2.code, xb_params.csi2.two_blocks), mother_length(xb_params.csi2.code, xb_params.csi2.log2_n),
                              code_byte(xb_params.csi1.code, xb_params.csi1.two_blocks), mother_length(xb_params.csi1.code, xb_params.csi1.log2_n),
                              code_byte(xb_params.ack.code, xb_params.ack.two_blocks),  mother_length(xb_params.ack.code, xb_params.ack.log2_n),
                              8'd0, xb_params.data_count};

  uci_sram_1r1w #(
    .DEPTH (SLOTS),
    .WIDTH (HEADER_BITS + SLOT_BITS)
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
  assign header_fetch = (header_write != header_read) && (!header_loaded || header_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_write  <= '0;
      header_read   <= '0;
      header_loaded <= 1'b0;
    end else begin
      if (header_push)  header_write <= header_write + 1'b1;
      if (header_fetch) header_read  <= header_read + 1'b1;
      if (header_fetch)     header_loaded <= 1'b1;
      else if (header_take) header_loaded <= 1'b0;
    end
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================
  // Between records the order is header, ACK, CSI1, CSI2, then the ring. A
  // field record that no slot expects is a leftover of a flush and is read
  // out and dropped.
  localparam logic [2:0] SOURCE_RING = 3'd6;

  logic                 advance;
  logic                 in_record;
  logic                 dropping;
  logic [2:0]           current;
  logic [2:0]           chosen;
  logic [2:0]           active_source;
  logic                 active_valid;
  logic                 word_move;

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

  assign advance = !out_valid || out_ready;

  always_comb begin
    chosen = SOURCE_RING;
    for (int field = 2; field >= 0; field--) begin
      if (fo_valid[field + 3]) chosen = 3'(field + 3);
      if (fo_valid[field])     chosen = 3'(field);
    end
  end

  // The source of the next record is chosen from the valid flags of the
  // cycle before, because a choice from this cycle's flags chained the
  // output FIFOs of every field unit, the ring and the arbiter into one path
  // across the device (20 ns in the first full-image run). A source that
  // turns valid is seen one cycle later, and a chosen source that lost its
  // valid (a flush) starts nothing.
  logic [2:0] chosen_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) chosen_held <= SOURCE_RING;
    else        chosen_held <= chosen;
  end

  assign active_source = in_record ? current : chosen_held;
  assign active_valid  = (active_source == SOURCE_RING) ? ring_valid : fo_valid[active_source];

  logic drop;

  always_comb begin
    drop              = 1'b0;
    header_take       = 1'b0;
    fo_ready          = '0;
    ring_ready        = 1'b0;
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

    if (!in_record && header_loaded) begin
      if (advance) begin
        header_take = 1'b1;
        load        = 1'b1;
        load_llr    = {24'd0, header_read_data[HEADER_BITS-1:0]};
        load_slot   = header_read_data[HEADER_BITS +: SLOT_BITS];
      end
    end else if (active_valid) begin
      if (active_source == SOURCE_RING) begin
        // Slot end tokens carry no word unless the slot was flushed.
        if (!in_record && ring_kind == KIND_END) begin
          if (!entry_flushed[ring_index] || advance) begin
            ring_ready       = 1'b1;
            ring_token       = 1'b1;
            ring_token_abort = entry_flushed[ring_index];
            load             = entry_flushed[ring_index];
            load_llr         = {120'd0, flush_cause};
            load_type        = REC_ABORT;
            load_slot        = entry_slot[ring_index];
          end
        end else if (advance) begin
          ring_ready       = 1'b1;
          word_move        = 1'b1;
          load             = 1'b1;
          load_llr         = ring_llr;
          load_count       = ring_count;
          load_last        = ring_last;
          load_type        = (ring_kind == KIND_ABORT) ? REC_ABORT : REC_DATA;
          load_slot        = ring_slot;
          ring_token       = ring_kind == KIND_ABORT;
          ring_token_abort = ring_kind == KIND_ABORT;
        end
      end else begin
        drop = in_record ? dropping : !source_expected[active_source];
        if (advance || drop) begin
          fo_ready[active_source] = 1'b1;
          word_move               = 1'b1;
          load                    = !drop;
          load_llr                = fo_llr[active_source];
          load_count              = fo_count[active_source];
          load_last               = fo_last[active_source];
          load_type               = (active_source == 3'd0 || active_source == 3'd3) ? REC_ACK :
                                    (active_source == 3'd1 || active_source == 3'd4) ? REC_CSI1 :
                                                                                     REC_CSI2;
          load_slot               = fo_slot[active_source];
          field_done              = fo_last[active_source] && !drop;
          field_done_source       = active_source;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      dropping  <= 1'b0;
      current   <= '0;
    end else if (word_move) begin
      in_record <= !load_last;
      current   <= active_source;
      if (!in_record)
        dropping <= (active_source != SOURCE_RING) && !source_expected[active_source];
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && load) begin
      out_llr   <= load_llr;
      out_count <= load_count;
      out_last  <= load_last;
      out_type  <= load_type;
      out_slot  <= load_slot;
    end
  end

  // ==========================================================================
  // Tracker updates
  // ==========================================================================
  logic retire;
  logic flush_start;

  assign retire = entry_valid[head] && entry_ring_done[head] && entry_pending[head] == '0;
  assign flush_start = flush_request && !flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_pending   <= '0;
      entry_aborted   <= '0;
      entry_flushed   <= '0;
      entry_ring_done <= '0;
      head            <= '0;
      tail            <= '0;
      ring_index      <= '0;
      in_flight       <= '0;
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
        entry_pending[source_entry[field_done_source]][field_done_source] <= 1'b0;

      // Ring tokens
      if (ring_token) begin
        entry_ring_done[ring_index] <= 1'b1;
        if (ring_token_abort) entry_aborted[ring_index] <= 1'b1;
        ring_index <= ring_index + 1'b1;
      end

      // Aborts seen at the crossbar clear the field records of the open slot
      if (xb_abort && !xb_sos)
        entry_pending[tail - 1'b1] <= '0;

      // Flush marks every slot in flight
      if (flushing || flush_start) begin
        for (int index = 0; index < SLOTS; index++) begin
          entry_pending[index] <= '0;
          if (entry_valid[index]) entry_flushed[index] <= 1'b1;
        end
      end

      // New slot
      if (xb_sos) begin
        entry_valid[tail]     <= 1'b1;
        entry_pending[tail]   <= (xb_abort || flushing || flush_start) ? '0 : new_pending;
        entry_aborted[tail]   <= 1'b0;
        entry_flushed[tail]   <= flushing || flush_start;
        entry_ring_done[tail] <= 1'b0;
        tail                  <= tail + 1'b1;
      end

      // Retire
      slot_done    <= 1'b0;
      slot_aborted <= 1'b0;
      if (retire) begin
        entry_valid[head] <= 1'b0;
        head              <= head + 1'b1;
        slot_done         <= !entry_aborted[head];
        slot_aborted      <= entry_aborted[head];
      end

      in_flight <= in_flight + (INDEX_BITS+1)'(slot_admit) - (INDEX_BITS+1)'(retire);
    end
  end

  always_ff @(posedge clk) begin
    if (xb_sos) entry_slot[tail] <= xb_params.slot;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (xb_sos && entry_valid[tail] && !(retire && head == tail))
      $error("%m: slot tracker overrun, a slot started without admission");
  end
`endif

  assign slot_room = !flushing && !flush_request && in_flight < (INDEX_BITS+1)'(SLOTS);
  assign busy      = in_flight != '0;

  // --------------------------------------------------------------------------
  // Abort events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_event <= 1'b0;
    end else begin
      abort_event <= advance && load && load_type == REC_ABORT;
    end
  end

  always_ff @(posedge clk) begin
    abort_event_slot  <= load_slot;
    abort_event_cause <= load_llr[7:0];
  end

endmodule
