// ============================================================================
// uci_data_ring.sv : ECC-protected data ring toward the egress
// ============================================================================

module uci_data_ring
  import uci_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Crossbar data stream
  input  logic                 xb_valid,
  input  logic [4:0]           xb_count,
  input  logic [WORD_BITS-1:0] xb_llr,
  input  logic                 xb_sos,
  input  logic                 xb_eos,
  input  logic                 xb_abort,
  input  logic [7:0]           xb_abort_cause,
  input  logic [SLOT_BITS-1:0] xb_slot,
  output logic                 ring_room,

  // Ring output, kind 0 DATA word, 1 ABORT word, 2 slot end (no word)
  output logic                 ring_valid,
  input  logic                 ring_ready,
  output logic [1:0]           ring_kind,
  output logic [WORD_BITS-1:0] ring_llr,
  output logic [4:0]           ring_count,
  output logic                 ring_last,
  output logic [SLOT_BITS-1:0] ring_slot,

  // ECC events, 0 to 2 per cycle
  output logic [1:0]           ecc_corrected,
  output logic [1:0]           ecc_failed
);

  localparam int BANKS        = 8;
  localparam int ROWS         = 512;
  localparam int WORDS        = BANKS * ROWS;
  localparam int PTR_BITS     = $clog2(WORDS);
  localparam int LEN_BITS     = 24;
  localparam int MARKERS      = 16;
  localparam int FIFO_DEPTH   = 4;

  // 48 engine words of up to 16 LLRs, each possibly ending a slot with a
  // padded word, plus the words held before allocation in this unit.
  localparam int ROOM_WORDS   = 48 * 3 + 8;

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_ABORT = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                 in_valid;
  logic [4:0]           in_count;
  logic [WORD_BITS-1:0] in_llr;
  logic                 in_sos;
  logic                 in_end;
  logic                 in_abort;
  logic [7:0]           in_cause;
  logic [SLOT_BITS-1:0] in_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_count <= '0;
      in_sos   <= 1'b0;
      in_end   <= 1'b0;
      in_abort <= 1'b0;
    end else begin
      in_valid <= xb_valid;
      in_count <= xb_valid ? xb_count : 5'd0;
      in_sos   <= xb_valid && xb_sos;
      in_end   <= xb_valid && (xb_eos || xb_abort);
      in_abort <= xb_valid && xb_abort;
    end
  end

  always_ff @(posedge clk) begin
    in_llr <= xb_llr;
    if (xb_abort) in_cause <= xb_abort_cause;
    if (xb_sos)   in_slot  <= xb_slot;
  end

  // --------------------------------------------------------------------------
  // Row assembler
  // --------------------------------------------------------------------------
  // The partial word and the new LLRs form a window of up to 23 LLRs, which
  // gives up to two full words. A slot end also writes the rest as a padded
  // word, so every slot starts on a word boundary. Lanes past the last LLR
  // are left as the shift made them, because the read side clears every
  // lane beyond its count.
  logic [7*LLR_BITS-1:0]  partial;
  logic [2:0]             partial_count;
  logic [LEN_BITS-1:0]    slot_length;
  logic [24*LLR_BITS-1:0] window;
  logic [4:0]             window_count;
  logic [1:0]             word_count;

  always_comb begin
    window = {64'd0, in_llr} << (LLR_BITS * partial_count);
    for (int lane = 0; lane < 7; lane++)
      if (3'(lane) < partial_count) window[8*lane +: 8] = partial[8*lane +: 8];
    window_count = 5'(partial_count) + in_count;
    if (in_end) word_count = 2'((window_count + 5'd7) >> 3);
    else        word_count = 2'(window_count >> 3);
  end

  logic                   assembled_valid;
  logic [1:0]             assembled_words;
  logic [3*64-1:0]        assembled_data;
  logic [PTR_BITS-1:0]    assembled_pointer;
  logic                   assembled_sos;
  logic                   assembled_end;
  logic                   assembled_abort;
  logic [7:0]             assembled_cause;
  logic [LEN_BITS-1:0]    assembled_length;
  logic [SLOT_BITS-1:0]   assembled_slot;
  logic [PTR_BITS:0]      allocate_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_count    <= '0;
      slot_length      <= '0;
      allocate_pointer <= '0;
      assembled_valid  <= 1'b0;
      assembled_words  <= '0;
      assembled_sos    <= 1'b0;
      assembled_end    <= 1'b0;
      assembled_abort  <= 1'b0;
    end else begin
      assembled_valid <= in_valid;
      assembled_words <= in_valid ? word_count : 2'd0;
      assembled_sos   <= in_sos;
      assembled_end   <= in_end;
      assembled_abort <= in_abort;
      if (in_valid) begin
        allocate_pointer <= allocate_pointer + (PTR_BITS+1)'(word_count);
        partial_count    <= in_end ? 3'd0 : window_count[2:0];
        slot_length      <= in_end ? '0 : (in_sos ? LEN_BITS'(in_count) : slot_length + LEN_BITS'(in_count));
      end
    end
  end

  always_ff @(posedge clk) begin
    assembled_data    <= window[3*64-1:0];
    assembled_pointer <= allocate_pointer[PTR_BITS-1:0];
    assembled_cause   <= in_cause;
    assembled_slot    <= in_slot;
    assembled_length  <= (in_sos ? '0 : slot_length) + LEN_BITS'(in_count);
    if (in_valid)
      case (window_count[4:3])
        2'd0:    partial <= window[55:0];
        2'd1:    partial <= window[119:64];
        default: partial <= window[183:128];
      endcase
  end

  // --------------------------------------------------------------------------
  // Encoders and bank steering
  // --------------------------------------------------------------------------
  // Words 0 to 2 land in consecutive banks, so an even bank takes the first
  // even-addressed word or word 2, and an odd bank the first odd-addressed
  // word or word 2. The parity choice is registered once for all banks, and
  // each bank then picks between its parity word and word 2.
  logic [2:0][7:0]        check;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0][8:0]  bank_write_row;
  logic [BANKS-1:0][71:0] bank_write_data;
  logic [BANKS-1:0]       bank_third;
  logic [71:0]            word_even;
  logic [71:0]            word_odd;
  logic [71:0]            word_third;

  for (genvar word = 0; word < 3; word++) begin : g_encode
    uci_secded_encode encoder (
      .data  (assembled_data[64*word +: 64]),
      .check (check[word])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [2:0] offset;
        offset = 3'(bank) - assembled_pointer[2:0];
        bank_write[bank] <= assembled_valid && (2'(offset) < assembled_words) && offset < 3'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_even  <= assembled_pointer[0] ? {check[1], assembled_data[127:64]}
                                       : {check[0], assembled_data[63:0]};
    word_odd   <= assembled_pointer[0] ? {check[0], assembled_data[63:0]}
                                       : {check[1], assembled_data[127:64]};
    word_third <= {check[2], assembled_data[191:128]};
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [1:0] offset;
      offset = 2'(bank) - assembled_pointer[1:0];
      bank_write_row[bank] <= assembled_pointer[PTR_BITS-1:3] + 9'(3'(bank) < assembled_pointer[2:0]);
      bank_third[bank]     <= offset == 2'd2;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      bank_write_data[bank] = bank_third[bank] ? word_third : (bank % 2 == 0) ? word_even : word_odd;
  end

  // --------------------------------------------------------------------------
  // Commit
  // --------------------------------------------------------------------------
  // Words become visible to the read side at the edge that writes them.
  logic [1:0]           steer_words;
  logic                 steer_sos;
  logic                 steer_end;
  logic                 steer_abort;
  logic [7:0]           steer_cause;
  logic [LEN_BITS-1:0]  steer_length;
  logic [SLOT_BITS-1:0] steer_slot;
  logic [PTR_BITS:0]    commit_pointer;
  logic [LEN_BITS-1:0]  slot_committed;
  logic [SLOT_BITS-1:0] write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_words <= '0;
      steer_sos   <= 1'b0;
      steer_end   <= 1'b0;
      steer_abort <= 1'b0;
    end else begin
      steer_words <= assembled_words;
      steer_sos   <= assembled_sos;
      steer_end   <= assembled_end;
      steer_abort <= assembled_abort;
    end
  end

  always_ff @(posedge clk) begin
    steer_cause  <= assembled_cause;
    steer_length <= assembled_length;
    steer_slot   <= assembled_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pointer <= '0;
      slot_committed <= '0;
      write_slot     <= '0;
    end else begin
      commit_pointer <= commit_pointer + (PTR_BITS+1)'(steer_words);
      if (steer_end)
        slot_committed <= '0;
      else if (steer_sos)
        slot_committed <= LEN_BITS'(steer_words) << 3;
      else
        slot_committed <= slot_committed + (LEN_BITS'(steer_words) << 3);
      if (steer_sos) write_slot <= steer_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Slot markers
  // --------------------------------------------------------------------------
  logic                 marker_abort  [MARKERS];
  logic [7:0]           marker_cause  [MARKERS];
  logic [LEN_BITS-1:0]  marker_length [MARKERS];
  logic [SLOT_BITS-1:0] marker_slot   [MARKERS];
  logic [4:0]           marker_write;
  logic [4:0]           marker_read;
  logic                 marker_pop;
  logic                 marker_present;

  assign marker_present = marker_write != marker_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_write <= '0;
      marker_read  <= '0;
    end else begin
      if (steer_end)  marker_write <= marker_write + 5'd1;
      if (marker_pop) marker_read  <= marker_read + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (steer_end) begin
      marker_abort[marker_write[3:0]]  <= steer_abort;
      marker_cause[marker_write[3:0]]  <= steer_cause;
      marker_length[marker_write[3:0]] <= steer_length;
      marker_slot[marker_write[3:0]]   <= steer_sos ? steer_slot : write_slot;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0][8:0]  bank_read_row;
  logic [BANKS-1:0][71:0] bank_read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    uci_sram_1r1w #(
      .DEPTH (ROWS),
      .WIDTH (72)
    ) ram (
      .wr_clk  (clk),
      .wr_en   (bank_write[bank]),
      .wr_addr (bank_write_row[bank]),
      .wr_data (bank_write_data[bank]),
      .rd_clk  (clk),
      .rd_en   (bank_read[bank]),
      .rd_addr (bank_read_row[bank]),
      .rd_data (bank_read_data[bank])
    );
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Record sequencer
  // --------------------------------------------------------------------------
  // A DATA record starts only when its whole length is in the ring, so an
  // abort can never leave a record without its last word.
  logic [PTR_BITS:0]    read_pointer;
  logic [LEN_BITS-1:0]  head_read;
  logic                 in_record;
  logic [10:0]          record_left;
  logic [2:0]           fifo_count;
  logic [1:0]           inflight;
  logic                 space;

  logic [3:0]           head_index;
  logic [LEN_BITS-1:0]  head_length;
  logic [LEN_BITS-1:0]  remaining;
  logic [10:0]          start_length;
  logic                 can_start;
  logic [10:0]          current_left;
  logic [4:0]           issue_count;
  logic                 issue_data;
  logic                 issue_token;
  logic                 issue_last;
  logic [SLOT_BITS-1:0] head_slot;

  assign head_index  = marker_read[3:0];
  assign head_length = marker_present ? marker_length[head_index] : slot_committed;
  assign head_slot   = marker_present ? marker_slot[head_index] : write_slot;
  assign remaining   = head_length - head_read;
  assign space       = (3'(inflight) + fifo_count) < 3'(FIFO_DEPTH);

  always_comb begin
    start_length = (remaining >= LEN_BITS'(DATA_SEGMENT)) ? 11'(DATA_SEGMENT) : remaining[10:0];
    can_start    = marker_present ? (remaining != '0) : (remaining >= LEN_BITS'(DATA_SEGMENT));
    current_left = in_record ? record_left : start_length;
    issue_count  = (current_left >= 11'd16) ? 5'd16 : current_left[4:0];
    issue_last   = current_left <= 11'd16;
    issue_data   = space && (in_record || can_start);
    issue_token  = space && !in_record && marker_present && remaining == '0;
  end

  assign marker_pop = issue_token;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      head_read    <= '0;
      in_record    <= 1'b0;
      record_left  <= '0;
    end else begin
      if (issue_data) begin
        read_pointer <= read_pointer + ((issue_count > 5'd8) ? (PTR_BITS+1)'(2) : (PTR_BITS+1)'(1));
        head_read    <= head_read + LEN_BITS'(issue_count);
        in_record    <= !issue_last;
        record_left  <= current_left - 11'(issue_count);
      end else if (issue_token) begin
        head_read <= '0;
      end
    end
  end

  always_comb begin
    bank_read     = '0;
    bank_read_row = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (3'(bank) == read_pointer[2:0]) begin
        bank_read[bank]     = issue_data;
        bank_read_row[bank] = read_pointer[PTR_BITS-1:3];
      end
      if (3'(bank) == read_pointer[2:0] + 3'd1) begin
        bank_read[bank]     = issue_data && issue_count > 5'd8;
        bank_read_row[bank] = read_pointer[PTR_BITS-1:3] + 9'(read_pointer[2:0] == 3'd7);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  logic                 fetch_valid;
  logic [1:0]           fetch_kind;
  logic [4:0]           fetch_count;
  logic                 fetch_last;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic [7:0]           fetch_cause;
  logic [2:0]           fetch_bank;

  logic                 select_valid;
  logic [1:0]           select_kind;
  logic [4:0]           select_count;
  logic                 select_last;
  logic [SLOT_BITS-1:0] select_slot;
  logic [7:0]           select_cause;
  logic [1:0][71:0]     select_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      fetch_valid  <= issue_data || issue_token;
      select_valid <= fetch_valid;
    end
  end

  // The two words of a fetch are consecutive, so one comes from an even bank
  // and one from an odd bank.
  logic [71:0] even_word;
  logic [71:0] odd_word;

  always_comb begin
    logic [1:0] even_pair;
    even_pair = fetch_bank[2:1] + 2'(fetch_bank[0]);
    even_word = bank_read_data[{even_pair, 1'b0}];
    odd_word  = bank_read_data[{fetch_bank[2:1], 1'b1}];
  end

  always_ff @(posedge clk) begin
    fetch_kind  <= issue_data ? KIND_DATA : (marker_abort[head_index] ? KIND_ABORT : KIND_END);
    fetch_count <= issue_data ? issue_count : 5'd16;
    fetch_last  <= issue_data ? issue_last : 1'b1;
    fetch_slot  <= head_slot;
    fetch_cause <= marker_cause[head_index];
    fetch_bank  <= read_pointer[2:0];

    select_kind    <= fetch_kind;
    select_count   <= fetch_count;
    select_last    <= fetch_last;
    select_slot    <= fetch_slot;
    select_cause   <= fetch_cause;
    select_word[0] <= fetch_bank[0] ? odd_word : even_word;
    select_word[1] <= fetch_bank[0] ? even_word : odd_word;
  end

  // --------------------------------------------------------------------------
  // Decoders
  // --------------------------------------------------------------------------
  logic [1:0][63:0] decoded;
  logic [1:0]       corrected;
  logic [1:0]       failed;

  for (genvar word = 0; word < 2; word++) begin : g_decode
    uci_secded_decode decoder (
      .data      (select_word[word][63:0]),
      .check     (select_word[word][71:64]),
      .data_out  (decoded[word]),
      .corrected (corrected[word]),
      .failed    (failed[word])
    );
  end

  logic [1:0] word_used;

  assign word_used[0] = select_valid && select_kind == KIND_DATA;
  assign word_used[1] = word_used[0] && select_count > 5'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corrected <= '0;
      ecc_failed    <= '0;
    end else begin
      ecc_corrected <= 2'(word_used[0] && corrected[0]) + 2'(word_used[1] && corrected[1]);
      ecc_failed    <= 2'(word_used[0] && failed[0]) + 2'(word_used[1] && failed[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] select_llr;

  logic [LANES-1:0] select_lanes;

  always_comb begin
    select_lanes = '0;
    for (int count = 1; count <= LANES; count++)
      if (select_count == 5'(count)) select_lanes = LANES'((1 << count) - 1);

    select_llr = {decoded[1], decoded[0]};
    if (select_kind != KIND_DATA)
      select_llr = {120'd0, select_cause};
    for (int lane = 0; lane < LANES; lane++)
      if (!select_lanes[lane]) select_llr[8*lane +: 8] = 8'd0;
  end

  typedef struct packed {
    logic [1:0]           kind;
    logic [4:0]           count;
    logic [SLOT_BITS-1:0] slot;
    logic [WORD_BITS-1:0] llr;
  } entry_t;

  // The queue and the skid share one eight-entry store. An entry stays in
  // place from its write until the ring takes it, and at most six are held.
  // END tokens are written with a count of 0, so the output is a plain read.
  entry_t     store [8];
  logic [7:0] store_last;
  logic [2:0] fifo_write;
  logic [2:0] fifo_read;
  logic       fifo_pop;

  logic [1:0] skid_fill;

  assign fifo_pop = fifo_count != 3'd0 && skid_fill != 2'd2;

  always_comb begin
    inflight = 2'(fetch_valid) + 2'(select_valid);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (select_valid) fifo_write <= fifo_write + 3'd1;
      if (fifo_pop)     fifo_read  <= fifo_read + 3'd1;
      fifo_count <= fifo_count + 3'(select_valid) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      store[fifo_write] <= '{kind: select_kind, slot: select_slot, llr: select_llr,
                             count: (select_kind == KIND_END) ? 5'd0 : select_count};
      store_last[fifo_write] <= select_last;
    end
  end

  // --------------------------------------------------------------------------
  // Output skid
  // --------------------------------------------------------------------------
  // A pop moves the queue boundary into a two-entry skid from the skid's
  // registered fill, so the registered ready of the record multiplexer
  // reaches only the skid's read pointer and flags. A word taken from the
  // queue in the cycle that ready falls waits in the second entry.
  logic [2:0] skid_read;
  logic [2:0] skid_second;
  logic       skid_take;

  assign skid_take   = ring_valid && ring_ready;
  assign skid_second = skid_read + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_read  <= '0;
      skid_fill  <= '0;
      ring_valid <= 1'b0;
      ring_last  <= 1'b0;
    end else begin
      if (skid_take) skid_read <= skid_second;
      skid_fill <= skid_fill + 2'(fifo_pop) - 2'(skid_take);
      if (skid_take) begin
        ring_valid <= skid_fill == 2'd2 || fifo_pop;
        ring_last  <= (skid_fill == 2'd2) ? store_last[skid_second] : store_last[fifo_read];
      end else if (!ring_valid) begin
        ring_valid <= fifo_pop;
        ring_last  <= store_last[fifo_read];
      end
    end
  end

  assign ring_kind  = store[skid_read].kind;
  assign ring_count = store[skid_read].count;
  assign ring_slot  = store[skid_read].slot;
  assign ring_llr   = store[skid_read].llr;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (fifo_pop && skid_fill == 2'd2)
      $error("%m: output skid overflow");
  end
`endif

  // --------------------------------------------------------------------------
  // Room
  // --------------------------------------------------------------------------
  logic [PTR_BITS:0] used_words;

  assign used_words = allocate_pointer - read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ring_room <= 1'b0;
    else        ring_room <= (PTR_BITS+1)'(WORDS) - used_words >= (PTR_BITS+1)'(ROOM_WORDS);
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (used_words > (PTR_BITS+1)'(WORDS))
      $error("%m: ring overrun, more than 48 words arrived after ring_room fell");
  end
`endif

endmodule
