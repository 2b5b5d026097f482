// ============================================================================
// uci_small_fold.sv : block-code field fold into mother-code LLRs
// ============================================================================

module uci_small_fold
  import uci_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_enable,
  input  logic                 flush,

  // Crossbar stream of this field
  input  logic                 xb_valid,
  input  logic [4:0]           xb_count,
  input  logic [WORD_BITS-1:0] xb_llr,
  input  logic [2*LANES-1:0]   xb_ph,
  input  logic                 xb_sos,
  input  logic                 xb_eos,
  input  logic                 xb_abort,
  input  logic [SLOT_BITS-1:0] xb_slot,
  input  code_t                xb_code,

  // Field record
  output logic                 fo_valid,
  input  logic                 fo_ready,
  output logic [WORD_BITS-1:0] fo_llr,
  output logic [4:0]           fo_count,
  output logic                 fo_last,
  output logic [SLOT_BITS-1:0] fo_slot
);

  localparam int ACCS       = 32;
  localparam int ACC_BITS   = SMALL_ACC_BITS;
  localparam int TREE_BITS  = 12;
  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int ENTRY_BITS = SLOT_BITS + 2 + ACCS * LLR_BITS;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gated_clk;
  logic busy;
  logic starts_small;

  assign starts_small = xb_sos && !xb_abort &&
                        (xb_code == CODE_ONE || xb_code == CODE_TWO ||
                         xb_code == CODE_RM);

  uci_clock_gate clock_gate (
    .clk_in      (clk),
    .enable      (busy || flush || starts_small),
    .scan_enable (scan_enable),
    .clk_out     (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                 active;
  logic [1:0]           slot_code;
  logic [SLOT_BITS-1:0] slot_number;
  logic                 take;
  logic                 in_valid;
  logic                 in_sos;
  logic                 in_eos;
  logic                 in_end;
  logic [LANES-1:0]     in_lane_on;
  logic [4:0]           in_count;
  logic [WORD_BITS-1:0] in_llr;
  logic [2*LANES-1:0]   in_ph;

  assign take = !flush && xb_valid && (xb_sos ? starts_small : active);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      in_valid   <= 1'b0;
      in_sos     <= 1'b0;
      in_eos     <= 1'b0;
      in_end     <= 1'b0;
      in_lane_on <= '0;
      in_count   <= '0;
    end else begin
      in_valid   <= take;
      in_sos     <= take && xb_sos;
      in_eos     <= take && xb_eos && !xb_abort;
      in_end     <= take && (xb_eos || xb_abort);
      in_count   <= take ? xb_count : 5'd0;
      for (int lane = 0; lane < LANES; lane++)
        in_lane_on[lane] <= take && (5'(lane) < xb_count);

      if (flush)
        active <= 1'b0;
      else if (xb_sos)
        active <= starts_small && !xb_eos;
      else if (xb_eos || xb_abort)
        active <= 1'b0;
    end
  end

  // Code encoded as 0 one-bit, 1 two-bit, 2 Reed-Muller
  always_ff @(posedge gated_clk) begin
    in_llr <= xb_llr;
    in_ph  <= xb_ph;
    if (starts_small) begin
      slot_number <= xb_slot;
      slot_code   <= (xb_code == CODE_ONE) ? 2'd0 :
                     (xb_code == CODE_TWO) ? 2'd1 : 2'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Lane classes
  // --------------------------------------------------------------------------
  // One-bit fields send every lane except x placeholders to c0, so a y lands
  // on the c0 before it. Two-bit fields have x placeholders only, and their
  // other LLRs cycle through c0, c1, c2 in sequence order. Reed-Muller lanes
  // go to accumulator (position mod 32) through a rotator, because 16
  // consecutive positions are distinct modulo 32.
  logic [1:0]           carry_mod3;
  logic [4:0]           rm_position;
  logic [LANES-1:0]     kept;
  logic [LANES-1:0][1:0] lane_class;

  always_comb begin
    logic [1:0] running;
    running = in_sos ? 2'd0 : carry_mod3;
    for (int lane = 0; lane < LANES; lane++) begin
      kept[lane] = in_lane_on[lane] && (in_ph[2*lane +: 2] != 2'(PH_X));
      lane_class[lane] = (slot_code == 2'd0) ? 2'd0 : running;
      if (kept[lane]) running = (running == 2'd2) ? 2'd0 : running + 2'd1;
    end
  end

  logic [1:0] word_mod3;

  always_comb begin
    logic [1:0] running;
    running = 2'd0;
    for (int lane = 0; lane < LANES; lane++)
      if (kept[lane]) running = (running == 2'd2) ? 2'd0 : running + 2'd1;
    word_mod3 = running;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_mod3  <= '0;
      rm_position <= '0;
    end else if (in_sos) begin
      carry_mod3  <= word_mod3;
      rm_position <= in_count;
    end else begin
      carry_mod3  <= (5'(carry_mod3) + 5'(word_mod3) >= 5'd3) ? carry_mod3 + word_mod3 - 2'd3
                                                                 : carry_mod3 + word_mod3;
      rm_position <= rm_position + in_count;
    end
  end

  // --------------------------------------------------------------------------
  // Operand stage
  // --------------------------------------------------------------------------
  logic signed [7:0]     tree_operand [3][LANES];
  logic signed [7:0]     rm_operand   [ACCS];
  logic [4:0]            start;
  logic                  operand_valid;
  logic                  operand_eos;
  logic                  operand_end;
  logic                  operand_rm;
  logic [1:0]            operand_code;
  logic [SLOT_BITS-1:0]  operand_slot;

  assign start = in_sos ? 5'd0 : rm_position;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_eos   <= 1'b0;
      operand_end   <= 1'b0;
      operand_rm    <= 1'b0;
    end else begin
      operand_valid <= in_valid && !flush;
      operand_eos   <= in_eos && !flush;
      operand_end   <= in_end && !flush;
      operand_rm    <= slot_code == 2'd2;
    end
  end

  // Reed-Muller lanes are rotated by the start position modulo 16, so lane j
  // holds the position that is j modulo 16. Bit 4 of that position picks
  // accumulator j or j + 16.
  logic [LANES-1:0][8:0] rotated;

  always_comb begin
    logic [LANES-1:0][8:0] stage;
    logic [LANES-1:0][8:0] moved;
    for (int lane = 0; lane < LANES; lane++)
      stage[lane] = {in_lane_on[lane], in_llr[8*lane +: 8]};
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      for (int lane = 0; lane < LANES; lane++)
        moved[lane] = start[bit_index] ? stage[(lane - (1 << bit_index)) & (LANES - 1)] : stage[lane];
      stage = moved;
    end
    rotated = stage;
  end

  always_ff @(posedge gated_clk) begin
    operand_code <= slot_code;
    operand_slot <= slot_number;
    for (int tree = 0; tree < 3; tree++)
      for (int lane = 0; lane < LANES; lane++)
        tree_operand[tree][lane] <= (slot_code != 2'd2 && kept[lane] && lane_class[lane] == 2'(tree))
                                    ? in_llr[8*lane +: 8] : 8'sd0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic high;
      logic use_lane;
      high     = start[4] ^ (4'(lane) < start[3:0]);
      use_lane = slot_code == 2'd2 && rotated[lane][8];
      rm_operand[lane]      <= (use_lane && !high) ? rotated[lane][7:0] : 8'sd0;
      rm_operand[lane + 16] <= (use_lane && high)  ? rotated[lane][7:0] : 8'sd0;
    end
  end

  // --------------------------------------------------------------------------
  // Adder trees
  // --------------------------------------------------------------------------
  logic signed [TREE_BITS-1:0] quarter_sum [3][4];
  logic                        quarter_valid;
  logic                        quarter_eos;
  logic                        quarter_end;
  logic                        quarter_rm;
  logic signed [7:0]           quarter_rm_operand [ACCS];
  logic [1:0]                  quarter_code;
  logic [SLOT_BITS-1:0]        quarter_slot;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
      quarter_eos   <= 1'b0;
      quarter_end   <= 1'b0;
      quarter_rm    <= 1'b0;
    end else begin
      quarter_valid <= operand_valid && !flush;
      quarter_eos   <= operand_eos && !flush;
      quarter_end   <= operand_end && !flush;
      quarter_rm    <= operand_rm;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int tree = 0; tree < 3; tree++)
      for (int group = 0; group < 4; group++)
        quarter_sum[tree][group] <= TREE_BITS'(tree_operand[tree][4*group])
                                  + TREE_BITS'(tree_operand[tree][4*group+1])
                                  + TREE_BITS'(tree_operand[tree][4*group+2])
                                  + TREE_BITS'(tree_operand[tree][4*group+3]);
    quarter_rm_operand <= rm_operand;
    quarter_code       <= operand_code;
    quarter_slot       <= operand_slot;
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  logic signed [ACC_BITS-1:0]  accumulator [ACCS];
  logic signed [ACC_BITS-1:0]  total       [ACCS];
  logic signed [TREE_BITS-1:0] tree_sum    [3];
  logic                        initialized;
  logic                        clear;
  logic                        finish;

  always_comb begin
    for (int tree = 0; tree < 3; tree++)
      tree_sum[tree] = quarter_sum[tree][0] + quarter_sum[tree][1]
                     + quarter_sum[tree][2] + quarter_sum[tree][3];
    for (int position = 0; position < ACCS; position++) begin
      logic signed [ACC_BITS-1:0] addend;
      addend = quarter_rm ? ACC_BITS'(quarter_rm_operand[position])
             : (position < 3) ? ACC_BITS'(tree_sum[position]) : '0;
      total[position] = accumulator[position] + addend;
    end
  end

  // The last word of a slot is stored from the adder outputs while the
  // accumulators clear, so a slot start finds them at zero in the next cycle
  // and the clear maps onto the synchronous reset of the flops.
  assign finish = quarter_valid && quarter_eos && !flush;
  assign clear  = !initialized || flush || (quarter_valid && quarter_end);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) initialized <= 1'b0;
    else        initialized <= 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    for (int position = 0; position < ACCS; position++) begin
      if (clear)
        accumulator[position] <= '0;
      else if (quarter_valid)
        accumulator[position] <= total[position];
    end
  end

  // Saturation checks the bits above bit 7 instead of comparing, which keeps
  // 32 carry chains out of the result path.
  function automatic logic [7:0] saturate(input logic signed [ACC_BITS-1:0] value);
    logic upper_ones;
    logic upper_zeros;
    upper_ones  = &value[ACC_BITS-1:7];
    upper_zeros = ~|value[ACC_BITS-1:7];
    if (upper_ones || upper_zeros) return value[7:0];
    return value[ACC_BITS-1] ? 8'h80 : 8'h7f;
  endfunction

  // --------------------------------------------------------------------------
  // Result queue
  // --------------------------------------------------------------------------
  // One entry per slot, at most DEPTH slots in flight, so the queue never
  // fills. An entry holds the slot, the code and 32 saturated LLRs.
  logic [PTR_BITS:0]       write_pointer;
  logic [PTR_BITS:0]       read_pointer;
  logic [ENTRY_BITS-1:0]   write_entry;
  logic [ENTRY_BITS-1:0]   read_entry;
  logic                    read_enable;
  logic                    loaded;
  logic                    second_word;
  logic                    queue_empty;

  always_comb begin
    write_entry = '0;
    write_entry[ENTRY_BITS-1 -: SLOT_BITS] = quarter_slot;
    write_entry[ACCS*LLR_BITS +: 2]        = quarter_code;
    for (int position = 0; position < ACCS; position++)
      write_entry[8*position +: 8] = saturate(total[position]);
  end

  uci_sram_1r1w #(
    .DEPTH (DEPTH),
    .WIDTH (ENTRY_BITS)
  ) result_queue (
    .wr_clk  (gated_clk),
    .wr_en   (finish),
    .wr_addr (write_pointer[PTR_BITS-1:0]),
    .wr_data (write_entry),
    .rd_clk  (gated_clk),
    .rd_en   (read_enable),
    .rd_addr (read_pointer[PTR_BITS-1:0]),
    .rd_data (read_entry)
  );

  assign queue_empty = write_pointer == read_pointer;

  // --------------------------------------------------------------------------
  // Record output
  // --------------------------------------------------------------------------
  logic [1:0] read_code;
  logic       word_done;

  assign read_code = read_entry[ACCS*LLR_BITS +: 2];
  assign fo_valid  = loaded;
  assign fo_slot   = read_entry[ENTRY_BITS-1 -: SLOT_BITS];
  assign fo_llr    = second_word ? read_entry[WORD_BITS +: WORD_BITS] : read_entry[WORD_BITS-1:0];
  assign fo_count  = (read_code == 2'd0) ? 5'd1 : (read_code == 2'd1) ? 5'd3 : 5'd16;
  assign fo_last   = read_code != 2'd2 || second_word;
  assign word_done = loaded && fo_ready;

  assign read_enable = !flush && !queue_empty && (!loaded || (word_done && fo_last));

  // A flush keeps a record that has started, so the output never stops in the
  // middle of a record.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      loaded        <= 1'b0;
      second_word   <= 1'b0;
    end else begin
      if (flush) begin
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        if (finish)      write_pointer <= write_pointer + 1'b1;
        if (read_enable) read_pointer  <= read_pointer + 1'b1;
      end

      if (read_enable)
        loaded <= 1'b1;
      else if (word_done && fo_last)
        loaded <= 1'b0;
      else if (flush && !second_word && !word_done)
        loaded <= 1'b0;

      if (word_done)
        second_word <= !fo_last;
    end
  end

  // --------------------------------------------------------------------------
  // Gate enable
  // --------------------------------------------------------------------------
  assign busy = !initialized || active || in_valid || operand_valid || quarter_valid ||
                !queue_empty || loaded;

`ifndef SYNTHESIS
  always_ff @(posedge gated_clk) begin
    if (finish && !flush && write_pointer == {~read_pointer[PTR_BITS], read_pointer[PTR_BITS-1:0]})
      $error("%m: result queue overflow");
  end
`endif

endmodule
