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

  localparam int ACCS         = 32;
  localparam int ACC_BITS     = SMALL_ACC_BITS;
  localparam int RM_ACC_BITS  = 24;
  localparam int TREE_BITS    = 12;
  localparam int QUARTER_BITS = 10;
  localparam int PTR_BITS     = $clog2(DEPTH);
  localparam int ENTRY_BITS   = SLOT_BITS + 2 + ACCS * LLR_BITS;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // The input register runs on the free clock, so the gate enable below
  // comes from this unit's own flops and no signal of the crossbar reaches
  // the enable of the folding registers in its own cycle.
  logic                 active;
  logic [1:0]           slot_code;
  logic [SLOT_BITS-1:0] slot_number;
  logic                 starts_small;
  logic                 take;
  logic                 in_valid;
  logic                 in_sos;
  logic                 in_eos;
  logic                 in_end;
  logic [4:0]           in_count;
  logic [WORD_BITS-1:0] in_llr;
  logic [2*LANES-1:0]   in_ph;
  logic                 flush_seen;

  assign starts_small = xb_sos && !xb_abort &&
                        (xb_code == CODE_ONE || xb_code == CODE_TWO || xb_code == CODE_RM);
  assign take         = !flush && xb_valid && (xb_sos ? starts_small : active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      in_valid   <= 1'b0;
      in_sos     <= 1'b0;
      in_eos     <= 1'b0;
      in_end     <= 1'b0;
      in_count   <= '0;
      flush_seen <= 1'b0;
    end else begin
      in_valid   <= take;
      in_sos     <= take && xb_sos;
      in_eos     <= take && xb_eos && !xb_abort;
      in_end     <= take && (xb_eos || xb_abort);
      in_count   <= take ? xb_count : 5'd0;
      flush_seen <= flush;

      if (flush)
        active <= 1'b0;
      else if (xb_sos)
        active <= starts_small && !xb_eos;
      else if (xb_eos || xb_abort)
        active <= 1'b0;
    end
  end

  // Code encoded as 0 one-bit, 1 two-bit, 2 Reed-Muller
  always_ff @(posedge clk) begin
    in_llr <= xb_llr;
    in_ph  <= xb_ph;
    if (starts_small) begin
      slot_number <= xb_slot;
      slot_code   <= (xb_code == CODE_ONE) ? 2'd0 :
                     (xb_code == CODE_TWO) ? 2'd1 : 2'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gated_clk;
  logic busy;

  uci_clock_gate clock_gate (
    .clk_in      (clk),
    .enable      (busy),
    .scan_enable (scan_enable),
    .clk_out     (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Lane classes
  // --------------------------------------------------------------------------
  // One-bit fields send every lane except x placeholders to c0, so a y lands
  // on the c0 before it. Two-bit fields have x placeholders only, and their
  // other LLRs cycle through c0, c1, c2 in sequence order. Reed-Muller lanes
  // go to accumulator (position mod 32) through a rotator, because 16
  // consecutive positions are distinct modulo 32.
  logic [LANES-1:0]      lane_on;
  logic [LANES-1:0]      kept;
  logic [LANES-1:0][1:0] lane_class;
  logic [1:0]            carry_mod3;
  logic [1:0]            class_carry;
  logic [4:0]            rm_position;

  // The lanes below the count come from a shifted mask, because sixteen
  // compares against a constant each took a carry chain.
  assign lane_on = ~({LANES{1'b1}} << in_count);

  always_comb begin
    logic [1:0] running;
    running = in_sos ? 2'd0 : carry_mod3;
    for (int lane = 0; lane < LANES; lane++) begin
      kept[lane]       = lane_on[lane] && (in_ph[2*lane +: 2] != 2'(PH_X));
      lane_class[lane] = (slot_code == 2'd0) ? 2'd0 : running;
      if (kept[lane]) running = (running == 2'd2) ? 2'd0 : running + 2'd1;
    end
    class_carry = running;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_mod3  <= '0;
      rm_position <= '0;
    end else begin
      carry_mod3  <= class_carry;
      rm_position <= (in_sos ? 5'd0 : rm_position) + in_count;
    end
  end

  // --------------------------------------------------------------------------
  // Operand stage
  // --------------------------------------------------------------------------
  // Every operand is stored masked, so the mask maps onto the synchronous
  // reset of its flop and costs no logic. Reed-Muller lanes are rotated by
  // the start position modulo 16, so lane j holds the position that is j
  // modulo 16. Bit 4 of that position picks accumulator j or j + 16.
  logic                  is_rm;
  logic [4:0]            start;
  logic [LANES-1:0][8:0] rotated;

  assign is_rm = slot_code == 2'd2;
  assign start = in_sos ? 5'd0 : rm_position;

  always_comb begin
    logic [LANES-1:0][8:0] stage;
    logic [LANES-1:0][8:0] moved;
    for (int lane = 0; lane < LANES; lane++)
      stage[lane] = {lane_on[lane], in_llr[8*lane +: 8]};
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      for (int lane = 0; lane < LANES; lane++)
        moved[lane] = start[bit_index] ? stage[(lane - (1 << bit_index)) & (LANES - 1)] : stage[lane];
      stage = moved;
    end
    rotated = stage;
  end

  logic signed [7:0]     tree_operand [3][LANES];
  logic signed [7:0]     rm_operand   [ACCS];
  logic                  operand_valid;
  logic                  operand_eos;
  logic                  operand_end;
  logic [1:0]            operand_code;
  logic [SLOT_BITS-1:0]  operand_slot;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_eos   <= 1'b0;
      operand_end   <= 1'b0;
    end else begin
      operand_valid <= in_valid && !flush;
      operand_eos   <= in_eos && !flush;
      operand_end   <= in_end && !flush;
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_code <= slot_code;
    operand_slot <= slot_number;
    for (int tree = 0; tree < 3; tree++)
      for (int lane = 0; lane < LANES; lane++)
        tree_operand[tree][lane] <= (!is_rm && kept[lane] && lane_class[lane] == 2'(tree))
                                    ? in_llr[8*lane +: 8] : 8'sd0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic high;
      logic use_lane;
      high     = start[4] ^ (4'(lane) < start[3:0]);
      use_lane = is_rm && rotated[lane][8];
      rm_operand[lane]      <= (use_lane && !high) ? rotated[lane][7:0] : 8'sd0;
      rm_operand[lane + 16] <= (use_lane && high)  ? rotated[lane][7:0] : 8'sd0;
    end
  end

  // --------------------------------------------------------------------------
  // Adder trees
  // --------------------------------------------------------------------------
  // A group of four operands sums to 10 bits and the whole tree to 12.
  logic signed [QUARTER_BITS-1:0] quarter_sum [3][4];
  logic signed [7:0]              quarter_rm_operand [ACCS];
  logic                           quarter_valid;
  logic                           quarter_eos;
  logic                           quarter_end;
  logic [1:0]                     quarter_code;
  logic [SLOT_BITS-1:0]           quarter_slot;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
      quarter_eos   <= 1'b0;
      quarter_end   <= 1'b0;
    end else begin
      quarter_valid <= operand_valid && !flush;
      quarter_eos   <= operand_eos && !flush;
      quarter_end   <= operand_end && !flush;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int tree = 0; tree < 3; tree++)
      for (int group = 0; group < 4; group++)
        quarter_sum[tree][group] <= QUARTER_BITS'(tree_operand[tree][4*group])
                                  + QUARTER_BITS'(tree_operand[tree][4*group+1])
                                  + QUARTER_BITS'(tree_operand[tree][4*group+2])
                                  + QUARTER_BITS'(tree_operand[tree][4*group+3]);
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

  // Tree and Reed-Muller operands are never both nonzero, because each is
  // masked by the code of its slot, so c0 to c2 take their OR instead of a
  // multiplexer. Accumulators 3 to 31 serve Reed-Muller fields only and
  // add in 24 bits, which their largest sum needs (see the Specification,
  // section 4.4). The sum is formed in a 24-bit variable, because a cast
  // to 27 bits would widen the adder too. Their upper bits repeat the sign,
  // so synthesis merges them.
  always_comb begin
    for (int tree = 0; tree < 3; tree++)
      tree_sum[tree] = TREE_BITS'(quarter_sum[tree][0]) + TREE_BITS'(quarter_sum[tree][1])
                     + TREE_BITS'(quarter_sum[tree][2]) + TREE_BITS'(quarter_sum[tree][3]);
    for (int position = 0; position < ACCS; position++) begin
      logic signed [ACC_BITS-1:0]    addend;
      logic signed [RM_ACC_BITS-1:0] rm_sum;
      addend = ACC_BITS'(quarter_rm_operand[position]);
      rm_sum = RM_ACC_BITS'(accumulator[position]) + RM_ACC_BITS'(addend);
      if (position < 3) begin
        addend          = addend | ACC_BITS'(tree_sum[position]);
        total[position] = accumulator[position] + addend;
      end else begin
        total[position] = ACC_BITS'(rm_sum);
      end
    end
  end

  // The last word of a slot is stored from the adder outputs while the
  // accumulators clear, so a slot start finds them at zero in the next cycle
  // and the clear maps onto the synchronous reset of the flops. A flush
  // clears them from its registered copy, one cycle late, because the
  // pipeline valids have dropped by then.
  assign finish = quarter_valid && quarter_eos;
  assign clear  = !initialized || flush_seen || (quarter_valid && quarter_end);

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

  // Saturation checks that the bits from bit 7 up are equal, neighbour with
  // neighbour, instead of comparing, which keeps 32 carry chains out of the
  // result path and takes one term per bit instead of an all-ones and an
  // all-zeros test.
  function automatic logic [7:0] saturate(input logic signed [ACC_BITS-1:0] value);
    if (&(value[ACC_BITS-1:8] ~^ value[ACC_BITS-2:7])) return value[7:0];
    return value[ACC_BITS-1] ? 8'h80 : 8'h7f;
  endfunction

  // --------------------------------------------------------------------------
  // Result queue
  // --------------------------------------------------------------------------
  // One entry per slot, at most DEPTH slots in flight, so the queue never
  // fills. An entry holds the slot, the code and 32 saturated LLRs. The
  // write during a flush lands behind the cleared pointers and is never read.
  logic [PTR_BITS:0]       write_pointer;
  logic [PTR_BITS:0]       read_pointer;
  logic [ENTRY_BITS-1:0]   write_entry;
  logic [ENTRY_BITS-1:0]   read_entry;
  logic                    read_enable;
  logic                    queue_empty;

  always_comb begin
    write_entry = '0;
    write_entry[ENTRY_BITS-1 -: SLOT_BITS] = quarter_slot;
    write_entry[ACCS*LLR_BITS +: 2]        = quarter_code;
    for (int position = 0; position < ACCS; position++)
      write_entry[8*position +: 8] = saturate(total[position]);
  end

  uci_sram_1r1w #(
    .DEPTH          (DEPTH),
    .WIDTH          (ENTRY_BITS),
    .FPGA_RAM_STYLE ("block")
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
  // The read register of the queue is the output register. It is refilled
  // only once it is empty, from this unit's own flags, so the registered
  // ready of the record multiplexer moves nothing but the flags below.
  logic [1:0] read_code;
  logic       fetched;
  logic       loaded;
  logic       second_word;
  logic       word_done;

  assign read_code   = read_entry[ACCS*LLR_BITS +: 2];
  assign fo_valid    = loaded;
  assign fo_slot     = read_entry[ENTRY_BITS-1 -: SLOT_BITS];
  assign fo_llr      = second_word ? read_entry[WORD_BITS +: WORD_BITS] : read_entry[WORD_BITS-1:0];
  assign fo_count    = (read_code == 2'd0) ? 5'd1 : (read_code == 2'd1) ? 5'd3 : 5'd16;
  assign word_done   = loaded && fo_ready;
  assign read_enable = !queue_empty && !loaded && !fetched;

  // A flush keeps a record that has started, so the output never stops in the
  // middle of a record.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fetched       <= 1'b0;
      loaded        <= 1'b0;
      second_word   <= 1'b0;
      fo_last       <= 1'b0;
    end else begin
      if (flush) begin
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        if (finish)      write_pointer <= write_pointer + 1'b1;
        if (read_enable) read_pointer  <= read_pointer + 1'b1;
      end

      fetched <= read_enable && !flush;

      if (fetched && !flush) begin
        loaded      <= 1'b1;
        second_word <= 1'b0;
        fo_last     <= read_code != 2'd2;
      end else if (word_done) begin
        loaded      <= !fo_last;
        second_word <= !fo_last;
        fo_last     <= 1'b1;
      end else if (flush && !second_word) begin
        loaded <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gate enable
  // --------------------------------------------------------------------------
  assign busy = !initialized || flush_seen || in_valid || operand_valid || quarter_valid ||
                !queue_empty || fetched || loaded;

`ifndef SYNTHESIS
  always_ff @(posedge gated_clk) begin
    if (finish && !flush && write_pointer == {~read_pointer[PTR_BITS], read_pointer[PTR_BITS-1:0]})
      $error("%m: result queue overflow");
  end
`endif

endmodule
