// ============================================================================
// uci_pe_pkg.sv : position engine plan types and constant tables
// ============================================================================

package uci_pe_pkg;

  import uci_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int STAGES        = 4;    // reserved or ACK, CSI1, CSI2, ACK on reserved
  localparam int RE_BITS       = 12;
  localparam int SYM_LLR_BITS  = 17;
  localparam int G_BITS        = 21;

  localparam int STAGE_FIRST   = 0;
  localparam int STAGE_CSI1    = 1;
  localparam int STAGE_CSI2    = 2;
  localparam int STAGE_ACK_RVD = 3;

  localparam logic [RE_BITS-1:0] HITS_ALL = '1;

  // --------------------------------------------------------------------------
  // Slot plan
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic               present;
    logic [3:0]         last;      // symbol of the last hit, 15 when the hop runs out
    logic [RE_BITS-1:0] hits;      // hits in that symbol
    logic [RE_BITS-1:0] step;      // candidate step in that symbol
  } stage_hop_t;

  typedef struct packed {
    logic [RE_BITS-1:0] hits;
    logic [RE_BITS-1:0] step;
  } symbol_rule_t;

  typedef struct packed {
    slot_params_t                        params;
    logic                                bad;
    logic [2:0]                          polar;
    logic [2:0]                          re_shift;   // LLRs per RE = 3^re_triple << re_shift
    logic [1:0]                          re_triple;
    logic [2:0]                          qm_code;
    logic [1:0]                          ack_mode;
    logic                                hopping;
    logic [3:0]                          hop2_start;
    logic [1:0][3:0]                     ack_start;
    logic [1:0][3:0]                     csi_start;
    logic [MAX_SYMBOLS-1:0]              dmrs;
    logic [MAX_SYMBOLS-1:0]              nonempty;
    logic [3:0]                          first_symbol;
    logic [SYM_LLR_BITS-1:0]             first_llrs;
    logic [3:0]                          last_symbol;
    stage_hop_t [STAGES-1:0][1:0]        stage;
    logic [30:0]                         x2_start;
  } slot_plan_t;

  // Per-symbol rule of one classifier stage, which reads only the stage fields
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic symbol_rule_t symbol_rule(input slot_plan_t plan, input int index,
                                               input logic [3:0] symbol);
    logic       hop;
    logic [3:0] start;
    stage_hop_t entry;
    symbol_rule_t rule;

    hop   = plan.hopping && at_most(5'(plan.hop2_start), 5'(symbol));
    start = (index == STAGE_CSI1 || index == STAGE_CSI2) ? plan.csi_start[hop]
                                                         : plan.ack_start[hop];
    entry = plan.stage[index][hop];
    rule  = '{hits: '0, step: 12'd1};
    if (entry.present && at_most(5'(start), 5'(symbol)) &&
        at_most(5'(symbol), 5'(entry.last))) begin
      if (symbol != entry.last) rule.hits = HITS_ALL;
      else                      rule = '{hits: entry.hits, step: entry.step};
    end
    return rule;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // RE phase arithmetic
  // --------------------------------------------------------------------------
  // Lane offsets are at most 47, so division by 3, 6 or 9 is a 64-entry
  // table. A divide operator here would be built as carry chains.
  function automatic logic [63:0][5:0] build_quotient(input int divisor);
    logic [63:0][5:0] table_out;
    for (int value = 0; value < 64; value++) table_out[value] = 6'(value / divisor);
    return table_out;
  endfunction

  function automatic logic [63:0][3:0] build_remainder(input int divisor);
    logic [63:0][3:0] table_out;
    for (int value = 0; value < 64; value++) table_out[value] = 4'(value % divisor);
    return table_out;
  endfunction

  localparam logic [63:0][5:0] QUOTIENT_3  = build_quotient(3);
  localparam logic [63:0][5:0] QUOTIENT_9  = build_quotient(9);
  localparam logic [63:0][3:0] REMAINDER_3 = build_remainder(3);
  localparam logic [63:0][3:0] REMAINDER_6 = build_remainder(6);
  localparam logic [63:0][3:0] REMAINDER_9 = build_remainder(9);

  function automatic logic [5:0] re_div(input logic [5:0] position, input logic [2:0] shift,
                                        input logic [1:0] triple);
    logic [5:0] high;
    high = position >> shift;
    case (triple)
      2'd0:    return high;
      2'd1:    return QUOTIENT_3[high];
      default: return QUOTIENT_9[high];
    endcase
  endfunction

  function automatic logic [5:0] re_mod(input logic [5:0] position, input logic [2:0] shift,
                                        input logic [1:0] triple);
    logic [5:0] high, low, rest;
    high = position >> shift;
    low  = position & ((6'd1 << shift) - 6'd1);
    case (triple)
      2'd0:    rest = 6'd0;
      2'd1:    rest = 6'(REMAINDER_3[high]);
      default: rest = 6'(REMAINDER_9[high]);
    endcase
    return (rest << shift) | low;
  endfunction

  function automatic logic [2:0] qm_mod(input logic [5:0] position, input logic [2:0] qm_code);
    case (qm_code)
      3'd0:    return 3'd0;
      3'd1:    return {2'd0, position[0]};
      3'd2:    return {1'b0, position[1:0]};
      3'd3:    return 3'(REMAINDER_6[position]);
      default: return position[2:0];
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Small adders in LUTs
  // --------------------------------------------------------------------------
  // Sums of a few bits are written as gates, because synthesis puts every
  // + into a carry chain, and a short chain costs more cells than its LUTs.
  function automatic logic [5:0] add_small(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] sum;
    logic       carry;
    carry = 1'b0;
    for (int index = 0; index < 6; index++) begin
      sum[index] = a[index] ^ b[index] ^ carry;
      carry      = (a[index] & b[index]) | (carry & (a[index] ^ b[index]));
    end
    return sum;
  endfunction

  // a <= b for values under 32, from the sign of a - b - 1
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic at_most(input logic [4:0] a, input logic [4:0] b);
    logic [5:0] difference;
    difference = add_small({1'b0, a}, ~{1'b0, b});
    return difference[5];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Prefix count of a 16-bit mask
  // --------------------------------------------------------------------------
  // Entry p counts the set bits below bit p, entry 16 all of them. Counts
  // within groups of four and the group bases are added once.
  function automatic logic [16:0][4:0] prefix_count(input logic [15:0] mask);
    logic [3:0][5:0]  total;
    logic [3:0][5:0]  base;
    logic [16:0][4:0] count;
    logic [5:0]       in_group;
    for (int group = 0; group < 4; group++) begin
      total[group] = add_small(add_small(6'(mask[4 * group]), 6'(mask[4 * group + 1])),
                               add_small(6'(mask[4 * group + 2]), 6'(mask[4 * group + 3])));
    end
    base[0] = '0;
    base[1] = total[0];
    base[2] = add_small(total[0], total[1]);
    base[3] = add_small(base[2], total[2]);
    for (int position = 0; position < 16; position++) begin
      in_group = '0;
      for (int bit_index = 4 * (position / 4); bit_index < position; bit_index++)
        in_group = add_small(in_group, 6'(mask[bit_index]));
      count[position] = 5'(add_small(base[position / 4], in_group));
    end
    count[16] = 5'(add_small(base[3], total[3]));
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Step tables for steps under 16
  // --------------------------------------------------------------------------
  // Loop table, index {step, span}: span is the candidate count left in the
  // word minus one. Entry {hits in the word (5), gap to the next hit (4)}.
  function automatic logic [255:0][8:0] build_loop_table();
    logic [255:0][8:0] table_out;
    for (int step = 0; step < 16; step++) begin
      for (int span = 0; span < 16; span++) begin
        if (step == 0) table_out[step * 16 + span] = '0;
        else table_out[step * 16 + span] = {5'(span / step + 1), 4'(step - 1 - span % step)};
      end
    end
    return table_out;
  endfunction

  localparam logic [255:0][8:0] LOOP_TABLE = build_loop_table();

  // Span table, index {step, hits - 1}: rank of the last hit after the
  // first, (hits - 1) x step, with 16 standing for any span past the word
  function automatic logic [255:0][4:0] build_span_table();
    logic [255:0][4:0] table_out;
    for (int step = 0; step < 16; step++) begin
      for (int hits = 0; hits < 16; hits++)
        table_out[step * 16 + hits] = (hits * step > 16) ? 5'd16 : 5'(hits * step);
    end
    return table_out;
  endfunction

  localparam logic [255:0][4:0] SPAN_TABLE = build_span_table();

  // Grid table, index step: ranks that are multiples of the step
  function automatic logic [15:0][15:0] build_grid_table();
    logic [15:0][15:0] table_out;
    for (int step = 0; step < 16; step++) begin
      for (int rank = 0; rank < 16; rank++)
        table_out[step][rank] = step != 0 && rank % step == 0;
    end
    return table_out;
  endfunction

  localparam logic [15:0][15:0] GRID_TABLE = build_grid_table();

  // Lane and rank masks, index limit: positions at or below it, and below it
  function automatic logic [63:0][15:0] build_limit_table(input int inclusive);
    logic [63:0][15:0] table_out;
    for (int limit = 0; limit < 64; limit++) begin
      for (int rank = 0; rank < 16; rank++)
        table_out[limit][rank] = (rank < limit) || (inclusive != 0 && rank == limit);
    end
    return table_out;
  endfunction

  localparam logic [63:0][15:0] LIMIT_TABLE = build_limit_table(1);
  localparam logic [63:0][15:0] BELOW_TABLE = build_limit_table(0);

  // Symbols above each symbol
  function automatic logic [15:0][MAX_SYMBOLS-1:0] build_above_table();
    logic [15:0][MAX_SYMBOLS-1:0] table_out;
    for (int symbol = 0; symbol < 16; symbol++) begin
      for (int index = 0; index < MAX_SYMBOLS; index++) table_out[symbol][index] = index > symbol;
    end
    return table_out;
  endfunction

  localparam logic [15:0][MAX_SYMBOLS-1:0] ABOVE_TABLE = build_above_table();

  // --------------------------------------------------------------------------
  // Gold sequence, TS 38.211 clause 5.2.1
  // --------------------------------------------------------------------------
  localparam int GOLD_OFFSET = 1600;

  // Row k holds the c_init bits that sum to x2(1600 + k)
  function automatic logic [30:0][30:0] build_x2_jump();
    logic [30:0][30:0] rows;
    logic [30:0]       feedback;
    for (int k = 0; k < 31; k++) rows[k] = 31'd1 << k;
    for (int n = 0; n < GOLD_OFFSET; n++) begin
      feedback = rows[0] ^ rows[1] ^ rows[2] ^ rows[3];
      for (int k = 0; k < 30; k++) rows[k] = rows[k + 1];
      rows[30] = feedback;
    end
    return rows;
  endfunction

  function automatic logic [30:0] build_x1_start();
    logic [30:0] state;
    logic        feedback;
    state = 31'd1;
    for (int n = 0; n < GOLD_OFFSET; n++) begin
      feedback = state[0] ^ state[3];
      state    = {feedback, state[30:1]};
    end
    return state;
  endfunction

  localparam logic [30:0][30:0] X2_JUMP  = build_x2_jump();
  localparam logic [30:0]       X1_START = build_x1_start();

  function automatic logic [30:0] x2_jump(input logic [30:0] c_init);
    logic [30:0] state;
    for (int k = 0; k < 31; k++) state[k] = ^(X2_JUMP[k] & c_init);
    return state;
  endfunction

  // Both registers advanced by 16 positions
  function automatic logic [61:0] gold_advance16(input logic [30:0] x1, input logic [30:0] x2);
    logic [30:0] state1, state2;
    state1 = x1;
    state2 = x2;
    for (int n = 0; n < 16; n++) begin
      state1 = {state1[0] ^ state1[3], state1[30:1]};
      state2 = {state2[0] ^ state2[1] ^ state2[2] ^ state2[3], state2[30:1]};
    end
    return {state1, state2};
  endfunction

endpackage
