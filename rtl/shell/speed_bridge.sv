// ============================================================================
// speed_bridge.sv : ingress FIFO from rx_sclk to core, 2 us release hold
// ============================================================================

module speed_bridge #(
  parameter int ADDR_BITS   = 11,    // 2,048 words in 16 EBRs
  parameter int HOLD_STEP   = 8,     // core cycles between hold samples
  parameter int HOLD_STAGES = 14,    // released 106 to 114 core cycles after the write
  parameter int WINDOW      = 1636   // sender window W in beats
) (
  // rx side
  input  logic         rx_sclk,
  input  logic         rst_rx_n,
  input  logic         beat_valid,
  input  logic [79:0]  beat_llr,
  input  logic         beat_first,
  input  logic [7:0]   beat_slot,
  input  logic         beat_boundary,
  input  logic [3:0]   beat_offset,
  input  logic         beat_slot_end,
  input  logic         open_valid,
  input  logic [7:0]   open_slot,
  output logic         rx_flush,
  output logic         rx_overflow,

  // core side
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         loss,
  input  logic         link_up,
  input  logic         rx_in_reset,
  output logic         flush_busy,
  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_llr,
  output logic [4:0]   in_count,
  output logic         in_sos,
  output logic [7:0]   in_slot,
  output logic         in_eosym,
  output logic         in_abort,
  output logic [23:0]  consumed
);

  localparam int PTR_BITS = ADDR_BITS + 1;
  localparam int DEPTH    = 1 << ADDR_BITS;

  // Word layout: LLRs in 127:0, then count-1, sos, eosym, eos, resume, slot
  localparam int META_COUNT  = 128;
  localparam int META_SOS    = 132;
  localparam int META_EOSYM  = 133;
  localparam int META_EOS    = 134;
  localparam int META_RESUME = 135;
  localparam int META_SLOT   = 136;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own XOR reduction, so no bit waits on a chain
  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    for (int i = 0; i < PTR_BITS; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // ==========================================================================
  // Shared memory, 2,048 x 144
  // ==========================================================================
  // Words never straddle a symbol, so a beat of 10 LLRs can take up to 1.18
  // words (17-LLR symbols). 2,048 words hold the window of 1,636 beats for
  // every symbol of 10 LLRs or more, the shortest the beat header can frame.
  logic [143:0]        memory [DEPTH];
  logic                write_enable;
  logic [ADDR_BITS-1:0] write_address;
  logic [143:0]        write_data;
  logic                read_enable;
  logic [ADDR_BITS-1:0] read_address;
  logic [143:0]        read_data;

  always_ff @(posedge rx_sclk) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable) read_data <= memory[read_address];
  end

  // ==========================================================================
  // rx side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Crossings into rx_sclk
  // --------------------------------------------------------------------------
  logic                flush_request;
  logic                flush_request_rx;
  logic                reset_flush;
  logic                reset_flush_rx;
  logic [PTR_BITS-1:0] cut_ptr;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_rx;
  logic [PTR_BITS-1:0] read_ptr_rx;

  link_sync u_flush_rx (.clk(rx_sclk), .rst_n(rst_rx_n), .d(flush_request), .q(flush_request_rx));
  link_sync u_reset_flush_rx (.clk(rx_sclk), .rst_n(rst_rx_n), .d(reset_flush), .q(reset_flush_rx));
  link_sync #(.WIDTH(PTR_BITS)) u_read_gray (
    .clk(rx_sclk), .rst_n(rst_rx_n), .d(read_gray), .q(read_gray_rx));

  assign rx_flush = flush_request_rx;

  // Gray decode in two stages
  // The decode is registered in two stages, because synthesis shares the XOR
  // reductions of a one-stage decode and maps them as a chain of eight LUTs.
  // The first stage takes parities within groups of four bits and the second
  // adds those of the groups above.
  logic [PTR_BITS-1:0] group_parity;
  logic [PTR_BITS-1:0] group_parity_next;
  logic [PTR_BITS-1:0] read_ptr_next;

  always_comb begin
    for (int i = 0; i < PTR_BITS; i++) begin
      group_parity_next[i] = 1'b0;
      for (int j = i; j < 4 * (i / 4) + 4 && j < PTR_BITS; j++)
        group_parity_next[i] ^= read_gray_rx[j];
      read_ptr_next[i] = group_parity[i];
      for (int group = i / 4 + 1; 4 * group < PTR_BITS; group++)
        read_ptr_next[i] ^= group_parity[4 * group];
    end
  end

  always_ff @(posedge rx_sclk or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      group_parity <= '0;
      read_ptr_rx  <= '0;
    end else begin
      group_parity <= group_parity_next;
      read_ptr_rx  <= read_ptr_next;
    end
  end

  // --------------------------------------------------------------------------
  // First slot opened after a core reset
  // --------------------------------------------------------------------------
  // The core counts lost slots from this number until a slot reaches it. It
  // is cleared only by the flush of a core reset and, like the write
  // pointer, has no reset, so an rx reset before the first slot arrives
  // keeps it.
  logic       first_open_valid;
  logic [7:0] first_open_slot;

  always_ff @(posedge rx_sclk) begin
    if (flush_request_rx && reset_flush_rx) begin
      first_open_valid <= 1'b0;
    end else if (open_valid && !first_open_valid && !flush_request_rx) begin
      first_open_valid <= 1'b1;
      first_open_slot  <= open_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Repack beats into words of one symbol
  // --------------------------------------------------------------------------
  // Two stages: the beat is joined to the pending LLRs, then cut into words.
  // Beats come at most every other cycle, so the pending LLRs are updated
  // before the next beat needs them.
  logic [127:0] pending;
  logic [3:0]   pending_count;
  logic         pending_sos;
  logic [7:0]   slot_rx;
  logic         room;

  logic         join_valid;
  logic [207:0] joined;
  logic [4:0]   joined_count;
  logic         sos_here;
  logic         join_boundary;
  logic         join_slot_end;
  logic [79:0]  remainder;
  logic [3:0]   remainder_count;
  logic         first_valid;
  logic [4:0]   symbol_last;

  always_ff @(posedge rx_sclk or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      join_valid      <= 1'b0;
      joined          <= '0;
      joined_count    <= '0;
      symbol_last     <= '0;
      sos_here        <= 1'b0;
      join_boundary   <= 1'b0;
      join_slot_end   <= 1'b0;
      remainder       <= '0;
      remainder_count <= '0;
      slot_rx         <= '0;
      first_valid     <= 1'b0;
    end else begin
      join_valid <= beat_valid && room && !flush_request_rx;
      if (beat_valid) begin
        joined          <= {80'd0, pending} | ({128'd0, beat_llr} << (8 * pending_count));
        joined_count    <= {1'b0, pending_count} + 5'd10;
        symbol_last     <= {1'b0, pending_count} + {1'b0, beat_offset};
        sos_here        <= (pending_count == 4'd0) ? beat_first : pending_sos;
        join_boundary   <= beat_boundary;
        join_slot_end   <= beat_slot_end;
        remainder       <= beat_llr >> (8 * (beat_offset + 4'd1));
        remainder_count <= 4'd9 - beat_offset;
        first_valid     <= beat_boundary || (pending_count >= 4'd6);
        if (beat_first) slot_rx <= beat_slot;
      end
    end
  end

  // Lane masks come straight from the index of the symbol's last LLR
  logic         two_words;
  logic [3:0]   first_count_m1;
  logic [3:0]   second_count_m1;
  logic [127:0] first_mask;
  logic [127:0] second_mask;
  logic [143:0] word_first;
  logic [143:0] word_second;

  assign two_words       = join_boundary && symbol_last[4];
  assign first_count_m1  = (join_boundary && !symbol_last[4]) ? symbol_last[3:0] : 4'd15;
  assign second_count_m1 = symbol_last[3:0];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      first_mask[8*lane +: 8]  = {8{!join_boundary || symbol_last[4] ||
                                    (symbol_last[3:0] >= 4'(lane))}};
      second_mask[8*lane +: 8] = {8{symbol_last[3:0] >= 4'(lane)}};
    end
  end

  assign word_first  = {slot_rx, 1'b0, join_slot_end && !two_words && join_boundary,
                        join_boundary && !two_words, sos_here, first_count_m1,
                        joined[127:0] & first_mask};
  assign word_second = {slot_rx, 1'b0, join_slot_end, 1'b1, 1'b0, second_count_m1,
                        {48'd0, joined[207:128]} & second_mask};

  // --------------------------------------------------------------------------
  // Write queue and pointer
  // --------------------------------------------------------------------------
  // A beat yields at most two words and beats come at most every other
  // cycle, so two slots drain one word per cycle without a stall.
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_gray;
  logic                flush_ack;
  logic                resume_next;
  logic [143:0]        slot_a;
  logic [143:0]        slot_b;
  logic                slot_a_valid;
  logic                slot_b_valid;
  logic [PTR_BITS-1:0] fill;

  assign write_enable  = slot_a_valid && !flush_request_rx;
  assign write_address = write_ptr[ADDR_BITS-1:0];
  assign write_data    = {slot_a[143:136], slot_a[135] | resume_next, slot_a[134:0]};

  // The write pointer is set only by the flush handshake, never by a reset,
  // so an rx reset keeps the complete slots behind it.
  always_ff @(posedge rx_sclk) begin
    if (flush_request_rx) begin
      write_ptr  <= cut_ptr;
      write_gray <= to_gray(cut_ptr);
    end else if (write_enable) begin
      write_ptr  <= write_ptr + 1'b1;
      write_gray <= to_gray(write_ptr + 1'b1);
    end
  end

  // Room is judged from a registered fill, a cycle later than from the
  // write pointer itself, so it keeps ten words in hand instead of eight.
  always_ff @(posedge rx_sclk or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      fill <= '0;
      room <= 1'b0;
    end else begin
      fill <= write_ptr - read_ptr_rx;
      room <= fill <= PTR_BITS'(DEPTH - 10);
    end
  end

  always_ff @(posedge rx_sclk or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      flush_ack     <= 1'b0;
      resume_next   <= 1'b1;
      pending       <= '0;
      pending_count <= '0;
      pending_sos   <= 1'b0;
      slot_a        <= '0;
      slot_b        <= '0;
      slot_a_valid  <= 1'b0;
      slot_b_valid  <= 1'b0;
      rx_overflow   <= 1'b0;
    end else if (flush_request_rx) begin
      flush_ack     <= 1'b1;
      resume_next   <= 1'b1;
      pending       <= '0;
      pending_count <= '0;
      pending_sos   <= 1'b0;
      slot_a_valid  <= 1'b0;
      slot_b_valid  <= 1'b0;
      rx_overflow   <= 1'b0;
    end else begin
      flush_ack   <= 1'b0;
      rx_overflow <= beat_valid && !room;
      if (write_enable) resume_next <= 1'b0;

      if (join_valid) begin
        slot_a       <= word_first;
        slot_a_valid <= first_valid;
        slot_b       <= word_second;
        slot_b_valid <= two_words;
        if (join_boundary) begin
          pending_sos <= 1'b0;
          if (join_slot_end) begin
            pending       <= '0;
            pending_count <= '0;
          end else begin
            pending       <= {48'd0, remainder};
            pending_count <= remainder_count;
          end
        end else if (joined_count >= 5'd16) begin
          pending       <= {48'd0, joined[207:128]};
          pending_count <= 4'(joined_count - 5'd16);
          pending_sos   <= 1'b0;
        end else begin
          pending       <= joined[127:0];
          pending_count <= joined_count[3:0];
          pending_sos   <= sos_here;
        end
      end else begin
        slot_a       <= slot_b;
        slot_a_valid <= slot_b_valid;
        slot_b_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Crossings into core
  // --------------------------------------------------------------------------
  logic [PTR_BITS-1:0] write_gray_core;
  logic [PTR_BITS-1:0] write_ptr_core;
  logic                flush_ack_core;
  logic                first_open_core;

  link_sync #(.WIDTH(PTR_BITS)) u_write_gray (
    .clk(clk), .rst_n(rst_core_n), .d(write_gray), .q(write_gray_core));
  link_sync u_flush_ack (.clk(clk), .rst_n(rst_core_n), .d(flush_ack), .q(flush_ack_core));
  link_sync u_first_open (.clk(clk), .rst_n(rst_core_n), .d(first_open_valid), .q(first_open_core));

  assign write_ptr_core = from_gray(write_gray_core);

  // --------------------------------------------------------------------------
  // Release hold and flush handshake
  // --------------------------------------------------------------------------
  // A write pointer enters the hold line up to 7 cycles after it arrives
  // and leaves it 13 samples later, so a word becomes readable 104 to 111
  // core cycles after its pointer arrives, at least 106 after its write. At
  // a loss the hold line freezes, so words younger than the hold are never
  // released and the rx side rewinds its write pointer to the last released
  // word.
  typedef enum logic [1:0] {
    RUN, WAIT_ACK, SETTLE, WAIT_RELEASE
  } flush_t;

  // The line is a ring of 16 samples in LUT RAM. A sample leaves it
  // HOLD_STAGES samples after it enters, and until the ring has taken that
  // many since it was last set, the cut pointer stands for every sample.
  flush_t              flush_state;
  logic [PTR_BITS-1:0] hold [16];
  logic [3:0]          hold_write;
  logic [3:0]          hold_read;
  logic [3:0]          hold_count;
  logic                hold_full;
  logic                hold_sample;
  logic [2:0]          hold_timer;
  logic [1:0]          settle_timer;
  logic [PTR_BITS-1:0] released;

  assign hold_sample = (flush_state == RUN) && !loss && (hold_timer == 3'(HOLD_STEP - 1));
  assign released    = hold_full ? hold[hold_read] : cut_ptr;
  assign flush_busy  = (flush_state != RUN);

  always_ff @(posedge clk) begin
    if (hold_sample) hold[hold_write] <= write_ptr_core;
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_write <= 4'(HOLD_STAGES);
      hold_read  <= '0;
      hold_count <= '0;
      hold_full  <= 1'b0;
    end else if (flush_state == SETTLE && settle_timer == 2'd3) begin
      hold_count <= '0;
      hold_full  <= 1'b0;
    end else if (hold_sample) begin
      hold_write <= hold_write + 4'd1;
      hold_read  <= hold_read + 4'd1;
      if (!hold_full) begin
        hold_count <= hold_count + 4'd1;
        hold_full  <= (hold_count == 4'(HOLD_STAGES - 1));
      end
    end
  end

  // The first flush after a core reset also clears the first open slot on
  // the rx side. Its mark drops only back in RUN, after the rx side has let
  // the request go, so it is steady for as long as the request is seen.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)             reset_flush <= 1'b1;
    else if (flush_state == RUN) reset_flush <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      flush_state   <= WAIT_ACK;
      flush_request <= 1'b1;
      cut_ptr       <= '0;
      hold_timer    <= '0;
      settle_timer  <= '0;
    end else begin
      case (flush_state)
        RUN: begin
          hold_timer <= hold_timer + 3'd1;
          if (loss) begin
            flush_state   <= WAIT_ACK;
            flush_request <= 1'b1;
            cut_ptr       <= released;
          end
        end
        WAIT_ACK: begin
          settle_timer <= '0;
          if (flush_ack_core) flush_state <= SETTLE;
        end
        SETTLE: begin
          settle_timer <= settle_timer + 2'd1;
          if (settle_timer == 2'd3) begin
            flush_request <= 1'b0;
            flush_state   <= WAIT_RELEASE;
          end
        end
        default: begin
          hold_timer <= '0;
          if (!flush_ack_core) flush_state <= RUN;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read queue
  // --------------------------------------------------------------------------
  // Up to three read words wait in a ring of four in LUT RAM, because the
  // EBR answers a cycle after the read.
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] accept_ptr;
  logic                read_pending;
  logic [143:0]        queue [4];
  logic [1:0]          queue_head;
  logic [1:0]          queue_tail;
  logic [1:0]          queue_count;
  logic                pop;
  logic                push;
  logic                read_allowed;

  always_ff @(posedge clk) begin
    if (push) queue[queue_tail] <= read_data;
  end

  assign read_allowed = !rx_in_reset;
  assign read_enable  = read_allowed && (read_ptr != released) &&
                        ({1'b0, queue_count} + {2'd0, read_pending} < 3'd3);
  assign read_address = read_ptr[ADDR_BITS-1:0];
  assign push         = read_pending;

  // --------------------------------------------------------------------------
  // Slot state, aborts and the LLR input port
  // --------------------------------------------------------------------------
  logic                slot_open;
  logic [1:0]          announce_step;
  logic                loss_pending;
  logic [PTR_BITS-1:0] loss_ptr;
  logic [143:0]        head;
  logic                head_valid;
  logic                resume_abort;
  logic                cut_reached;

  logic                at_cut;
  logic                cut_passed;

  // The cut is reached either with nothing read beyond it, or at the resume
  // mark of the word read from the cut pointer. The pending loss ends with
  // that read whatever the read queue holds, because the pointer comes back
  // to the same value every 4,096 words and would otherwise cut a later slot.
  assign head         = queue[queue_head];
  assign head_valid   = (queue_count != 0);
  assign resume_abort = head_valid && head[META_RESUME] && slot_open;
  assign at_cut       = loss_pending && (read_ptr == loss_ptr);
  assign cut_reached  = at_cut && (queue_count == 0) && !read_pending;
  assign cut_passed   = at_cut && read_enable;

  // Slots that never reached the core (their words were held at a loss, or
  // their control beat was lost) show as a gap in slot numbers at the next
  // slot start. Each is flagged by a one-LLR start word and an abort in the
  // next cycle, so the subsystem emits its ABORT record. At most 16 slots
  // are flagged per gap, the depth of the descriptor ring. Before any slot
  // reaches the core after a reset, the gap counts from the first slot that
  // the decoder opened. Its number is bundled data under first_open_core and
  // is taken only after the reset's own flush, so a number left from before
  // the reset is never used.
  logic       seen_valid;
  logic [7:0] last_slot;
  logic [7:0] head_slot;
  logic [7:0] gap;
  logic       flag_needed;
  logic [7:0] flag_slot;
  logic       flag_open;

  assign head_slot   = head[META_SLOT +: 8];
  assign gap         = head_slot - last_slot - 8'd1;
  assign flag_needed = head_valid && head[META_SOS] && seen_valid && (gap != 0) &&
                       !slot_open && !flag_open;
  assign flag_slot   = (gap > 8'd16) ? head_slot - 8'd16 : last_slot + 8'd1;

  // The ring has no reset, so the flags of an empty queue are forced low
  always_comb begin
    in_valid = 1'b0;
    in_llr   = head[127:0];
    in_count = {1'b0, head[META_COUNT +: 4]} + 5'd1;
    in_sos   = head_valid && head[META_SOS];
    in_eosym = head_valid && head[META_EOSYM];
    in_slot  = head_slot;
    if (read_allowed && !flag_open && announce_step == 2'd0) begin
      if (flag_needed) begin
        in_valid = 1'b1;
        in_llr   = '0;
        in_count = 5'd1;
        in_sos   = 1'b1;
        in_eosym = 1'b0;
        in_slot  = flag_slot;
      end else begin
        in_valid = head_valid && !resume_abort;
      end
    end
  end

  assign in_abort = read_allowed && ((slot_open && (resume_abort || cut_reached)) || flag_open) &&
                    (announce_step == 2'd0);
  assign pop      = in_valid && in_ready && !flag_needed;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seen_valid <= 1'b0;
      last_slot  <= '0;
      flag_open  <= 1'b0;
    end else begin
      if (in_abort) flag_open <= 1'b0;
      if (in_valid && in_ready && in_sos) begin
        seen_valid <= 1'b1;
        last_slot  <= in_slot;
        if (flag_needed) flag_open <= 1'b1;
      end else if (!seen_valid && first_open_core && !reset_flush) begin
        seen_valid <= 1'b1;
        last_slot  <= first_open_slot - 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_ptr     <= '0;
      read_gray    <= '0;
      accept_ptr   <= '0;
      read_pending <= 1'b0;
      queue_head   <= '0;
      queue_tail   <= '0;
      queue_count  <= '0;
      slot_open    <= 1'b0;
      loss_pending <= 1'b0;
      loss_ptr     <= '0;
    end else begin
      read_pending <= read_enable;
      if (read_enable) begin
        read_ptr  <= read_ptr + 1'b1;
        read_gray <= to_gray(read_ptr + 1'b1);
      end

      if (push) queue_tail <= queue_tail + 2'd1;
      if (pop)  queue_head <= queue_head + 2'd1;
      case ({push, pop})
        2'b10:   queue_count <= queue_count + 2'd1;
        2'b01:   queue_count <= queue_count - 2'd1;
        default: ;
      endcase

      if (pop) begin
        accept_ptr <= accept_ptr + 1'b1;
        if (head[META_EOS])      slot_open <= 1'b0;
        else if (head[META_SOS]) slot_open <= 1'b1;
      end
      if (in_abort) slot_open <= 1'b0;

      if (loss && flush_state == RUN) begin
        loss_pending <= 1'b1;
        loss_ptr     <= released;
      end else if ((cut_reached && read_allowed) || cut_passed) begin
        loss_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Consumed beats
  // --------------------------------------------------------------------------
  // Words held at link-up are announced as 13 beats per 8 words, a little
  // above the 1.6 beats of a full 16-LLR word, and are credited back in the
  // same pattern (two beats for five words of eight, one for the other
  // three), so the announcement and the credits cancel exactly. Later words
  // are credited by the beats of 10 LLRs that they complete. Q is taken
  // after the read of the link-up cycle, with the port held for the two
  // cycles that the sum takes. CONSUMED is sent at least 80 cycles after
  // the state that announces UP, so the delay is never seen.
  // The announcement never exceeds W, because the sender cannot have more
  // than W beats outstanding, and the credits back stop at the announcement.
  logic [PTR_BITS-1:0] held_words;
  logic [PTR_BITS-1:0] held_q;
  logic [12:0]         estimate;
  logic [12:0]         legacy_left;
  logic [1:0]          legacy_credit;
  logic [1:0]          legacy_pay;
  logic [PTR_BITS-1:0] legacy_words;
  logic [2:0]          legacy_phase;
  logic [3:0]          legacy_next;
  logic [3:0]          beat_fill;
  logic [4:0]          fill_sum;
  logic [1:0]          beats_done;
  logic [3:0]          fill_after;

  assign held_words    = write_ptr_core - accept_ptr;
  assign legacy_next   = {1'b0, legacy_phase} + 4'd5;
  assign estimate      = 13'(held_q) + 13'(({2'd0, held_q, 2'd0} + {4'd0, held_q}) >> 3);
  assign legacy_credit = legacy_next[3] ? 2'd2 : 2'd1;
  assign legacy_pay    = (legacy_left < 13'(legacy_credit)) ? legacy_left[1:0] : legacy_credit;
  assign fill_sum    = {1'b0, beat_fill} + in_count;

  always_comb begin
    if (fill_sum >= 5'd20) begin
      beats_done = 2'd2;
      fill_after = 4'(fill_sum - 5'd20);
    end else if (fill_sum >= 5'd10) begin
      beats_done = 2'd1;
      fill_after = 4'(fill_sum - 5'd10);
    end else begin
      beats_done = 2'd0;
      fill_after = fill_sum[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      consumed      <= '0;
      legacy_words  <= '0;
      legacy_phase  <= '0;
      beat_fill     <= '0;
      held_q        <= '0;
      legacy_left   <= '0;
      announce_step <= '0;
    end else if (link_up) begin
      announce_step <= 2'd1;
    end else if (announce_step == 2'd1) begin
      held_q        <= held_words;
      announce_step <= 2'd2;
    end else if (announce_step == 2'd2) begin
      legacy_left   <= (estimate > 13'(WINDOW)) ? 13'(WINDOW) : estimate;
      consumed      <= 24'd0 - ((estimate > 13'(WINDOW)) ? 24'(WINDOW) : 24'(estimate));
      legacy_words  <= held_q;
      legacy_phase  <= '0;
      beat_fill     <= '0;
      announce_step <= '0;
    end else if (pop) begin
      if (legacy_words != 0) begin
        consumed     <= consumed + 24'(legacy_pay);
        legacy_left  <= legacy_left - 13'(legacy_pay);
        legacy_phase <= legacy_next[2:0];
        legacy_words <= legacy_words - 1'b1;
      end else if (head[META_EOS]) begin
        consumed  <= consumed + {22'd0, beats_done} + ((fill_after != 0) ? 24'd1 : 24'd0);
        beat_fill <= '0;
      end else begin
        consumed  <= consumed + {22'd0, beats_done};
        beat_fill <= fill_after;
      end
    end
  end

endmodule
