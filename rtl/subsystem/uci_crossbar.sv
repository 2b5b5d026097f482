// ============================================================================
// uci_crossbar.sv : LLR compaction toward data and field paths
// ============================================================================

module uci_crossbar
  import uci_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Engine stream
  input  logic                  pe_valid,
  input  logic [4:0]            pe_count,
  input  logic [WORD_BITS-1:0]  pe_llr,
  input  logic [2*LANES-1:0]    pe_dest,
  input  logic [LANES-1:0]      pe_punct,
  input  logic [2*LANES-1:0]    pe_punct_dest,
  input  logic [2*LANES-1:0]    pe_ph,
  input  logic [2*LANES-1:0]    pe_punct_ph,
  input  logic                  pe_sos,
  input  logic                  pe_eos,
  input  logic                  pe_abort,
  input  logic [7:0]            pe_abort_cause,
  input  slot_params_t          pe_params,

  // Compacted streams, index dest_t
  output logic [3:0]            xb_valid,
  output logic [3:0][4:0]       xb_count,
  output logic [3:0][WORD_BITS-1:0] xb_llr,
  output logic [3:0][2*LANES-1:0]   xb_ph,
  output logic                  xb_word,
  output logic                  xb_sos,
  output logic                  xb_eos,
  output logic                  xb_abort,
  output logic [7:0]            xb_abort_cause,
  output slot_params_t          xb_params
);

  localparam int DESTS   = 4;
  localparam int LATENCY = 5;

  // A lane that is not selected is all zero, shift included, so it neither
  // moves nor overwrites a lane that moves onto it.
  typedef struct packed {
    logic [3:0] shift;
    logic [1:0] ph;
    logic [7:0] llr;
  } lane_t;

  typedef lane_t [LANES-1:0] row_t;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                 in_valid;
  logic [LANES-1:0]     in_lane_on;
  logic [WORD_BITS-1:0] in_llr;
  logic [2*LANES-1:0]   in_dest;
  logic [LANES-1:0]     in_punct;
  logic [2*LANES-1:0]   in_punct_dest;
  logic [2*LANES-1:0]   in_ph;
  logic [2*LANES-1:0]   in_punct_ph;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_lane_on <= '0;
    end else begin
      in_valid <= pe_valid;
      for (int lane = 0; lane < LANES; lane++)
        in_lane_on[lane] <= pe_valid && (5'(lane) < pe_count);
    end
  end

  always_ff @(posedge clk) begin
    in_llr        <= pe_llr;
    in_dest       <= pe_dest;
    in_punct      <= pe_punct;
    in_punct_dest <= pe_punct_dest;
    in_ph         <= pe_ph;
    in_punct_ph   <= pe_punct_ph;
  end

  // --------------------------------------------------------------------------
  // Lane selection
  // --------------------------------------------------------------------------
  // A punctured lane sends a zero LLR to the position that it punctures, in
  // lane order with the LLRs of that destination and with the placeholder
  // type of that position.
  row_t [DESTS-1:0]       sel_row;
  logic [DESTS-1:0][LANES-1:0] sel_mask;

  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic own;
        logic punct;
        own   = in_lane_on[lane] && (in_dest[2*lane +: 2] == 2'(dest));
        punct = in_lane_on[lane] && in_punct[lane] && (in_punct_dest[2*lane +: 2] == 2'(dest));
        sel_mask[dest][lane]      = own || punct;
        sel_row[dest][lane].shift = '0;
        sel_row[dest][lane].ph    = own   ? in_ph[2*lane +: 2] :
                                    punct ? in_punct_ph[2*lane +: 2] : 2'(PH_NONE);
        sel_row[dest][lane].llr   = own ? in_llr[8*lane +: 8] : 8'd0;
      end
    end
  end

  row_t [DESTS-1:0]            mask_row;
  logic [DESTS-1:0][LANES-1:0] mask_sel;
  logic                        mask_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) mask_valid <= 1'b0;
    else        mask_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    mask_row <= sel_row;
    mask_sel <= sel_mask;
  end

  // --------------------------------------------------------------------------
  // Shift amounts
  // --------------------------------------------------------------------------
  // Unselected lanes are counted in groups of four and the group counts are
  // summed ahead of each group, so no count ripples across all 16 lanes.
  function automatic logic [2:0] count4(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  row_t [DESTS-1:0]      shift_row;
  logic [DESTS-1:0][4:0] shift_count;

  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      logic [LANES-1:0] skip;
      logic [2:0]       group_skip [4];
      logic [3:0]       ahead      [4];
      skip = ~mask_sel[dest];
      for (int group = 0; group < 4; group++)
        group_skip[group] = count4(skip[4*group +: 4]);
      ahead[0] = 4'd0;
      ahead[1] = 4'(group_skip[0]);
      ahead[2] = 4'(group_skip[0]) + 4'(group_skip[1]);
      ahead[3] = 4'(group_skip[0]) + 4'(group_skip[1]) + 4'(group_skip[2]);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [3:0] in_group;
        in_group = '0;
        for (int below = 4 * (lane / 4); below < lane; below++)
          in_group = in_group + 4'(skip[below]);
        shift_row[dest][lane]       = mask_row[dest][lane];
        shift_row[dest][lane].shift = mask_sel[dest][lane] ? ahead[lane / 4] + in_group : 4'd0;
      end
      shift_count[dest] = 5'd16 - 5'(group_skip[0]) - 5'(group_skip[1])
                                - 5'(group_skip[2]) - 5'(group_skip[3]);
    end
  end

  // --------------------------------------------------------------------------
  // Compaction stages
  // --------------------------------------------------------------------------
  // Each selected lane moves down by its count of unselected lanes below it,
  // one shift bit per stage, least significant first. In that order no two
  // lanes meet in one position, so a stage is a plain 2:1 choice.
  function automatic row_t shift_stage(input row_t row, input int bit_index);
    row_t result;
    int   step;
    step = 1 << bit_index;
    for (int lane = 0; lane < LANES; lane++) begin
      result[lane] = row[lane].shift[bit_index] ? '0 : row[lane];
      if (lane + step < LANES)
        if (row[lane+step].shift[bit_index])
          result[lane] = row[lane+step];
    end
    return result;
  endfunction

  row_t [DESTS-1:0]      stage1_row;
  row_t [DESTS-1:0]      stage2_row;
  row_t [DESTS-1:0]      stage3_row;
  logic [DESTS-1:0][4:0] stage1_count;
  logic [DESTS-1:0][4:0] stage2_count;
  logic [DESTS-1:0][4:0] stage3_count;
  logic                  stage1_valid;
  logic                  stage2_valid;
  logic                  stage3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= mask_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int dest = 0; dest < DESTS; dest++) begin
      stage1_row[dest]   <= shift_row[dest];
      stage1_count[dest] <= shift_count[dest];
      stage2_row[dest]   <= shift_stage(shift_stage(stage1_row[dest], 0), 1);
      stage2_count[dest] <= stage1_count[dest];
      stage3_row[dest]   <= shift_stage(shift_stage(stage2_row[dest], 2), 3);
      stage3_count[dest] <= stage2_count[dest];
    end
  end

  // --------------------------------------------------------------------------
  // Slot events
  // --------------------------------------------------------------------------
  logic [LATENCY-1:0] sos_pipe;
  logic [LATENCY-1:0] eos_pipe;
  logic [LATENCY-1:0] abort_pipe;
  logic [7:0]         cause_pipe  [LATENCY];
  slot_params_t       params_pipe [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sos_pipe   <= '0;
      eos_pipe   <= '0;
      abort_pipe <= '0;
    end else begin
      sos_pipe   <= {sos_pipe[LATENCY-2:0], pe_sos};
      eos_pipe   <= {eos_pipe[LATENCY-2:0], pe_eos};
      abort_pipe <= {abort_pipe[LATENCY-2:0], pe_abort};
    end
  end

  // Parameters load only with a slot start, so these registers toggle once
  // per slot.
  always_ff @(posedge clk) begin
    if (pe_sos)   params_pipe[0] <= pe_params;
    if (pe_abort) cause_pipe[0]  <= pe_abort_cause;
    for (int stage = 1; stage < LATENCY; stage++) begin
      if (sos_pipe[stage-1])   params_pipe[stage] <= params_pipe[stage-1];
      if (abort_pipe[stage-1]) cause_pipe[stage]  <= cause_pipe[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic any_event;

  assign any_event      = sos_pipe[LATENCY-1] || eos_pipe[LATENCY-1] || abort_pipe[LATENCY-1];
  assign xb_word        = stage3_valid;
  assign xb_sos         = sos_pipe[LATENCY-1];
  assign xb_eos         = eos_pipe[LATENCY-1];
  assign xb_abort       = abort_pipe[LATENCY-1];
  assign xb_abort_cause = cause_pipe[LATENCY-1];
  assign xb_params      = params_pipe[LATENCY-1];

  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      xb_valid[dest] = any_event || (stage3_valid && stage3_count[dest] != 5'd0);
      xb_count[dest] = stage3_valid ? stage3_count[dest] : 5'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        xb_llr[dest][8*lane +: 8] = stage3_row[dest][lane].llr;
        xb_ph[dest][2*lane +: 2]  = (dest == int'(DEST_DATA)) ? 2'(PH_NONE) : stage3_row[dest][lane].ph;
      end
    end
  end

endmodule
