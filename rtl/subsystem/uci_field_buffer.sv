// ============================================================================
// uci_field_buffer.sv : double-buffered polar field store under SECDED
// ============================================================================

module uci_field_buffer
  import uci_pkg::*;
#(
  parameter int FIELD    = 0,
  parameter int TAG_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,

  // Crossbar stream
  input  logic                  xb_valid,
  input  logic [4:0]            xb_count,
  input  logic [WORD_BITS-1:0]  xb_llr,
  input  logic                  xb_sos,
  input  logic                  xb_eos,
  input  logic                  xb_abort,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_params_t          xb_params,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  field_room,

  // Job handoff
  output logic                  job_valid,
  output logic                  job_half,
  output logic [SLOT_BITS-1:0]  job_slot,
  output field_params_t         job_params,
  input  logic                  job_take,
  input  logic                  job_release,

  // Segment read
  input  logic                  rd_en,
  input  logic                  rd_half,
  input  logic [13:0]           rd_addr,
  input  logic [3:0]            rd_count,
  input  logic [TAG_BITS-1:0]   rd_tag,
  input  logic [2:0]            rd_lane,
  output logic                  seg_valid,
  output logic [8*LLR_BITS-1:0] seg_llr,
  output logic [TAG_BITS-1:0]   seg_tag,

  // ECC events, 0 to 2 per cycle
  output logic [1:0]            ecc_corrected,
  output logic [1:0]            ecc_failed
);

  localparam int BANKS     = 2;
  localparam int ROW_BITS  = 11;
  localparam int WORD_LLRS = 8;
  localparam int DATA_BITS = WORD_LLRS * LLR_BITS;

  typedef logic [DATA_BITS-1:0] data_word_t;

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_FILL,
    HALF_FULL,
    HALF_READ
  } half_state_t;

  // --------------------------------------------------------------------------
  // Half bookkeeping
  // --------------------------------------------------------------------------
  // The slot and parameters of a half are read through one 2:1 multiplexer,
  // which costs less in flops than in LUT RAM.
  half_state_t          half_state [2];
  (* ram_style = "logic" *)
  logic [SLOT_BITS-1:0] half_slot  [2];
  (* ram_style = "logic" *)
  field_params_t        half_params[2];
  logic                 oldest_half;

  field_params_t        params_in;
  logic                 polar_in;
  logic                 free_half;
  logic                 free_found;

  always_comb begin
    case (FIELD)
      0:       params_in = xb_params.ack;
      1:       params_in = xb_params.csi1;
      default: params_in = xb_params.csi2;
    endcase
  end

  assign polar_in   = params_in.code == CODE_POLAR;
  assign free_found = half_state[0] == HALF_FREE || half_state[1] == HALF_FREE;
  assign free_half  = half_state[0] != HALF_FREE;
  assign field_room = free_found && !flush;

  // --------------------------------------------------------------------------
  // Write admission
  // --------------------------------------------------------------------------
  logic        writing;
  logic        write_half;
  logic [14:0] write_pointer;
  logic [14:0] write_limit;
  logic        opening;
  logic        open_now;
  logic [14:0] room_left;
  logic [4:0]  take_count;
  logic        finishing;

  assign opening  = xb_sos && !xb_abort && !flush && polar_in && free_found;
  assign open_now = opening || (writing && !xb_sos);

  always_comb begin
    room_left = opening ? (15'(params_in.e_block) << params_in.two_blocks)
                        : write_limit - write_pointer;
    take_count = '0;
    if (xb_valid && open_now && !xb_abort && !flush)
      take_count = (15'(xb_count) > room_left) ? 5'(room_left) : xb_count;
  end

  assign finishing = open_now && xb_eos && !xb_abort && !flush;

  // Stage 0: input register
  logic                 s0_valid;
  logic                 s0_last;
  logic                 s0_half;
  logic [13:0]          s0_pointer;
  logic [4:0]           s0_count;
  logic [WORD_BITS-1:0] s0_llr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing       <= 1'b0;
      write_half    <= 1'b0;
      write_pointer <= '0;
      write_limit   <= '0;
      s0_valid      <= 1'b0;
      s0_last       <= 1'b0;
      s0_half       <= 1'b0;
      s0_pointer    <= '0;
      s0_count      <= '0;
    end else begin
      s0_valid   <= take_count != '0 || finishing;
      s0_last    <= finishing;
      s0_count   <= take_count;
      s0_pointer <= opening ? '0 : 14'(write_pointer);
      s0_half    <= opening ? free_half : write_half;

      if (flush || xb_abort || (xb_sos && !opening)) begin
        writing <= 1'b0;
      end else if (opening) begin
        writing       <= !xb_eos;
        write_half    <= free_half;
        write_pointer <= 15'(take_count);
        write_limit   <= 15'(params_in.e_block) << params_in.two_blocks;
      end else if (writing) begin
        write_pointer <= write_pointer + 15'(take_count);
        if (xb_eos)
          writing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    s0_llr <= xb_llr;

  // --------------------------------------------------------------------------
  // Row assembler
  // --------------------------------------------------------------------------
  // The new LLRs are shifted up by the word offset into a window of three
  // words, below them sits the pending partial word. Lanes past the last
  // LLR keep whatever the shifter left there, because no complete word and
  // no read ever covers them.
  logic [LLR_BITS-1:0] pending [WORD_LLRS];
  logic [LLR_BITS-1:0] shifted [4][3*WORD_LLRS];
  logic [LLR_BITS-1:0] window  [3*WORD_LLRS];
  logic [LLR_BITS-1:0] next_pending [WORD_LLRS];
  logic [2:0]          offset;
  logic [5:0]          filled;

  assign offset = s0_pointer[2:0];
  assign filled = 6'(offset) + 6'(s0_count);

  always_comb begin
    for (int lane = 0; lane < 3 * WORD_LLRS; lane++)
      shifted[0][lane] = (lane < LANES) ? s0_llr[(lane % LANES)*LLR_BITS +: LLR_BITS] : '0;

    for (int stage = 0; stage < 3; stage++)
      for (int lane = 0; lane < 3 * WORD_LLRS; lane++)
        if (offset[stage])
          shifted[stage+1][lane] = (lane >= (1 << stage)) ? shifted[stage][(lane - (1 << stage)) % (3*WORD_LLRS)] : '0;
        else
          shifted[stage+1][lane] = shifted[stage][lane];

    for (int lane = 0; lane < 3 * WORD_LLRS; lane++)
      window[lane] = (lane < int'(offset)) ? pending[lane % WORD_LLRS] : shifted[3][lane];

    for (int lane = 0; lane < WORD_LLRS; lane++)
      case (filled[5:3])
        3'd0:    next_pending[lane] = window[lane];
        3'd1:    next_pending[lane] = window[WORD_LLRS + lane];
        default: next_pending[lane] = window[2*WORD_LLRS + lane];
      endcase
  end

  // Stage 1: complete words and the slot tail
  logic             s1_write [2];
  data_word_t       s1_word  [2];
  logic [10:0]      s1_index;
  logic             s1_half;
  logic             s1_last;

  logic             tail_valid [2];
  logic [10:0]      tail_index [2];
  data_word_t       tail_word  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_write[0]   <= 1'b0;
      s1_write[1]   <= 1'b0;
      s1_last       <= 1'b0;
      tail_valid[0] <= 1'b0;
      tail_valid[1] <= 1'b0;
    end else begin
      s1_write[0] <= s0_valid && filled >= 6'd8;
      s1_write[1] <= s0_valid && filled >= 6'd16;
      s1_last     <= s0_valid && s0_last;

      if (s0_valid && s0_last)
        tail_valid[s0_half] <= filled[2:0] != '0;
    end
  end

  always_ff @(posedge clk) begin
    s1_index <= s0_pointer[13:3];
    s1_half  <= s0_half;

    for (int word = 0; word < 2; word++)
      for (int lane = 0; lane < WORD_LLRS; lane++)
        s1_word[word][lane*LLR_BITS +: LLR_BITS] <= window[word*WORD_LLRS + lane];

    if (s0_valid)
      pending <= next_pending;

    // The last partial word of a slot stays in a register, so the assembler
    // never writes more than two words in one cycle.
    if (s0_valid && s0_last) begin
      tail_index[s0_half] <= s0_pointer[13:3] + 11'(filled[5:3]);
      for (int lane = 0; lane < WORD_LLRS; lane++)
        tail_word[s0_half][lane*LLR_BITS +: LLR_BITS] <= next_pending[lane];
    end
  end

  // Stage 2: encode onto the even and odd bank buses
  logic [7:0]          s1_check [2];
  logic [71:0]         even_data, odd_data;
  logic [9:0]          first_row;
  logic [ROW_BITS-1:0] even_row, odd_row;
  logic [BANKS-1:0]    bank_write;

  for (genvar word = 0; word < 2; word++) begin : g_encode
    uci_secded_encode encode (
      .data  (s1_word[word]),
      .check (s1_check[word])
    );
  end

  // The pair starting at an odd index wraps the even bank to the next row
  assign first_row = s1_index[10:1];
  assign odd_row   = {s1_half, first_row};
  assign even_row  = {s1_half, first_row + 10'(s1_index[0])};

  always_comb begin
    if (s1_index[0]) begin
      even_data  = {s1_check[1], s1_word[1]};
      odd_data   = {s1_check[0], s1_word[0]};
      bank_write = {s1_write[0], s1_write[1]};
    end else begin
      even_data  = {s1_check[0], s1_word[0]};
      odd_data   = {s1_check[1], s1_word[1]};
      bank_write = {s1_write[1], s1_write[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  // Words of even index sit in bank 0 and odd ones in bank 1, so a word pair
  // of the assembler or of a segment read takes one word from each bank and
  // the read data needs no bank select.
  logic [BANKS-1:0]    bank_read;
  logic [ROW_BITS-1:0] read_row_even, read_row_odd;
  logic [71:0]         bank_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    uci_sram_1r1w #(
      .DEPTH (1 << ROW_BITS),
      .WIDTH (72)
    ) sram (
      .wr_clk  (clk),
      .wr_en   (bank_write[bank]),
      .wr_addr ((bank == 0) ? even_row : odd_row),
      .wr_data ((bank == 0) ? even_data : odd_data),
      .rd_clk  (clk),
      .rd_en   (bank_read[bank]),
      .rd_addr ((bank == 0) ? read_row_even : read_row_odd),
      .rd_data (bank_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Segment read
  // --------------------------------------------------------------------------
  // A segment of up to eight LLRs spans the word at rd_addr and the next one,
  // which always sit in opposite banks.
  logic [10:0] first_index, next_index, even_index, odd_index;
  logic        need_next;

  assign first_index = rd_addr[13:3];
  assign next_index  = first_index + 11'd1;
  assign need_next   = 5'(rd_addr[2:0]) + 5'(rd_count) > 5'd8;
  assign even_index  = first_index[0] ? next_index : first_index;
  assign odd_index   = first_index[0] ? first_index : next_index;

  assign read_row_even = {rd_half, even_index[10:1]};
  assign read_row_odd  = {rd_half, odd_index[10:1]};
  assign bank_read[0]  = rd_en && (!first_index[0] || need_next);
  assign bank_read[1]  = rd_en && ( first_index[0] || need_next);

  // Stage R1: bank data
  logic                r1_valid;
  logic [1:0]          r1_used;
  logic                r1_odd_first;
  logic [2:0]          r1_offset;
  logic [2:0]          r1_rotation;
  logic                r1_half;
  logic [1:0]          r1_tail;
  logic [TAG_BITS-1:0] r1_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_used  <= '0;
    end else begin
      r1_valid <= rd_en;
      r1_used  <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    r1_odd_first <= first_index[0];
    r1_offset    <= rd_addr[2:0];
    r1_rotation  <= rd_addr[2:0] - rd_lane;
    r1_half      <= rd_half;
    r1_tag       <= rd_tag;
    r1_tail[0]   <= tail_valid[rd_half] && tail_index[rd_half] == even_index;
    r1_tail[1]   <= tail_valid[rd_half] && tail_index[rd_half] == odd_index;
  end

  // Stage R2: decode
  logic [71:0]         r2_raw [2];
  logic                r2_valid;
  logic [1:0]          r2_used;
  logic                r2_odd_first;
  logic [2:0]          r2_offset;
  logic [2:0]          r2_rotation;
  logic                r2_half;
  logic [1:0]          r2_tail;
  logic [TAG_BITS-1:0] r2_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
      r2_used  <= '0;
    end else begin
      r2_valid <= r1_valid;
      r2_used  <= r1_used & ~r1_tail;
    end
  end

  always_ff @(posedge clk) begin
    r2_raw[0]    <= bank_data[0];
    r2_raw[1]    <= bank_data[1];
    r2_odd_first <= r1_odd_first;
    r2_offset    <= r1_offset;
    r2_rotation  <= r1_rotation;
    r2_half      <= r1_half;
    r2_tail      <= r1_tail;
    r2_tag       <= r1_tag;
  end

  data_word_t decoded   [2];
  logic [1:0] corrected;
  logic [1:0] failed;

  for (genvar word = 0; word < 2; word++) begin : g_decode
    uci_secded_decode decode (
      .data      (r2_raw[word][63:0]),
      .check     (r2_raw[word][71:64]),
      .data_out  (decoded[word]),
      .corrected (corrected[word]),
      .failed    (failed[word])
    );
  end

  // Stage R3: segment extraction
  // The segment takes lanes offset up of the first word and the lanes below
  // offset of the second, so each lane is picked from one of the two words.
  // One rotation then puts the first LLR of the segment in lane rd_lane.
  data_word_t          even_word, odd_word;
  logic [LLR_BITS-1:0] picked  [WORD_LLRS];
  logic [LLR_BITS-1:0] rotated [WORD_LLRS];

  // The tail word of a half is read here, two cycles after its segment was
  // issued. It is written only at the end of a fill, and a half is filled
  // only after its reads have drained, so the late read sees the same word.
  assign even_word = r2_tail[0] ? tail_word[r2_half] : decoded[0];
  assign odd_word  = r2_tail[1] ? tail_word[r2_half] : decoded[1];

  always_comb begin
    for (int lane = 0; lane < WORD_LLRS; lane++)
      picked[lane] = ((3'(lane) < r2_offset) != r2_odd_first) ? odd_word[lane*LLR_BITS +: LLR_BITS]
                                                             : even_word[lane*LLR_BITS +: LLR_BITS];
    rotated = picked;
    for (int stage = 0; stage < 3; stage++) begin
      logic [LLR_BITS-1:0] moved [WORD_LLRS];
      for (int lane = 0; lane < WORD_LLRS; lane++)
        moved[lane] = r2_rotation[stage] ? rotated[(lane + (1 << stage)) % WORD_LLRS] : rotated[lane];
      rotated = moved;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid     <= 1'b0;
      ecc_corrected <= '0;
      ecc_failed    <= '0;
    end else begin
      seg_valid     <= r2_valid;
      ecc_corrected <= 2'(r2_used[0] && corrected[0]) + 2'(r2_used[1] && corrected[1]);
      ecc_failed    <= 2'(r2_used[0] && failed[0]) + 2'(r2_used[1] && failed[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < WORD_LLRS; lane++)
      seg_llr[lane*LLR_BITS +: LLR_BITS] <= rotated[lane];
    seg_tag <= r2_tag;
  end

  // --------------------------------------------------------------------------
  // Half states and job queue
  // --------------------------------------------------------------------------
  // Both halves can be full while the unit still sends the record of an
  // earlier slot, so the older one is offered first. The final words of a
  // slot are written in stage 2, after which the half counts as full.
  logic [1:0] full;

  assign full       = {half_state[1] == HALF_FULL, half_state[0] == HALF_FULL};
  assign job_valid  = |full && !flush;
  assign job_half   = (&full) ? oldest_half : full[1];
  assign job_slot   = half_slot[job_half];
  assign job_params = half_params[job_half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      oldest_half   <= 1'b0;
    end else if (flush) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
    end else begin
      if (job_release) begin
        for (int half = 0; half < 2; half++)
          if (half_state[half] == HALF_READ)
            half_state[half] <= HALF_FREE;
      end

      if (job_take)
        half_state[job_half] <= HALF_READ;

      if (s1_last) begin
        half_state[s1_half] <= HALF_FULL;
        oldest_half         <= full[!s1_half] ? !s1_half : s1_half;
      end

      if (xb_abort && writing)
        half_state[write_half] <= HALF_FREE;
      else if (xb_sos && writing)
        half_state[write_half] <= HALF_FREE;

      if (opening)
        half_state[free_half] <= HALF_FILL;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      half_slot[free_half]   <= xb_params.slot;
      half_params[free_half] <= params_in;
    end
  end

`ifndef SYNTHESIS
  // The check waits for the end of reset, because the inputs are unknown
  // until then.
  logic checking;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) checking <= 1'b0;
    else        checking <= 1'b1;

  always_ff @(posedge clk) begin
    if (checking && !flush && xb_sos && !xb_abort && polar_in && !free_found)
      $error("%m: polar slot %0d started with no free half", xb_params.slot);

    // The tail word is read two cycles after its segment was issued
    if (checking && s0_valid && s0_last &&
        ((rd_en && rd_half == s0_half) || (r1_valid && r1_half == s0_half)))
      $error("%m: tail word of half %0d written under a read of that half", s0_half);
  end
`endif

endmodule
