// ============================================================================
// uci_fu_core.sv : polar deinterleave, fold and sub-block reorder
// ============================================================================

module uci_fu_core
  import uci_pkg::*;
#(
  parameter int TAG_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  flush,
  input  logic [32*5-1:0]       subblock_pattern,

  // Job handoff
  input  logic                  job_valid,
  input  logic                  job_half,
  input  logic [SLOT_BITS-1:0]  job_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  field_params_t         job_params,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  job_take,
  output logic                  job_release,

  // Segment read
  output logic                  rd_en,
  output logic                  rd_half,
  output logic [13:0]           rd_addr,
  output logic [3:0]            rd_count,
  output logic [TAG_BITS-1:0]   rd_tag,
  output logic [2:0]            rd_lane,
  input  logic                  seg_valid,
  input  logic [8*LLR_BITS-1:0] seg_llr,
  input  logic [TAG_BITS-1:0]   seg_tag,

  // Record output
  output logic                  fo_valid,
  input  logic                  fo_ready,
  output logic [WORD_BITS-1:0]  fo_llr,
  output logic [4:0]            fo_count,
  output logic                  fo_last,
  output logic [SLOT_BITS-1:0]  fo_slot
);

  localparam int ARRAYS     = 4;
  localparam int FIFO_DEPTH = 8;

  typedef enum logic [2:0] {
    S_INIT,
    S_IDLE,
    S_SETUP,
    S_FOLD,
    S_DRAIN,
    S_OUTPUT
  } state_t;

  typedef enum logic [1:0] {
    ARRAY_FREE,
    ARRAY_FILL,
    ARRAY_LOADED
  } array_state_t;

  state_t state;
  logic   busy;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gated_clk;

  assign busy = state != S_IDLE;

  uci_clock_gate clock_gate (
    .clk_in      (clk),
    .enable      (busy || flush || job_valid),
    .scan_enable (scan_enable),
    .clk_out     (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Job parameters
  // --------------------------------------------------------------------------
  logic                 half;
  logic                 two_blocks;
  polar_mode_t          mode;
  logic [3:0]           log2_n;
  logic [13:0]          e_block;
  logic [SLOT_BITS-1:0] slot;

  assign job_take = state == S_IDLE && job_valid && !flush;

  always_ff @(posedge gated_clk) begin
    if (job_take) begin
      half       <= job_half;
      slot       <= job_slot;
      two_blocks <= job_params.two_blocks;
      mode       <= job_params.mode;
      log2_n     <= job_params.log2_n;
      e_block    <= job_params.e_block;
    end
  end

  // --------------------------------------------------------------------------
  // Triangle geometry
  // --------------------------------------------------------------------------
  // T is the smallest size with T(T+1)/2 >= E. The z = T(T+1)/2 - E empty
  // cells end the row-major fill. With u the smallest integer of
  // u(u+1)/2 >= z, rows from T - u + 1 on are empty, row T - u holds
  // column_split cells, and column j keeps
  // min(T - j, row_full + (j < column_split)) cells. Both searches are binary
  // and use tri(a + k) = tri(a) + k a + tri(k) with k a power of two, so no
  // product is formed.
  typedef enum logic [2:0] {
    SETUP_SIZE,
    SETUP_TAIL,
    SETUP_EMPTY,
    SETUP_FINAL,
    SETUP_DONE
  } setup_t;

  setup_t      setup_step;
  logic [2:0]  search_bit;
  logic [7:0]  below;
  logic [14:0] below_tri;
  logic [7:0]  size;
  logic [7:0]  empty_cells;
  logic [7:0]  row_full;
  logic [7:0]  column_split;
  logic [14:0] candidate_tri;
  logic [11:0] power_tri;

  always_comb begin
    case (search_bit)
      3'd6:    power_tri = 12'd2080;
      3'd5:    power_tri = 12'd528;
      3'd4:    power_tri = 12'd136;
      3'd3:    power_tri = 12'd36;
      3'd2:    power_tri = 12'd10;
      3'd1:    power_tri = 12'd3;
      default: power_tri = 12'd1;
    endcase
  end

  assign candidate_tri = below_tri + (15'(below) << search_bit) + 15'(power_tri);

  always_ff @(posedge gated_clk) begin
    if (job_take) begin
      setup_step <= SETUP_SIZE;
      search_bit <= 3'd6;
      below      <= '0;
      below_tri  <= '0;
    end else if (state == S_SETUP) begin
      case (setup_step)
        SETUP_SIZE, SETUP_EMPTY: begin
          if (candidate_tri < (setup_step == SETUP_SIZE ? 15'(e_block) : 15'(empty_cells))) begin
            below     <= below + (8'd1 << search_bit);
            below_tri <= candidate_tri;
          end
          search_bit <= search_bit - 3'd1;
          if (search_bit == '0)
            setup_step <= (setup_step == SETUP_SIZE) ? SETUP_TAIL : SETUP_FINAL;
        end
        SETUP_TAIL: begin
          size        <= e_block == '0 ? 8'd0 : below + 8'd1;
          empty_cells <= e_block == '0 ? 8'd0 : 8'(below_tri + 15'(below) + 15'd1 - 15'(e_block));
          below       <= '0;
          below_tri   <= '0;
          search_bit  <= 3'd3;
          setup_step  <= SETUP_EMPTY;
        end
        SETUP_FINAL: begin
          if (empty_cells == '0) begin
            row_full     <= size;
            column_split <= '0;
          end else begin
            row_full     <= size - below - 8'd1;
            column_split <= 8'(below_tri) + below + 8'd1 - empty_cells;
          end
          setup_step <= SETUP_DONE;
        end
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Sub-block pattern inverse
  // --------------------------------------------------------------------------
  logic [4:0] pattern_inverse [32];
  logic [5:0] pattern_index;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_index <= 6'd32;
    end else if (job_take) begin
      pattern_index <= '0;
    end else if (!pattern_index[5]) begin
      pattern_index <= pattern_index + 6'd1;
    end
  end

  always_ff @(posedge gated_clk)
    if (!pattern_index[5])
      pattern_inverse[subblock_pattern[5*pattern_index[4:0] +: 5]] <= pattern_index[4:0];

  // --------------------------------------------------------------------------
  // Column segment issue
  // --------------------------------------------------------------------------
  logic         issue_block;
  logic [7:0]   band_row;
  logic [7:0]   column;
  logic [13:0]  column_start;
  logic [13:0]  band_start;
  logic         issue_done;
  logic [1:0]   fill_array;

  array_state_t array_state [ARRAYS];

  function automatic logic [7:0] column_length(input logic [7:0] index, input logic [7:0] t,
                                               input logic [7:0] full, input logic [7:0] split);
    logic [7:0] limit;
    if (index >= t)
      return '0;
    limit = full + 8'(index < split);
    return (t - index < limit) ? t - index : limit;
  endfunction

  logic [7:0] length_here, length_next, length_first;
  logic [7:0] rows_left;
  logic [3:0] rows_here;
  logic       next_active;
  logic       group_start;
  logic       group_end;
  logic       can_issue;
  logic       band_last;

  // The length of the current column is a flop, loaded from length_next as
  // the column advances, so the column counter feeds one length only.
  assign length_next  = column_length(column + 8'd1, size, row_full, column_split);
  assign length_first = column_length(8'd0, size, row_full, column_split);
  assign rows_left    = length_here - band_row;
  assign rows_here    = rows_left > 8'd8 ? 4'd8 : rows_left[3:0];
  assign next_active  = length_next > band_row;
  assign group_start  = column[2:0] == 3'd0;
  assign group_end    = column[2:0] == 3'd7 || !next_active;
  assign band_last    = band_row + 8'd8 >= length_first;
  assign can_issue    = state == S_FOLD && !issue_done &&
                        (!group_start || array_state[fill_array] == ARRAY_FREE);

  assign rd_en    = can_issue;
  assign rd_half  = half;
  assign rd_addr  = (issue_block ? e_block : 14'd0) + column_start + 14'(band_row);
  assign rd_count = rows_here;
  assign rd_tag   = {group_end, column[2:0], fill_array};
  assign rd_lane  = column[2:0];

  // Group records, kept until the group is read out
  logic [7:0]  group_band_row [ARRAYS];
  logic [4:0]  group_index    [ARRAYS];
  logic [13:0] group_start_k  [ARRAYS];
  logic        group_block    [ARRAYS];
  logic [3:0]  read_rows      [8];

  always_ff @(posedge gated_clk) begin
    if (state == S_SETUP) begin
      issue_block  <= 1'b0;
      band_row     <= '0;
      column       <= '0;
      length_here  <= length_first;
      column_start <= '0;
      band_start   <= '0;
      issue_done   <= e_block == '0;
      fill_array   <= '0;
    end else if (can_issue) begin
      if (group_start) begin
        group_band_row[fill_array] <= band_row;
        group_index[fill_array]    <= column[7:3];
        group_start_k[fill_array]  <= band_start;
        group_block[fill_array]    <= issue_block;
      end

      if (group_end)
        fill_array <= fill_array + 2'd1;

      if (next_active) begin
        column       <= column + 8'd1;
        length_here  <= length_next;
        column_start <= column_start + 14'(length_here);
      end else begin
        column       <= '0;
        length_here  <= length_first;
        column_start <= '0;
        if (!band_last) begin
          band_row   <= band_row + 8'd8;
          band_start <= band_start + (14'(size) << 3) - (14'(band_row) << 3) - 14'd28;
        end else if (!issue_block && two_blocks) begin
          issue_block <= 1'b1;
          band_row    <= '0;
          band_start  <= '0;
        end else begin
          issue_done <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transposer
  // --------------------------------------------------------------------------
  // Each array holds one group of up to eight columns of one band, and four
  // arrays cover the read latency of the buffer. The arrays are skewed over
  // eight small memories: row r of column c sits in memory (r + c) mod 8 at
  // address {array, c}, so a column is one write and a row one read in every
  // memory. The buffer delivers row r of the segment in lane (r + c) mod 8
  // (rd_lane), so lane m goes straight to memory m.
  logic [1:0]          seg_array;
  logic [2:0]          seg_column;
  logic                seg_last;
  logic                accept_seg;
  logic [1:0]          read_array;
  logic [2:0]          read_row;
  logic                read_go;
  logic [LLR_BITS-1:0] diagonal_data [8];

  assign {seg_last, seg_column, seg_array} = seg_tag;
  assign accept_seg = seg_valid && (state == S_FOLD || state == S_DRAIN);

  for (genvar memory = 0; memory < 8; memory++) begin : g_diagonal
    logic [2:0] read_column;

    assign read_column = 3'(memory) - read_row;

    uci_sram_1r1w #(
      .DEPTH (32),
      .WIDTH (LLR_BITS)
    ) sram (
      .wr_clk  (gated_clk),
      .wr_en   (accept_seg),
      .wr_addr ({seg_array, seg_column}),
      .wr_data (seg_llr[memory*LLR_BITS +: LLR_BITS]),
      .rd_clk  (gated_clk),
      .rd_en   (read_go),
      .rd_addr ({read_array, read_column}),
      .rd_data (diagonal_data[memory])
    );
  end

  // The row counts of a group sit in one small LUT RAM per column, so a
  // group start clears the whole group with one write in each
  for (genvar entry = 0; entry < 8; entry++) begin : g_group_rows
    logic [3:0] group_rows [ARRAYS];

    always_ff @(posedge gated_clk)
      if (can_issue && (group_start || column[2:0] == 3'(entry)))
        group_rows[fill_array] <= column[2:0] == 3'(entry) ? rows_here : 4'd0;

    assign read_rows[entry] = group_rows[read_array];
  end

  // Row readout
  logic [13:0] read_k;
  logic [13:0] row_k;
  logic [3:0]  lanes_here;
  logic [3:0]  lanes_next;
  logic        read_finish;

  always_comb begin
    lanes_here = '0;
    lanes_next = '0;
    for (int entry = 0; entry < 8; entry++) begin
      lanes_here += 4'(read_rows[entry] > 4'(read_row));
      lanes_next += 4'(read_rows[entry] > 4'(read_row) + 4'd1);
    end
  end

  assign row_k       = (read_row == '0) ? group_start_k[read_array] : read_k;
  assign read_go     = array_state[read_array] == ARRAY_LOADED && (state == S_FOLD || state == S_DRAIN);
  assign read_finish = read_go && (read_row == 3'd7 || lanes_next == '0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < ARRAYS; index++)
        array_state[index] <= ARRAY_FREE;
      read_array <= '0;
      read_row   <= '0;
    end else if (state == S_SETUP || state == S_INIT) begin
      for (int index = 0; index < ARRAYS; index++)
        array_state[index] <= ARRAY_FREE;
      read_array <= '0;
      read_row   <= '0;
    end else begin
      if (can_issue && group_start)
        array_state[fill_array] <= ARRAY_FILL;
      if (accept_seg && seg_last)
        array_state[seg_array] <= ARRAY_LOADED;
      if (read_finish) begin
        array_state[read_array] <= ARRAY_FREE;
        read_array <= read_array + 2'd1;
        read_row   <= '0;
      end else if (read_go) begin
        read_row <= read_row + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk)
    if (read_go)
      read_k <= row_k + 14'(size) - 14'(group_band_row[read_array]) - 14'(read_row);

  // --------------------------------------------------------------------------
  // Fold position
  // --------------------------------------------------------------------------
  logic                  fold_valid;
  logic                  fold_set;
  logic [13:0]           fold_k;
  logic [3:0]            fold_count;
  logic [8*LLR_BITS-1:0] fold_llr;
  logic [9:0]            fold_position;
  logic [10:0]           mother_size;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      fold_valid <= 1'b0;
    else
      fold_valid <= read_go && state != S_INIT;
  end

  logic [2:0] fold_row;

  always_ff @(posedge gated_clk) begin
    fold_set   <= group_block[read_array];
    fold_k     <= row_k + {6'd0, group_index[read_array], 3'd0};
    fold_count <= lanes_here;
    fold_row   <= read_row;
  end

  always_comb
    for (int memory = 0; memory < 8; memory++)
      fold_llr[memory*LLR_BITS +: LLR_BITS] = diagonal_data[memory];

  assign mother_size = 11'd1 << log2_n;

  always_comb begin
    case (mode)
      RM_PUNCT: fold_position = 10'(fold_k + 14'(mother_size) - e_block);
      RM_REPEAT: fold_position = 10'(fold_k & 14'(mother_size - 11'd1));
      default:  fold_position = 10'(fold_k);
    endcase
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  logic                         out_read;
  logic                         out_set;
  logic [5:0]                   out_row;
  logic [7:0]                   out_banks;
  logic [16*POLAR_ACC_BITS-1:0] out_data;
  logic                         clear;
  logic [6:0]                   clear_row;
  logic                        fold_busy;

  uci_fu_fold fold (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .fold_valid    (fold_valid),
    .fold_set      (fold_set),
    .fold_position (fold_position),
    .fold_count    (fold_count),
    .fold_log2_n   (log2_n),
    .fold_llr      (fold_llr),
    .fold_skew     (fold_row),
    .out_read      (out_read),
    .out_set       (out_set),
    .out_row       (out_row),
    .out_banks     (out_banks),
    .out_data      (out_data),
    .clear         (clear),
    .clear_row     (clear_row),
    .busy          (fold_busy)
  );

  // --------------------------------------------------------------------------
  // Output order
  // --------------------------------------------------------------------------
  // Sub-block s of d comes from sub-block P^-1(s) of y. A read covers one
  // sub-block or sixteen positions of it, whichever is smaller, so it never
  // leaves a row.
  logic       out_block;
  logic [4:0] out_subblock;
  logic [4:0] out_offset;
  logic       out_issued;
  logic [3:0] chunk_log2;
  logic [3:0] block_log2;
  logic [9:0] chunk_position;
  logic       chunk_end;
  logic       chunk_last;
  logic       out_go;

  logic [3:0] fifo_count;

  assign block_log2     = log2_n - 4'd5;
  assign chunk_log2     = block_log2 > 4'd4 ? 4'd4 : block_log2;
  assign chunk_position = 10'((10'(pattern_inverse[out_subblock]) << block_log2) + 10'(out_offset));
  assign chunk_end      = 6'(out_offset) + (6'd1 << chunk_log2) >= (6'd1 << block_log2);
  assign chunk_last     = out_subblock == 5'd31 && chunk_end && (out_block || !two_blocks);

  logic       o1_valid;
  logic [9:0] o1_position;
  logic [3:0] o1_log2;
  logic       o1_last;

  // Every read in flight may still complete a word, so a read is issued
  // only while the queue has room for all of them.
  logic o2_valid;
  logic o3_valid;

  assign out_go    = state == S_OUTPUT && !out_issued && pattern_index[5] &&
                     fifo_count + 4'(o1_valid) + 4'(o2_valid) + 4'(o3_valid) < 4'(FIFO_DEPTH);
  assign out_read  = out_go;
  assign out_set   = out_block;
  assign out_row   = chunk_position[9:4];
  assign out_banks = chunk_log2 >= 4'd3 ? 8'hFF
                                        : 8'(((9'd1 << (9'd1 << chunk_log2)) - 9'd1) << chunk_position[2:0]);

  always_ff @(posedge gated_clk) begin
    if (state == S_DRAIN) begin
      out_block    <= 1'b0;
      out_subblock <= '0;
      out_offset   <= '0;
      out_issued   <= 1'b0;
    end else if (out_go) begin
      if (chunk_last) begin
        out_issued <= 1'b1;
      end else if (chunk_end) begin
        out_offset   <= '0;
        out_subblock <= out_subblock + 5'd1;
        if (out_subblock == 5'd31)
          out_block <= 1'b1;
      end else begin
        out_offset <= out_offset + 5'(5'd1 << chunk_log2);
      end
    end
  end

  // Stage 1 holds the bank data, stage 2 selects and saturates, stage 3 packs
  logic [9:0]                   o2_position;
  logic [3:0]                   o2_log2;
  logic                         o2_last;
  logic [16*POLAR_ACC_BITS-1:0] o2_data;
  logic [LLR_BITS-1:0]          o3_chunk [LANES];
  logic [3:0]                   o3_log2;
  logic                         o3_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      o1_valid <= 1'b0;
      o2_valid <= 1'b0;
      o3_valid <= 1'b0;
    end else begin
      o1_valid <= out_go;
      o2_valid <= o1_valid && state == S_OUTPUT;
      o3_valid <= o2_valid && state == S_OUTPUT;
    end
  end

  always_ff @(posedge gated_clk) begin
    o1_position <= chunk_position;
    o1_log2     <= chunk_log2;
    o1_last     <= chunk_last;
    o2_position <= o1_position;
    o2_log2     <= o1_log2;
    o2_last     <= o1_last;
    o2_data     <= out_data;
    o3_log2     <= o2_log2;
    o3_last     <= o2_last;
  end

  // Saturate and fill the whole row, then move the chunk down to lane 0. A
  // chunk starts at a multiple of its own size, so lane k only needs the row
  // positions whose low bits match k, and lanes 8 to 15 never move. The
  // saturation tests that bits 7 up agree, which keeps the sixteen lanes out
  // of carry chains.
  function automatic logic [LLR_BITS-1:0] saturate(input logic [POLAR_ACC_BITS-1:0] value);
    if (&(value[POLAR_ACC_BITS-1:8] ~^ value[POLAR_ACC_BITS-2:7]))
      return value[7:0];
    return value[POLAR_ACC_BITS-1] ? 8'h80 : 8'h7f;
  endfunction

  logic [LLR_BITS-1:0] output_llr [LANES];
  logic [5:0]          row_here;
  logic [5:0]          row_short;
  logic [3:0]          lane_short;
  logic                row_after;
  logic                row_at;

  assign row_here   = o2_position[9:4];
  assign row_short  = 6'(e_block[13:4]);
  assign lane_short = e_block[3:0];
  assign row_after  = e_block[13:10] == '0 && row_here > row_short;
  assign row_at     = e_block[13:10] == '0 && row_here == row_short;

  always_comb begin
    for (int slot_index = 0; slot_index < LANES; slot_index++) begin
      if (mode == RM_SHORTEN && (row_after || (row_at && 4'(slot_index) >= lane_short)))
        output_llr[slot_index] = 8'sd127;
      else
        output_llr[slot_index] = saturate(o2_data[slot_index*POLAR_ACC_BITS +: POLAR_ACC_BITS]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES / 2; lane++) begin
      logic [3:0] low_bits;
      low_bits       = 4'(lane) | 4'(lane >> 1) | 4'(lane >> 2);
      o3_chunk[lane] <= output_llr[(o2_position[3:0] & ~low_bits) | 4'(lane)];
    end
    for (int lane = LANES / 2; lane < LANES; lane++)
      o3_chunk[lane] <= output_llr[lane];
  end

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------
  // One memory of FIFO_DEPTH + 3 words holds the queue, the two skid words
  // and the word in fill. The output reads it at out_index through the LUT
  // RAM read port, so no skid copy is made, and the registered ready of the
  // record multiplexer reaches only out_index and the flags. Each chunk is
  // written straight into its own lanes at pack_fill, because all chunks of
  // a job have one size and start at a multiple of it.
  localparam int RECORD_WORDS = FIFO_DEPTH + 3;

  function automatic logic [3:0] next_word(input logic [3:0] index);
    return (index == 4'(RECORD_WORDS - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  logic                 record_last [RECORD_WORDS];
  logic [3:0]           fill_index;
  logic [3:0]           fifo_head;
  logic [3:0]           out_index;
  logic [3:0]           pack_fill;
  logic                 pack_done;
  logic [3:0]           chunk_mask;
  logic [LANES-1:0]     lane_write;
  logic [LLR_BITS-1:0]  lane_data [LANES];
  logic                 fifo_pop;
  logic                 record_started;
  logic                 flush_now;
  logic [1:0]           skid_fill;
  logic                 skid_take;

  assign chunk_mask = 4'((5'd1 << o3_log2) - 5'd1);
  assign pack_done  = state == S_OUTPUT && o3_valid && 5'(pack_fill) + 5'(chunk_mask) == 5'd15;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write[lane] = state == S_OUTPUT && o3_valid && (4'(lane) & ~chunk_mask) == pack_fill;
      case (o3_log2)
        4'd0:    lane_data[lane] = o3_chunk[0];
        4'd1:    lane_data[lane] = o3_chunk[lane % 2];
        4'd2:    lane_data[lane] = o3_chunk[lane % 4];
        4'd3:    lane_data[lane] = o3_chunk[lane % 8];
        default: lane_data[lane] = o3_chunk[lane];
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_fill <= '0;
    end else if (state != S_OUTPUT) begin
      pack_fill <= '0;
    end else if (o3_valid) begin
      pack_fill <= pack_fill + chunk_mask + 4'd1;
    end
  end

  // One memory per lane, so that each has a single write port
  for (genvar lane = 0; lane < LANES; lane++) begin : g_record_lane
    logic [LLR_BITS-1:0] record_lane [RECORD_WORDS];

    always_ff @(posedge gated_clk)
      if (lane_write[lane])
        record_lane[fill_index] <= lane_data[lane];

    assign fo_llr[lane*LLR_BITS +: LLR_BITS] = record_lane[out_index];
  end

  always_ff @(posedge gated_clk)
    if (pack_done)
      record_last[fill_index] <= o3_last;

  // Queue and skid counts
  assign fifo_pop  = fifo_count != '0 && skid_fill != 2'd2;
  assign skid_take = fo_valid && fo_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_index <= '0;
      fifo_head  <= '0;
      out_index  <= '0;
      fifo_count <= '0;
      skid_fill  <= '0;
      fo_valid   <= 1'b0;
      fo_last    <= 1'b0;
    end else if (flush_now) begin
      fill_index <= '0;
      fifo_head  <= '0;
      out_index  <= '0;
      fifo_count <= '0;
      skid_fill  <= '0;
      fo_valid   <= 1'b0;
    end else begin
      if (pack_done)
        fill_index <= next_word(fill_index);
      if (fifo_pop)
        fifo_head <= next_word(fifo_head);
      if (skid_take)
        out_index <= next_word(out_index);
      fifo_count <= fifo_count + 4'(pack_done) - 4'(fifo_pop);
      skid_fill  <= skid_fill + 2'(fifo_pop) - 2'(skid_take);

      if (skid_take) begin
        fo_valid <= skid_fill == 2'd2 || fifo_pop;
        fo_last  <= record_last[next_word(out_index)];
      end else if (!fo_valid) begin
        fo_valid <= fifo_pop;
        fo_last  <= record_last[fifo_head];
      end
    end
  end

  assign fo_count = 5'd16;
  assign fo_slot  = slot;

`ifndef SYNTHESIS
  always_ff @(posedge gated_clk) begin
    if (fifo_pop && skid_fill == 2'd2)
      $error("%m: output skid overflow");
  end
`endif

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The accumulators are cleared after reset and flush, and behind every
  // job once its last output read is issued, so each fold starts from zero.
  logic [7:0] clear_index;
  logic [6:0] sweep_rows;
  logic       sweep_done;
  logic       drained;

  assign drained     = issue_done && !fold_busy && !fold_valid &&
                       array_state[0] == ARRAY_FREE && array_state[1] == ARRAY_FREE &&
                       array_state[2] == ARRAY_FREE && array_state[3] == ARRAY_FREE;
  assign job_release = state == S_DRAIN && drained;
  assign sweep_rows  = (log2_n > 4'd4) ? 7'(7'd1 << (log2_n - 4'd4)) : 7'd1;
  assign sweep_done  = clear_index[7] || (clear_index[6] && !two_blocks);
  assign clear       = (state == S_INIT && !fold_busy && !fold_valid && !clear_index[7]) ||
                       (state == S_OUTPUT && out_issued && !sweep_done);
  assign clear_row   = clear_index[6:0];

  // A record whose first word has been taken is finished, because the record
  // multiplexer cannot cut a record short. One not yet taken is dropped. The
  // first word taken in the cycle that the flush starts counts as taken.
  assign flush_now = flush && !(state == S_OUTPUT && (record_started || skid_take));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_INIT;
      clear_index    <= '0;
      record_started <= 1'b0;
    end else if (flush_now) begin
      state       <= S_INIT;
      clear_index <= '0;
    end else begin
      case (state)
        S_INIT: begin
          if (clear)
            clear_index <= clear_index + 8'd1;
          else if (clear_index[7])
            state <= S_IDLE;
        end
        S_IDLE: begin
          record_started <= 1'b0;
          clear_index    <= '0;
          if (job_take)
            state <= S_SETUP;
        end
        S_SETUP: begin
          if (setup_step == SETUP_DONE)
            state <= S_FOLD;
        end
        S_FOLD: begin
          if (issue_done)
            state <= S_DRAIN;
        end
        S_DRAIN: begin
          if (drained)
            state <= S_OUTPUT;
        end
        default: begin
          if (skid_take)
            record_started <= 1'b1;
          if (clear) begin
            if (7'(clear_index[5:0]) + 7'd1 >= sweep_rows)
              clear_index <= {clear_index[7:6] + 2'd1, 6'd0};
            else
              clear_index <= clear_index + 8'd1;
          end
          if (out_issued && sweep_done && !o1_valid && !o2_valid && !o3_valid && fifo_count == '0 &&
              skid_fill == '0)
            state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
