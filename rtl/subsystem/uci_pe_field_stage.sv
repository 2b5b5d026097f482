// ============================================================================
// uci_pe_field_stage.sv : one classifier stage, candidates to hits
// ============================================================================

module uci_pe_field_stage
  import uci_pe_pkg::*;
#(
  parameter int PAYLOAD    = 1,
  // Candidates always form one run from lane 0, so a rank equals its position
  parameter bit CONTIGUOUS = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic [15:0]        in_cand,
  input  symbol_rule_t       in_rule,
  input  logic [PAYLOAD-1:0] in_payload,

  output logic [15:0]        out_hit,
  output logic [PAYLOAD-1:0] out_payload
);

  // --------------------------------------------------------------------------
  // Candidate count and ranks
  // --------------------------------------------------------------------------
  logic [15:0][3:0] rank_now;
  logic [4:0]       count_now;

  always_comb begin
    logic [16:0][4:0] prefix;
    prefix = prefix_count(in_cand);
    for (int position = 0; position < 16; position++)
      rank_now[position] = CONTIGUOUS ? 4'(position) : prefix[position][3:0];
    count_now = prefix[16];
  end

  logic               s1_valid, s1_first;
  logic [15:0]        s1_cand;
  logic [15:0][3:0]   s1_rank;
  logic [4:0]         s1_count;
  logic               s1_small;
  logic [RE_BITS-1:0] s1_stride;      // step minus count, used for steps of 16 and up
  symbol_rule_t       s1_rule;
  logic [PAYLOAD-1:0] s1_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_first   <= 1'b0;
      s1_cand    <= '0;
      s1_rank    <= '0;
      s1_count   <= '0;
      s1_small   <= 1'b0;
      s1_stride  <= '0;
      s1_rule    <= '0;
      s1_payload <= '0;
    end else begin
      s1_valid   <= in_valid;
      s1_first   <= in_first;
      s1_cand    <= in_cand;
      s1_rank    <= rank_now;
      s1_count   <= count_now;
      s1_small   <= in_rule.step[RE_BITS-1:4] == '0;
      s1_stride  <= in_rule.step - RE_BITS'(count_now);
      s1_rule    <= in_rule;
      s1_payload <= in_payload;
    end
  end

  // --------------------------------------------------------------------------
  // Loop: gap to the next hit and hits left in the symbol
  // --------------------------------------------------------------------------
  logic [RE_BITS-1:0] gap, left;
  logic [RE_BITS-1:0] gap_now, left_now, gap_next, left_next;
  logic               small_step, any_hit;
  logic [3:0]         span;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]         ahead;           // count - 1 - gap, negative when no hit is left in the word
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]         loop_entry;
  logic [4:0]         table_hits, word_hits;
  logic [RE_BITS:0]   rest;

  // One subtraction gives both the hits left after the word and whether
  // fewer hits are left than the word offers.
  always_comb begin
    gap_now    = s1_first ? '0 : gap;
    left_now   = s1_first ? s1_rule.hits : left;
    small_step = s1_small;
    ahead      = add_small(6'(s1_count), ~6'(gap_now[4:0]));
    any_hit    = (left_now != '0) && gap_now[RE_BITS-1:5] == '0 && !ahead[5];
    span       = ahead[3:0];
    loop_entry = LOOP_TABLE[{s1_rule.step[3:0], span}];
    table_hits = small_step ? loop_entry[8:4] : 5'd1;
    rest       = {1'b0, left_now} - (RE_BITS+1)'(table_hits);
    word_hits  = rest[RE_BITS] ? 5'(left_now) : table_hits;

    if (!any_hit) begin
      gap_next  = gap_now - RE_BITS'(s1_count);
      left_next = left_now;
    end else begin
      gap_next  = small_step ? RE_BITS'(loop_entry[3:0]) : gap_now + s1_stride;
      left_next = rest[RE_BITS] ? '0 : rest[RE_BITS-1:0];
    end
  end

  logic               s2_valid;
  logic [15:0]        s2_cand;
  logic [15:0][3:0]   s2_rank;
  logic [3:0]         s2_gap;
  logic [4:0]         s2_hits;
  logic [3:0]         s2_step;
  logic               s2_small;
  logic [PAYLOAD-1:0] s2_payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap        <= '0;
      left       <= '0;
      s2_valid   <= 1'b0;
      s2_cand    <= '0;
      s2_rank    <= '0;
      s2_gap     <= '0;
      s2_hits    <= '0;
      s2_step    <= '0;
      s2_small   <= 1'b0;
      s2_payload <= '0;
    end else begin
      if (s1_valid) begin
        gap  <= gap_next;
        left <= left_next;
      end
      s2_valid   <= s1_valid;
      s2_cand    <= s1_cand;
      s2_rank    <= s1_rank;
      s2_gap     <= gap_now[3:0];
      s2_hits    <= any_hit ? word_hits : 5'd0;
      s2_step    <= s1_rule.step[3:0];
      s2_small   <= small_step;
      s2_payload <= s1_payload;
    end
  end

  // --------------------------------------------------------------------------
  // Hits by rank, then by position
  // --------------------------------------------------------------------------
  // Ranks on the step grid, moved up to the gap by one shifter and cut after
  // the last hit of the word. A step of 16 or more gives one hit at the gap.
  logic [15:0] step_grid;
  logic [5:0]  last_rank;
  logic [15:0] rank_mask;
  logic [15:0] hit_now;

  always_comb begin
    step_grid = s2_small ? GRID_TABLE[s2_step] : 16'h0001;
    last_rank = add_small(6'(s2_gap),
                          6'(SPAN_TABLE[{s2_step, 4'(add_small(6'(s2_hits), 6'h3F))}]));
    rank_mask = (s2_hits == '0) ? '0 : step_grid << s2_gap;
    if (s2_small) rank_mask = rank_mask & LIMIT_TABLE[last_rank];
  end

  // The rank of a position never exceeds the position, so each position
  // selects among its own count of ranks only.
  for (genvar position = 0; position < 16; position++) begin : g_hit
    localparam int SELECT_BITS = (position == 0) ? 1 : $clog2(position + 1);
    logic [position:0]      reachable;
    logic [SELECT_BITS-1:0] select;

    assign reachable = rank_mask[position:0];
    assign select    = CONTIGUOUS ? SELECT_BITS'(position) : SELECT_BITS'(s2_rank[position]);
    assign hit_now[position] = s2_valid && s2_cand[position] && reachable[select];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_hit     <= '0;
      out_payload <= '0;
    end else begin
      out_hit     <= hit_now;
      out_payload <= s2_payload;
    end
  end

endmodule
