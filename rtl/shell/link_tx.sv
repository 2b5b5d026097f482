// ============================================================================
// link_tx.sv : egress link, record FIFO, framer and decoder credits
// ============================================================================

module link_tx #(
  parameter int LANES      = 11,
  parameter int ADDR_BITS  = 10,
  parameter int WINDOW     = 1636,   // decoder board window W in beats
  parameter int SILENCE    = 450,    // tx_sclk cycles of silence before training (3 us)
  parameter int UP_GUARD   = 3300,   // tx_sclk cycles an UP is ignored after a retrain (22 us)
  parameter int CREDIT_BIT = 8
) (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             tx_eclk,
  input  logic             tx_sclk,
  input  logic             tx_eclk90,
  input  logic             rst_tx_n,

  // Record output of the subsystem
  input  logic             rec_valid,
  output logic             rec_ready,
  input  logic [127:0]     rec_llr,
  input  logic [4:0]       rec_count,
  input  logic             rec_last,
  input  logic [2:0]       rec_type,
  input  logic [7:0]       rec_slot,

  // Pins
  output logic [LANES-1:0] tx_data,
  output logic             tx_clock,
  input  logic             tx_credit,

  // Shell registers
  input  logic             retrain,
  output logic [1:0]       link_state,
  output logic [31:0]      retrains
);

  import link_pkg::*;

  localparam logic [7:0] CONTROL_EGRESS = 8'hC6;

  localparam int PTR_BITS = ADDR_BITS + 1;
  localparam int DEPTH    = 1 << ADDR_BITS;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own XOR reduction, so no bit waits on a chain
  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    for (int i = 0; i < PTR_BITS; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  function automatic logic [4:0] gray5(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] binary5(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // FIFO pointers and the cut-record count live on the core reset, taken
  // into tx_sclk, so a tx reset alone keeps the records not yet framed.
  logic rst_fifo_tx_n;
  logic rst_frame_n;
  logic tx_alive;
  logic tx_alive_core;

  link_reset_sync u_fifo_reset (.clk(tx_sclk), .rst_n(rst_core_n), .rst_sync_n(rst_fifo_tx_n));

  assign rst_frame_n = rst_tx_n & rst_fifo_tx_n;

  always_ff @(posedge tx_sclk or negedge rst_frame_n) begin
    if (!rst_frame_n) tx_alive <= 1'b0;
    else              tx_alive <= 1'b1;
  end

  link_sync u_tx_alive (.clk(clk), .rst_n(rst_core_n), .d(tx_alive), .q(tx_alive_core));

  // ==========================================================================
  // Record FIFO, 1,024 x 144, and record length queue
  // ==========================================================================
  logic [143:0]         memory [DEPTH];
  logic [ADDR_BITS-1:0] read_address;
  logic                 read_enable;
  logic [143:0]         read_data;

  logic [PTR_BITS-1:0]  write_ptr;
  logic [PTR_BITS-1:0]  write_gray;
  logic [PTR_BITS-1:0]  write_gray_tx;
  logic [PTR_BITS-1:0]  read_ptr;
  logic [PTR_BITS-1:0]  read_gray;
  logic [PTR_BITS-1:0]  freed_ptr;
  logic [PTR_BITS-1:0]  freed_gray;
  logic [PTR_BITS-1:0]  freed_gray_core;

  logic [22:0]          length_memory [16];
  logic [4:0]           length_write;
  logic [4:0]           length_read;
  logic [4:0]           length_freed;
  logic [4:0]           length_write_tx;
  logic [4:0]           length_freed_core;
  logic [4:0]           length_write_gray;
  logic [4:0]           length_freed_gray;
  logic [4:0]           length_write_gray_tx;
  logic [4:0]           length_freed_gray_core;

  link_sync #(.WIDTH(PTR_BITS)) u_write_gray (
    .clk(tx_sclk), .rst_n(rst_fifo_tx_n), .d(write_gray), .q(write_gray_tx));
  link_sync #(.WIDTH(PTR_BITS)) u_read_gray (
    .clk(clk), .rst_n(rst_core_n), .d(freed_gray), .q(freed_gray_core));
  link_sync #(.WIDTH(5)) u_length_write (
    .clk(tx_sclk), .rst_n(rst_fifo_tx_n), .d(length_write_gray), .q(length_write_gray_tx));
  link_sync #(.WIDTH(5)) u_length_read (
    .clk(clk), .rst_n(rst_core_n), .d(length_freed_gray), .q(length_freed_gray_core));

  assign length_write_tx   = binary5(length_write_gray_tx);
  assign length_freed_core = binary5(length_freed_gray_core);

  // --------------------------------------------------------------------------
  // Core side: word writes and record lengths
  // --------------------------------------------------------------------------
  logic [PTR_BITS-1:0] used_core;
  logic [4:0]          lengths_core;
  logic [11:0]         record_length;
  logic                write_word;

  assign used_core    = write_ptr - from_gray(freed_gray_core);
  assign lengths_core = length_write - length_freed_core;
  assign rec_ready    = tx_alive_core && (used_core < PTR_BITS'(DEPTH)) &&
                        (lengths_core < 5'd16);
  assign write_word   = rec_valid && rec_ready;

  // Each word carries its byte count also as a thermometer code in the
  // eleven spare bits of the EBR width, so the framer judges a fill of the
  // stage by selecting one bit instead of summing two counts.
  logic [10:0] count_marks;

  always_comb begin
    for (int bytes = 1; bytes <= 11; bytes++) count_marks[bytes-1] = (rec_count >= 5'(bytes));
  end

  always_ff @(posedge clk) begin
    if (write_word)
      memory[write_ptr[ADDR_BITS-1:0]] <= {count_marks, rec_count, rec_llr};
    if (write_word && rec_last)
      length_memory[length_write[3:0]] <= {rec_slot, rec_type, record_length + {7'd0, rec_count}};
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_ptr         <= '0;
      write_gray        <= '0;
      length_write      <= '0;
      length_write_gray <= '0;
      record_length     <= '0;
    end else if (write_word) begin
      write_ptr     <= write_ptr + 1'b1;
      write_gray    <= to_gray(write_ptr + 1'b1);
      record_length <= rec_last ? 12'd0 : record_length + {7'd0, rec_count};
      if (rec_last) begin
        length_write      <= length_write + 5'd1;
        length_write_gray <= gray5(length_write + 5'd1);
      end
    end
  end

  always_ff @(posedge tx_sclk) begin
    if (read_enable) read_data <= memory[read_address];
  end

  // ==========================================================================
  // Credits and link state
  // ==========================================================================
  logic        message_valid;
  logic [1:0]  message_state;
  logic [23:0] message_consumed;
  logic        message_valid_tx;
  logic [25:0] message_tx;
  logic        retrain_tx;

  credit_rx #(.BIT_CYCLES(CREDIT_BIT)) u_credit (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .line             (tx_credit),
    .message_valid    (message_valid),
    .message_state    (message_state),
    .message_consumed (message_consumed)
  );

  link_handshake #(.WIDTH(26)) u_message (
    .src_clk   (clk),
    .src_rst_n (rst_core_n),
    .src_valid (message_valid),
    .src_data  ({message_state, message_consumed}),
    .dst_clk   (tx_sclk),
    .dst_rst_n (rst_frame_n),
    .dst_valid (message_valid_tx),
    .dst_data  (message_tx)
  );

  link_pulse_sync u_retrain (
    .src_clk(clk), .src_rst_n(rst_core_n), .src_pulse(retrain),
    .dst_clk(tx_sclk), .dst_rst_n(rst_frame_n), .dst_pulse(retrain_tx));

  // --------------------------------------------------------------------------
  // Sender state
  // --------------------------------------------------------------------------
  // A far end in UP drops training beats, so a retrain of our own starts
  // with the link silent for longer than the far end's 2 us loss detection.
  logic        link_up_tx;
  logic [8:0]  silence;
  logic [8:0]  silence_next;
  logic        silent;
  logic [11:0] up_guard;
  logic [23:0] sent;
  logic [23:0] consumed;
  logic        cut;
  logic        retrain_event;

  // Messages and retrain requests are decoded into registers a cycle after
  // they arrive, and the cut is a register of its own, formed from the same
  // inputs a cycle ahead, because it clears most of the framer.
  logic        message_up;
  logic        message_down;
  logic [23:0] message_count;
  logic        retrain_held;
  logic        link_up_next;
  logic        cut_next;

  assign link_up_next = cut ? 1'b0 :
                        (message_up && !link_up_tx && !silent && up_guard == 0) ? 1'b1 : link_up_tx;
  assign cut_next     = (link_up_next && message_valid_tx && (message_tx[25:24] != STATE_UP)) ||
                        retrain_tx;

  always_ff @(posedge tx_sclk or negedge rst_frame_n) begin
    if (!rst_frame_n) begin
      message_up    <= 1'b0;
      message_down  <= 1'b0;
      message_count <= '0;
      retrain_held  <= 1'b0;
      cut           <= 1'b0;
    end else begin
      message_up    <= message_valid_tx && (message_tx[25:24] == STATE_UP);
      message_down  <= message_valid_tx && (message_tx[25:24] != STATE_UP);
      message_count <= message_tx[23:0];
      retrain_held  <= retrain_tx;
      cut           <= cut_next;
    end
  end

  assign silence_next = retrain_held ? 9'(SILENCE) : (silence != 0) ? silence - 9'd1 : 9'd0;

  // ==========================================================================
  // Framer
  // ==========================================================================
  // The next beat is built into a register in the cycle after the gearbox
  // takes one. Takes come every two or three cycles, so the beat is always
  // ready and the gearbox never waits on the framing logic.
  logic [3:0]   fill;
  logic         take;
  logic         beat_ready;
  logic         build;
  logic [10:0]  beat_header;
  logic [87:0]  beat_payload;
  logic         toggle;
  logic [7:0]   train_count;
  logic         mid_record;
  logic [11:0]  bytes_left;
  logic [207:0] stage;
  logic [4:0]   stage_count;
  logic         insert;
  logic [4:0]   word_count;
  logic         word_valid;
  logic [143:0] fetched;
  logic         fetch_valid;
  logic [143:0] word;
  logic         read_pending;
  logic [7:0]   words_left;
  logic         words_done;
  logic         mute;
  logic         blank;

  assign take  = (fill < 4'd4);
  assign build = !beat_ready;

  // The word register and stage refill take the build cycle from a kept
  // copy of the beat flag, because the beat register enables alone load
  // the flag with about a hundred inputs.
  logic beat_ready_copy;
  logic build_copy;

  (* keep *)
  always_ff @(posedge tx_sclk or negedge rst_frame_n) begin
    if (!rst_frame_n) beat_ready_copy <= 1'b0;
    else              beat_ready_copy <= build || (beat_ready && !take);
  end

  assign build_copy = !beat_ready_copy;

  typedef enum logic [1:0] {
    SEND_IDLE, SEND_TRAINING, SEND_CONTROL, SEND_PAYLOAD
  } send_t;

  send_t        send;
  logic         control_build;
  logic         control_held;
  logic [3:0]   control_leaving;

  // --------------------------------------------------------------------------
  // Next record's control word
  // --------------------------------------------------------------------------
  logic         record_waiting;
  logic         record_waiting_q;
  logic [22:0]  length_head;
  logic [22:0]  head_q;
  logic [22:0]  head_q2;
  logic [15:0]  crc_half;
  logic [15:0]  crc_type;
  logic         record_waiting_q2;
  logic [87:0]  control_word;
  logic [11:0]  control_length;
  logic [7:0]   control_words;
  logic         control_empty;
  logic         control_ready;

  assign record_waiting = (length_write_tx != length_read);
  assign length_head    = length_memory[length_read[3:0]];

  // Each CRC bit is the parity of a fixed set of inputs, worked out here,
  // because synthesis kept the bit-serial form of crc16_word as a chain of
  // seven LUTs. The first stage takes the length and slot bits, the second
  // carries the first stage over four bytes and adds the type term.
  function automatic logic [319:0] head_crc_masks();
    logic [319:0] masks;
    logic [15:0]  column;
    masks = '0;
    for (int head_bit = 0; head_bit < 20; head_bit++) begin
      column = crc16_word(16'h0000, 32'd1 << (8 + head_bit));
      for (int crc_bit = 0; crc_bit < 16; crc_bit++)
        masks[20*crc_bit + head_bit] = column[crc_bit];
    end
    return masks;
  endfunction

  function automatic logic [255:0] carry_crc_masks();
    logic [255:0] masks;
    logic [15:0]  column;
    masks = '0;
    for (int half_bit = 0; half_bit < 16; half_bit++) begin
      column = crc16_word(16'd1 << half_bit, 32'd0);
      for (int crc_bit = 0; crc_bit < 16; crc_bit++)
        masks[16*crc_bit + half_bit] = column[crc_bit];
    end
    return masks;
  endfunction

  localparam logic [319:0] HEAD_CRC_MASKS  = head_crc_masks();
  localparam logic [255:0] CARRY_CRC_MASKS = carry_crc_masks();
  localparam logic [15:0]  HEAD_CRC_BASE   = crc16_word(16'hFFFF, {24'd0, CONTROL_EGRESS});

  logic [19:0] head_bits;
  logic [15:0] crc_head;
  logic [15:0] crc_carried;

  assign head_bits = {head_q[11:0], head_q[22:15]};

  always_comb begin
    for (int crc_bit = 0; crc_bit < 16; crc_bit++) begin
      crc_head[crc_bit]    = HEAD_CRC_BASE[crc_bit] ^
                             (^(head_bits & HEAD_CRC_MASKS[20*crc_bit +: 20]));
      crc_carried[crc_bit] = crc_type[crc_bit] ^
                             (^(crc_half & CARRY_CRC_MASKS[16*crc_bit +: 16]));
    end
  end

  always_ff @(posedge tx_sclk or negedge rst_frame_n) begin
    if (!rst_frame_n) begin
      head_q            <= '0;
      head_q2           <= '0;
      crc_half          <= '0;
      crc_type          <= '0;
      record_waiting_q  <= 1'b0;
      record_waiting_q2 <= 1'b0;
      control_word     <= '0;
      control_length   <= '0;
      control_words    <= '0;
      control_empty    <= 1'b1;
      control_ready    <= 1'b0;
    end else begin
      // The length queue is read into a register first, and the CRC is
      // taken over two stages of four bytes, so a control word is ready
      // three cycles after its length arrives. It is also held until the
      // record before it has left the pins, because a cut can put back only
      // one record.
      head_q            <= length_head;
      record_waiting_q  <= record_waiting && !control_build;
      head_q2           <= head_q;
      crc_half          <= crc_head;
      crc_type          <= crc16_word(16'h0000, {16'd0, 5'd0, head_q[14:12], 8'd0});
      record_waiting_q2 <= record_waiting_q && !control_build;
      control_word      <= {8'd0, crc_carried,
                            16'd0, 5'd0, head_q2[14:12], 12'd0, head_q2[11:0],
                            head_q2[22:15], CONTROL_EGRESS};
      control_length    <= head_q2[11:0];
      control_words     <= 8'((head_q2[11:0] + 12'd15) >> 4);
      control_empty     <= (8'((head_q2[11:0] + 12'd15) >> 4) == 8'd0);
      control_ready     <= record_waiting_q2 && !control_build && !control_held &&
                           (control_leaving[2:0] == 3'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Beat choice
  // --------------------------------------------------------------------------
  logic         credit_ready;
  logic [23:0]  outstanding;
  logic         beat_counted;
  logic         stage_full;
  logic         stage_tail;
  logic         tail_beat;
  logic [10:0]  header;
  logic [87:0]  payload;
  logic [87:0]  tail_mask;
  logic [3:0]   tail_offset;

  // Record and stage flags are registered. The full flag is taken from the
  // stage count after this cycle's insert or beat, because a flag one insert
  // late sent an idle beat with 11 bytes staged and held the egress to 72%
  // payload beats. Each outcome is compared from registers and only the
  // result is chosen by the beat, so no compare waits on the beat choice.
  // The flag is exact, so it also stands for the count held, and the
  // insert sum, the longest compare, enters the flag last.
  logic send_control;
  logic send_payload;
  logic payload_beat;
  logic full_after_insert;
  logic full_after_beat;
  logic full_kept;
  logic stage_shift;
  logic stage_clear;

  assign payload_beat      = build && send_payload;
  always_comb begin
    full_after_insert = 1'b1;
    for (int staged = 0; staged <= 10; staged++)
      if (stage_count[3:0] == 4'(staged)) full_after_insert = word[143 - staged];
  end

  assign full_after_beat   = !tail_beat && (stage_count >= 5'd22);
  assign full_kept         = !cut && (payload_beat ? full_after_beat : stage_full);

  always_ff @(posedge tx_sclk or negedge rst_frame_n) begin
    if (!rst_frame_n) begin
      tail_beat   <= 1'b0;
      tail_offset <= '0;
      tail_mask   <= '0;
      stage_full  <= 1'b0;
      stage_tail  <= 1'b0;
      stage_shift <= 1'b0;
      stage_clear <= 1'b0;
    end else begin
      tail_beat   <= ({1'b0, bytes_left} <= 13'd11);
      tail_offset <= 4'(bytes_left - 12'd1);
      for (int lane = 0; lane < 11; lane++)
        tail_mask[8*lane +: 8] <= (lane < bytes_left) ? 8'hFF : 8'h00;
      stage_full  <= full_kept || (insert && !cut && full_after_insert);
      stage_tail  <= ({7'd0, stage_count} == bytes_left) && (bytes_left != 0);
      stage_shift <= payload_beat && !tail_beat;
      stage_clear <= (payload_beat && tail_beat) || cut_next;
    end
  end

  // A control word needs the link idle between records and a payload beat
  // needs a record open, so the two choices never overlap. Each choice is
  // a flat term of registers rather than a decode of the send state. The
  // tail mask is all ones unless the beat is a tail.
  assign send_control = link_up_tx && !mid_record && words_done && control_ready;
  assign send_payload = link_up_tx && mid_record && credit_ready && (stage_full || stage_tail);

  always_comb begin
    if (!link_up_tx)        send = SEND_TRAINING;
    else if (send_control)  send = SEND_CONTROL;
    else if (send_payload)  send = SEND_PAYLOAD;
    else                    send = SEND_IDLE;

    header      = '0;
    header[2:1] = !link_up_tx  ? KIND_TRAINING :
                  send_control ? KIND_CONTROL  :
                  send_payload ? KIND_PAYLOAD  : KIND_IDLE;
    if (send_payload && tail_beat) begin
      header[3]   = 1'b1;
      header[7:4] = tail_offset;
    end
    header[0]  = toggle;
    header[10] = ~(^header[9:0]);

    payload = ({88{!link_up_tx}}  & {11{train_count}}) |
              ({88{send_control}} & control_word) |
              ({88{send_payload}} & stage[87:0] & tail_mask);
  end

  // --------------------------------------------------------------------------
  // Stage refill
  // --------------------------------------------------------------------------
  // A word enters the stage only in cycles that build no beat, so the
  // insert never waits on the beat choice. An insert finds at most 10 bytes
  // staged, so its shift takes the low four bits of the count.
  // The count is stored whole, so the stage flags need no increment
  // The stage moves by a beat in the cycle after the beat is built. Beats
  // are at least two cycles apart, so the stage is current at the next
  // beat, and the count that places an insert is already the moved one.
  assign word_count = word[132:128];
  assign insert     = word_valid && mid_record && !build_copy && !stage_full;

  // The placed word is kept as a net of its own, so the insert enable
  // selects it in the last LUT ahead of the stage and does not enter the
  // shifter. The shift is split into a byte step and a word step, each
  // one four-way select, because synthesis otherwise built four levels of
  // two-way selects.
  (* keep *) logic [151:0] word_nudged;
  (* keep *) logic [207:0] word_placed;
  logic      [207:0] stage_base;

  // The shifter takes its offset from a kept copy of the low count bits,
  // because the count itself also feeds the stage flags and the shifter
  // alone loads it with some 190 inputs.
  logic [3:0] insert_offset;

  (* keep *)
  always_ff @(posedge tx_sclk or negedge rst_frame_n) begin
    if (!rst_frame_n)                            insert_offset <= '0;
    else if (cut || (payload_beat && tail_beat)) insert_offset <= '0;
    else if (payload_beat)                       insert_offset <= insert_offset - 4'd11;
    else if (insert)                             insert_offset <= insert_offset + word_count[3:0];
  end

  assign word_nudged = {24'd0, word[127:0]} << (8 * insert_offset[1:0]);
  assign word_placed = {56'd0, word_nudged} << (32 * insert_offset[3:2]);
  assign stage_base  = stage_shift ? stage >> 88 : stage;

  // --------------------------------------------------------------------------
  // Read look-ahead
  // --------------------------------------------------------------------------
  // The read enable is a register, decided a cycle ahead from the state that
  // the cycle leaves, because it drives the read pointer, the word count and
  // the EBR and missed tx_sclk as a decode. The EBR output keeps a read word
  // until the fetch register takes it, and the fetch register keeps it until
  // the word register takes it. A read is issued only when the EBR output
  // will be free. The fetch register has no other load, because the EBR
  // output without its own register arrives about 4.3 ns after the clock.
  // Reads stay two cycles apart, so the decision never waits on a read of
  // its own cycle. The backlog flag compares Gray codes, the write side one
  // cycle old, which only delays a read, and the read side already moved by
  // this cycle's read. Words of a cut record are read and dropped, so the
  // read pointer still moves by one and its Gray code stays valid.
  logic [PTR_BITS-1:0] read_gray_ahead;
  logic                backlog;
  logic                data_held;
  logic                data_ready;
  logic                take_fetch;
  logic                load_word;
  logic                data_held_next;
  logic                words_done_next;
  logic                read_next;

  // A held word stays when the fetch register is full and the word register
  // is full and does not insert. The read decision leaves out the cut, which
  // only delays the read of a dropped word by a cycle, and never waits on
  // the load enables.
  logic word_blocked;

  assign control_build   = build && send_control;
  assign data_ready      = read_pending || data_held;
  assign load_word       = fetch_valid && mid_record && (!word_valid || insert);
  assign take_fetch      = data_ready && mid_record && (!fetch_valid || load_word);
  assign word_blocked    = data_ready && fetch_valid && word_valid && (build_copy || stage_full);
  assign data_held_next  = mid_record && word_blocked && !cut;
  assign words_done_next = control_build ? control_empty : words_done;
  assign read_next       = !read_enable && backlog &&
                           (mid_record ? !words_done && !word_blocked : !words_done_next);
  assign read_address    = read_ptr[ADDR_BITS-1:0];

`ifndef SYNTHESIS
  logic [PTR_BITS-1:0] write_ptr_tx;

  always_ff @(posedge tx_sclk) begin
    if (read_enable && data_ready && !take_fetch && mid_record)
      $error("%m: a read overwrote a word that the fetch register had not taken");
    if (control_build && control_word[79:64] != control_crc(control_word[63:0]))
      $error("%m: control word CRC differs from the serial CRC");
    if (silent != (silence != 0))
      $error("%m: silent flag differs from the silence count");
    if (control_build && (record_unsent || read_enable))
      $error("%m: control beat built with a record unsent or a read in flight");
  end

  // Flag registers against the compares they replace
  always_ff @(posedge tx_sclk or negedge rst_fifo_tx_n) begin
    if (!rst_fifo_tx_n) begin
      write_ptr_tx <= '0;
    end else begin
      write_ptr_tx <= from_gray(write_gray_tx);
      if (backlog != (write_ptr_tx != read_ptr))
        $error("%m: backlog flag differs from the pointer compare");
    end
  end

  always_ff @(posedge tx_sclk or negedge rst_frame_n) begin
    if (rst_frame_n && stage_full != (stage_count >= 5'd11))
      $error("%m: stage full flag differs from the stage count");
    if (rst_frame_n && cut != ((link_up_tx && message_down) || retrain_held))
      $error("%m: cut register differs from its message terms");
    if (rst_frame_n && beat_ready_copy != beat_ready)
      $error("%m: beat flag copy differs from the beat flag");
    if (rst_frame_n && blank != (silent || mute))
      $error("%m: blank flag differs from silence and mute");
    if (rst_frame_n && stage_count <= 5'd10 &&
        full_after_insert != (({1'b0, stage_count} + {1'b0, word_count}) >= 6'd11))
      $error("%m: count marks differ from the word count");
    if (rst_frame_n && insert_offset != stage_count[3:0])
      $error("%m: insert offset differs from the stage count");
  end
`endif

  // --------------------------------------------------------------------------
  // Record not yet begun on the pins
  // --------------------------------------------------------------------------
  // A record counts as begun once the last bit of its control beat has left
  // the pins, three cycles after the gearbox takes the beat, and a cycle more
  // under a tx reset, which clears the output cells at once. Until then the
  // record keeps its length entry and words, and a cut or a tx reset puts the
  // framer back to its first word. After a DOWN message the link runs on, so
  // only an untaken beat is held back. The pointers are set back a cycle
  // after the decision, because the decision would otherwise drive some
  // fifty enables, and no record is framed in that cycle.
  logic                control_taken;
  logic                record_unsent;
  logic                record_undo;
  logic                record_commit;
  logic                restore;
  logic [PTR_BITS-1:0] record_start;

  assign control_taken = control_held && take && beat_ready;
  assign record_unsent = control_held || (control_leaving != 4'd0);
  assign record_undo   = (cut && (control_build ||
                                  (control_held && (retrain_held || !take)) ||
                                  (retrain_held && control_leaving[1:0] != 2'd0))) ||
                         (!tx_alive && record_unsent);
  assign record_commit = control_leaving[3] && !record_undo;

  always_ff @(posedge tx_sclk or negedge rst_fifo_tx_n) begin
    if (!rst_fifo_tx_n) begin
      control_held    <= 1'b0;
      control_leaving <= '0;
      restore         <= 1'b0;
    end else begin
      restore <= record_undo;
      if (record_undo) begin
        control_held    <= 1'b0;
        control_leaving <= '0;
      end else begin
        control_leaving <= {control_leaving[2:0], control_taken};
        if (control_build)      control_held <= 1'b1;
        else if (control_taken) control_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge tx_sclk) begin
    if (control_build) record_start <= read_ptr;
  end

  // Words and length entries go back to the core only once their record has
  // begun, one pointer step per cycle, so the Gray codes stay valid.
  always_ff @(posedge tx_sclk or negedge rst_fifo_tx_n) begin
    if (!rst_fifo_tx_n) begin
      freed_ptr         <= '0;
      freed_gray        <= '0;
      length_freed      <= '0;
      length_freed_gray <= '0;
    end else begin
      if (freed_ptr != read_ptr && !record_unsent && !restore) begin
        freed_ptr  <= freed_ptr + 1'b1;
        freed_gray <= to_gray(freed_ptr + 1'b1);
      end
      if (record_commit) begin
        length_freed      <= length_freed + 5'd1;
        length_freed_gray <= gray5(length_freed + 5'd1);
      end
    end
  end

  always_ff @(posedge tx_sclk or negedge rst_fifo_tx_n) begin
    if (!rst_fifo_tx_n) begin
      backlog          <= 1'b0;
      read_enable      <= 1'b0;
      read_ptr         <= '0;
      read_gray        <= '0;
      read_gray_ahead  <= PTR_BITS'(1);
      words_left       <= '0;
      words_done       <= 1'b1;
      length_read      <= '0;
    end else if (restore) begin
      backlog          <= write_gray_tx != to_gray(record_start);
      read_enable      <= 1'b0;
      read_ptr         <= record_start;
      read_gray        <= to_gray(record_start);
      read_gray_ahead  <= to_gray(record_start + 1'b1);
      words_left       <= '0;
      words_done       <= 1'b1;
      length_read      <= length_freed;
    end else begin
      backlog      <= write_gray_tx != (read_enable ? read_gray_ahead : read_gray);
      read_enable  <= read_next;
      if (read_enable) begin
        read_ptr        <= read_ptr + 1'b1;
        read_gray       <= read_gray_ahead;
        read_gray_ahead <= to_gray(read_ptr + PTR_BITS'(2));
        words_left <= words_left - 8'd1;
        words_done <= (words_left == 8'd1);
      end
      if (control_build) begin
        words_left  <= control_words;
        words_done  <= control_empty;
        length_read <= length_read + 5'd1;
      end
    end
  end

  // Fetch data
  // No reset, so that synthesis can take this register into the block RAM
  // output register. Its value is read only behind fetch_valid.
  always_ff @(posedge tx_sclk) begin
    if (take_fetch) fetched <= read_data;
  end

  always_ff @(posedge tx_sclk or negedge rst_frame_n) begin
    if (!rst_frame_n) begin
      fill          <= '0;
      beat_ready    <= 1'b0;
      beat_header   <= '0;
      beat_payload  <= '0;
      toggle        <= 1'b0;
      train_count   <= '0;
      mid_record    <= 1'b0;
      bytes_left    <= '0;
      stage         <= '0;
      stage_count   <= '0;
      word_valid    <= 1'b0;
      word          <= '0;
      fetch_valid   <= 1'b0;
      read_pending  <= 1'b0;
      data_held     <= 1'b0;
      mute          <= 1'b0;
      blank         <= 1'b1;
      link_up_tx    <= 1'b0;
      silence       <= 9'(SILENCE);
      silent        <= 1'b1;
      up_guard      <= 12'(UP_GUARD);
      sent          <= '0;
      consumed      <= '0;
      credit_ready  <= 1'b0;
      outstanding   <= '0;
      beat_counted  <= 1'b0;
      retrain_event <= 1'b0;
    end else begin
      retrain_event <= 1'b0;
      fill          <= take ? fill + 4'd5 : fill - 4'd4;
      read_pending  <= read_enable;
      // The window difference is registered and the beat of its cycle is
      // added as a choice of compare, so the subtract and the compare are
      // in two cycles. A credit message reaches the compare a cycle later,
      // which only delays a beat, because the consumed count only grows.
      outstanding   <= sent - consumed;
      beat_counted  <= payload_beat;
      credit_ready  <= beat_counted ? (outstanding < 24'(WINDOW - 1)) : (outstanding < 24'(WINDOW));
      if (take) beat_ready <= 1'b0;

      // A beat left untaken at a cut goes out blank. The lanes take one
      // registered flag for silence and mute together, so the character
      // select stays one LUT deep.
      if (cut)       mute <= !(beat_ready && take);
      else if (take) mute <= 1'b0;
      blank <= retrain_held || (silence > 9'd1) ||
               (cut ? !(beat_ready && take) : (mute && !take));

      // Fetch and word registers
      data_held <= data_held_next;
      if (take_fetch) begin
        fetch_valid <= 1'b1;
      end else if (load_word || !mid_record) begin
        fetch_valid <= 1'b0;
      end
      if (load_word) begin
        word       <= fetched;
        word_valid <= 1'b1;
      end else if (insert || !mid_record) begin
        word_valid <= 1'b0;
      end

      // Stage
      if (stage_clear)
        stage <= '0;
      else if (stage_shift || insert)
        stage <= stage_base | (insert ? word_placed : 208'd0);
      if (insert) stage_count <= stage_count + word_count;

      // Beat built
      if (build) begin
        beat_ready   <= 1'b1;
        beat_header  <= header;
        beat_payload <= payload;
        toggle       <= ~toggle;
        case (send)
          SEND_TRAINING: train_count <= train_count + 8'd1;
          SEND_CONTROL: begin
            mid_record <= 1'b1;
            bytes_left <= control_length;
          end
          SEND_PAYLOAD: begin
            sent <= sent + 24'd1;
            if (tail_beat) begin
              mid_record  <= 1'b0;
              bytes_left  <= '0;
              stage_count <= '0;
            end else begin
              bytes_left  <= bytes_left - 12'd11;
              stage_count <= stage_count - 5'd11;
            end
          end
          default: ;
        endcase
      end

      // Far-end state
      // An UP sent before the far end saw our silence can still arrive for
      // two message times after it, so UP is ignored until then.
      silence <= silence_next;
      silent  <= retrain_held || (silence > 9'd1);
      if (up_guard != 0) up_guard <= up_guard - 12'd1;
      if (message_up) begin
        if (!link_up_tx && !silent && up_guard == 0) begin
          link_up_tx <= 1'b1;
          sent       <= '0;
        end
        consumed <= message_count;
      end

      // Cut the record in flight and retrain
      if (cut) begin
        link_up_tx    <= 1'b0;
        if (retrain_held) up_guard <= 12'(UP_GUARD);
        mid_record    <= 1'b0;
        bytes_left    <= '0;
        stage_count   <= '0;
        word_valid    <= 1'b0;
        fetch_valid   <= 1'b0;
        retrain_event <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Lanes and forwarded clock
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    link_tx_lane u_lane (
      .tx_eclk   (tx_eclk),
      .tx_sclk   (tx_sclk),
      .rst_n     (rst_frame_n),
      .fill      (fill),
      .char_data (blank ? 9'd0 : {beat_header[lane], beat_payload[8*lane +: 8]}),
      .pad       (tx_data[lane])
    );
  end

  logic clock_reset;

  (* keep *)
  always_ff @(posedge tx_sclk or negedge rst_frame_n) begin
    if (!rst_frame_n) clock_reset <= 1'b1;
    else              clock_reset <= 1'b0;
  end

  ODDRX2F u_clock (
    .SCLK (tx_sclk),
    .ECLK (tx_eclk90),
    .RST  (clock_reset),
    .D0   (!silent),
    .D1   (1'b0),
    .D2   (!silent),
    .D3   (1'b0),
    .Q    (tx_clock)
  );

  // ==========================================================================
  // Status into core
  // ==========================================================================
  logic       retrain_core;
  logic [1:0] state_tx;

  always_ff @(posedge tx_sclk or negedge rst_frame_n) begin
    if (!rst_frame_n) state_tx <= STATE_DOWN;
    else              state_tx <= link_up_tx ? STATE_UP : STATE_ALIGNING;
  end

  link_sync #(.WIDTH(2)) u_state (.clk(clk), .rst_n(rst_core_n), .d(state_tx), .q(link_state));

  link_pulse_sync u_retrain_count (
    .src_clk(tx_sclk), .src_rst_n(rst_frame_n), .src_pulse(retrain_event),
    .dst_clk(clk), .dst_rst_n(rst_core_n), .dst_pulse(retrain_core));

  // A retrain is a cut of a live link or a tx reset
  logic tx_alive_last;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      retrains      <= '0;
      tx_alive_last <= 1'b0;
    end else begin
      tx_alive_last <= tx_alive_core;
      if (retrain_core || (tx_alive_last && !tx_alive_core)) retrains <= retrains + 32'd1;
    end
  end

endmodule
