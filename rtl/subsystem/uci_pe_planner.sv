// ============================================================================
// uci_pe_planner.sv : slot descriptor reader and per-symbol field planner
// ============================================================================

module uci_pe_planner
  import uci_pkg::*;
  import uci_pe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    target_valid,
  input  logic [3:0]              target_entry,
  input  logic                    plan_taken,
  input  logic [DESC_ENTRIES-1:0] desc_valid,
  input  logic                    tables_valid,

  output logic                    tbl_rd_en,
  output logic [11:0]             tbl_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             tbl_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Plan store, one plan per slot generation
  input  logic                    build_gen,
  input  logic                    build_free,
  output logic                    plan_ready,
  output logic [3:0]              plan_entry,
  output slot_plan_t [1:0]        plans,

  // LLRs per symbol of either plan
  input  logic                    llrs_gen,
  input  logic [3:0]              llrs_symbol,
  output logic [SYM_LLR_BITS-1:0] llrs_value
);

  typedef enum logic [3:0] {
    IDLE, READ, SCAN_START, SCAN, DECIDE, DIVIDE_HITS, DIVIDE_STEP, FINISH, VERIFY, DONE
  } state_t;

  state_t state;
  logic   gen;

  // --------------------------------------------------------------------------
  // Restart on any change of target or tables
  // --------------------------------------------------------------------------
  // A taken plan is dropped at once, and the target of the next cycle still
  // names the taken entry, so the planner waits that cycle out in IDLE.
  // plan_taken stays out of plan_ready, which in_ready reads.
  logic stale;
  logic restart;
  logic just_taken;

  assign stale   = (state != IDLE) &&
                   (!target_valid || target_entry != plan_entry ||
                    !desc_valid[plan_entry] || !tables_valid);
  assign restart = stale || (plan_taken && state != IDLE);

  assign plan_ready = (state == DONE) && !stale;

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------
  logic [7:0]                          slot_number;
  logic [2:0]                          qm_code;
  logic [1:0]                          layers_code;
  logic [4:0]                          symbols;
  logic [3:0]                          scramble_index;
  logic                                hopping;
  logic [3:0]                          hop2_start;
  logic [1:0][3:0]                     ack_start;
  logic [1:0][3:0]                     csi_start;
  logic [1:0]                          ack_mode;
  logic [MAX_SYMBOLS-1:0]              dmrs;
  logic [3:0][1:0][G_BITS-1:0]         g_value;     // reserved, ACK, CSI1, CSI2 per hop
  logic [2:0][11:0]                    code_word;
  logic [2:0][13:0]                    block_word;
  logic [30:0]                         c_init;
  logic [G_BITS+3:0]                   total_llrs;
  logic [G_BITS+3:0]                   uci_llrs;    // G values that leave the data stream

  // LLRs per RE for each modulation and layer count
  logic [2:0] re_shift;
  logic [1:0] re_triple;
  logic [5:0] re_llrs;

  always_comb begin
    logic [2:0] qm_shift;
    case (qm_code)
      3'd0:    qm_shift = 3'd0;
      3'd1:    qm_shift = 3'd1;
      3'd2:    qm_shift = 3'd2;
      3'd3:    qm_shift = 3'd1;
      default: qm_shift = 3'd3;
    endcase
    re_triple = {1'b0, qm_code == 3'd3} + {1'b0, layers_code == 2'd2};
    case (layers_code)
      2'd1:    re_shift = qm_shift + 3'd1;
      2'd3:    re_shift = qm_shift + 3'd2;
      default: re_shift = qm_shift;
    endcase
    case (re_triple)
      2'd0:    re_llrs = 6'd1 << re_shift;
      2'd1:    re_llrs = 6'd3 << re_shift;
      default: re_llrs = 6'd9 << re_shift;
    endcase
  end

  function automatic logic [SYM_LLR_BITS-1:0] times_re(input logic [RE_BITS-1:0] count,
                                                       input logic [2:0] shift,
                                                       input logic [1:0] triple);
    logic [SYM_LLR_BITS-1:0] base;
    base = SYM_LLR_BITS'(count);
    case (triple)
      2'd0:    return base << shift;
      2'd1:    return (base + (base << 1)) << shift;
      default: return (base + (base << 3)) << shift;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Table reads
  // --------------------------------------------------------------------------
  // Words 0 and 1 and the G values come first so that the scan can start
  // as soon as the symbol words are in. The symbol words are the first to
  // write the plan store, so they wait until the plan of this generation
  // has left the pipeline.
  localparam int READS        = 31;
  localparam int READ_G       = 2;
  localparam int READ_SYMBOL  = 10;
  localparam int READ_CODE    = 24;
  localparam int READ_SCRAMBLE = 30;
  localparam logic [11:0] DESC_BASE     = 12'h400;
  localparam logic [11:0] SCRAMBLE_BASE = 12'h080;

  logic [4:0]      issue_index;
  logic [1:0]      capture_valid;
  logic [1:0][4:0] capture_index;
  logic [5:0]      issue_word;
  logic            read_wait;
  logic            reads_done;

  always_comb begin
    if (issue_index < 5'(READ_G))           issue_word = 6'(issue_index);
    else if (issue_index < 5'(READ_SYMBOL)) issue_word = 6'(issue_index) + 6'd14;
    else if (issue_index < 5'(READ_CODE))   issue_word = 6'(issue_index) - 6'd8;
    else begin
      // Words 24, 25, 28, 29, 32 and 33
      case (issue_index - 5'(READ_CODE))
        5'd0:    issue_word = 6'd24;
        5'd1:    issue_word = 6'd25;
        5'd2:    issue_word = 6'd28;
        5'd3:    issue_word = 6'd29;
        5'd4:    issue_word = 6'd32;
        default: issue_word = 6'd33;
      endcase
    end

    read_wait   = issue_index >= 5'(READ_SYMBOL) && !build_free;
    tbl_rd_en   = (state != IDLE) && (issue_index < 5'(READS)) && !read_wait && !stale;
    tbl_rd_addr = (issue_index == 5'(READ_SCRAMBLE))
                ? SCRAMBLE_BASE + {8'd0, scramble_index}
                : DESC_BASE + {2'd0, plan_entry, 6'd0} + {6'd0, issue_word};
  end

  logic [4:0]              captured;
  logic [4:0]              capture_item;
  logic [3:0]              read_symbol;
  logic                    symbol_in_slot;
  logic [RE_BITS-1:0]      symbol_res_read;
  logic [SYM_LLR_BITS-1:0] symbol_llrs_read;

  always_comb begin
    capture_item     = capture_index[1];
    read_symbol      = 4'(capture_item - 5'(READ_SYMBOL));
    symbol_in_slot   = {1'b0, read_symbol} < symbols;
    symbol_res_read  = symbol_in_slot ? tbl_rd_data[11:0] : '0;
    symbol_llrs_read = times_re(symbol_res_read, re_shift, re_triple);
  end

  assign reads_done = captured == 5'(READS);

  // --------------------------------------------------------------------------
  // G granularity
  // --------------------------------------------------------------------------
  // A G value must be a multiple of L = 2^re_shift x 3^re_triple. The part
  // above the shift is reduced mod 9 through 2^6 = 1 (mod 9), in two stages.
  logic                check_valid, check_low;
  logic [G_BITS-1:0]   check_high;
  logic                fold_valid, fold_low;
  logic [7:0]          fold_sum;
  logic                g_bad;

  function automatic logic [3:0] mod9(input logic [6:0] value);
    return 4'(value % 7'd9);
  endfunction

  logic [6:0] fold_reduced;
  logic [3:0] residue;
  logic       residue_bad;

  always_comb begin
    fold_reduced = 7'(fold_sum[7:6]) + 7'(fold_sum[5:0]);
    residue      = mod9(fold_reduced);
    case (re_triple)
      2'd0:    residue_bad = 1'b0;
      2'd1:    residue_bad = residue != 4'd0 && residue != 4'd3 && residue != 4'd6;
      default: residue_bad = residue != 4'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Scan state
  // --------------------------------------------------------------------------
  logic [3:0]                   symbol;
  logic [1:0]                   stage_index;
  logic [3:0][1:0][G_BITS-1:0]  g_stage;      // G per stage and hop, 0 when the stage is off
  logic [3:0]                   stage_used;
  logic [3:0][G_BITS-1:0]       left;          // LLRs still to place per stage
  logic [1:0][RE_BITS-1:0]      taken;         // REs taken in this symbol by stages 0 and 1
  logic [1:0][SYM_LLR_BITS-1:0] taken_llrs;
  logic                         fit_bad;

  // Values of the current symbol, loaded when the scan moves to it
  logic                    hop, hop_entry, hop_last, slot_last;
  logic                    ack_open, csi_open;
  logic [RE_BITS-1:0]      symbol_res;
  logic [SYM_LLR_BITS-1:0] symbol_llrs;

  logic                    next_hop;
  logic [3:0]              next_symbol;

  assign next_symbol = (state == SCAN_START) ? 4'd0 : symbol + 1'b1;
  assign next_hop    = hopping && (next_symbol >= hop2_start);

  // Step inputs
  logic [G_BITS-1:0]       hop_g;
  logic [G_BITS-1:0]       left_now;
  logic [RE_BITS-1:0]      avail;
  logic [SYM_LLR_BITS-1:0] avail_llrs;
  logic                    active;

  always_comb begin
    hop_g    = g_stage[stage_index][hop];
    left_now = hop_entry ? hop_g : left[stage_index];

    case (stage_index)
      2'd0: begin
        avail      = symbol_res;
        avail_llrs = symbol_llrs;
      end
      2'd1: begin
        avail      = symbol_res - taken[0];
        avail_llrs = symbol_llrs - taken_llrs[0];
      end
      2'd2: begin
        avail      = symbol_res - taken[1]
                   - ((ack_mode == ACK_NORMAL) ? taken[0] : '0);
        avail_llrs = symbol_llrs - taken_llrs[1]
                   - ((ack_mode == ACK_NORMAL) ? taken_llrs[0] : '0);
      end
      default: begin
        avail      = taken[0];
        avail_llrs = taken_llrs[0];
      end
    endcase

    active = ((stage_index == 2'(STAGE_CSI1) || stage_index == 2'(STAGE_CSI2))
              ? csi_open : ack_open) && (left_now != '0);
  end

  // Decision inputs, registered by the scan step
  logic [G_BITS-1:0]       step_left;
  logic [G_BITS-1:0]       step_round_up;
  logic [RE_BITS-1:0]      step_avail;
  logic [SYM_LLR_BITS-1:0] step_avail_llrs;
  logic [G_BITS:0]         step_rest;
  logic                    fits, exact;
  logic [G_BITS-1:0]       step_hits;
  logic                    multiple_hits;

  always_comb begin
    step_rest     = {1'b0, step_left} - (G_BITS+1)'(step_avail_llrs);
    fits          = !step_rest[G_BITS];
    exact         = step_rest == '0;
    step_hits     = step_round_up >> re_shift;
    multiple_hits = step_hits > G_BITS'(1);
  end

  // Stages with nothing to place are skipped
  logic [1:0] first_stage, later_stage;
  logic       later_found;

  always_comb begin
    first_stage = '0;
    for (int index = 3; index >= 0; index--) begin
      if (stage_used[index]) first_stage = 2'(index);
    end
    later_found = 1'b0;
    later_stage = '0;
    for (int index = 3; index >= 0; index--) begin
      if (stage_used[index] && 2'(index) > stage_index) begin
        later_found = 1'b1;
        later_stage = 2'(index);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------
  logic             divide_start;
  logic [17:0]      divide_dividend, divide_divisor;
  logic             divide_done;
  logic [17:0]      divide_quotient, divide_remainder;

  uci_pe_divider #(.WIDTH(18)) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .dividend  (divide_dividend),
    .divisor   (divide_divisor),
    .done      (divide_done),
    .quotient  (divide_quotient),
    .remainder (divide_remainder)
  );

  // --------------------------------------------------------------------------
  // Range check
  // --------------------------------------------------------------------------
  // The layout words are in before the scan, the code words only after it
  logic layout_bad;
  logic code_bad;
  logic field_bad;

  always_comb begin
    layout_bad = (qm_code > 3'd4) || (symbols == 5'd0) || (symbols > 5'd14) ||
                 {1'b0, hop2_start} >= symbols || {1'b0, ack_start[0]} >= symbols ||
                 {1'b0, ack_start[1]} >= symbols || {1'b0, csi_start[0]} >= symbols ||
                 {1'b0, csi_start[1]} >= symbols;
    code_bad = 1'b0;
    for (int field = 0; field < 3; field++) begin
      if (code_word[field][2:0] > 3'd4) code_bad = 1'b1;
      if (code_word[field][2:0] == CODE_POLAR) begin
        if (block_word[field] > 14'(POLAR_MAX_E)) code_bad = 1'b1;
        if (code_word[field][11:8] < 4'd5 || code_word[field][11:8] > 4'd10)
          code_bad = 1'b1;
      end
    end
  end

  // Polar blocks against the field length, registered in FINISH
  logic [2:0][G_BITS-1:0] field_length;

  always_comb begin
    field_bad = 1'b0;
    for (int field = 0; field < 3; field++) begin
      if (code_word[field][2:0] == CODE_POLAR &&
          (G_BITS'(block_word[field]) << code_word[field][3]) > field_length[field])
        field_bad = 1'b1;
    end
  end

  // First and last symbol that carry LLRs
  logic [MAX_SYMBOLS-1:0] nonempty;
  logic [3:0]             first_symbol, last_symbol;

  always_comb begin
    first_symbol = '0;
    last_symbol  = '0;
    for (int index = MAX_SYMBOLS - 1; index >= 0; index--) begin
      if (nonempty[index]) first_symbol = 4'(index);
    end
    for (int index = 0; index < MAX_SYMBOLS; index++) begin
      if (nonempty[index]) last_symbol = 4'(index);
    end
  end

  // The scan and VERIFY share one RE count lookup and one LLR product. The
  // RE counts are kept in LUT RAM, and the scan reads only entries that this
  // slot has written.
  logic [RE_BITS-1:0] re_table [16];

  always_ff @(posedge clk) begin
    if (capture_valid[1] && state != IDLE && capture_item >= 5'(READ_SYMBOL) &&
        capture_item < 5'(READ_CODE))
      re_table[read_symbol] <= symbol_res_read;
  end

  logic [3:0]              lookup_symbol;
  logic [RE_BITS-1:0]      lookup_res;
  logic [SYM_LLR_BITS-1:0] lookup_llrs;

  assign lookup_symbol = (state == VERIFY) ? first_symbol : next_symbol;
  assign lookup_res    = re_table[lookup_symbol];
  assign lookup_llrs   = times_re(lookup_res, re_shift, re_triple);

  // --------------------------------------------------------------------------
  // Stage table write port
  // --------------------------------------------------------------------------
  // Each field of a stage entry has its own write enable and one data bus
  // shared by the eight entries, so the table is never read back. The table
  // is built here and copied into the plan in FINISH.
  stage_hop_t [STAGES-1:0][1:0] build_stage;
  stage_hop_t                   entry_data;
  logic                         clear_table;
  logic                         write_present, write_last, write_hits, write_step;

  always_comb begin
    clear_table   = state == SCAN_START && !restart;
    write_present = 1'b0;
    write_last    = 1'b0;
    write_hits    = 1'b0;
    write_step    = 1'b0;
    entry_data    = '{present: 1'b1, last: symbol, hits: step_avail, step: 12'd1};
    case (state)
      SCAN: begin
        entry_data.present = hop_g != '0;
        write_present      = hop_entry;
      end
      DECIDE: begin
        write_present = fits && exact;
        write_last    = !fits || exact;
        write_step    = !fits || exact;
        write_hits    = exact || (!fits && re_triple == 2'd0);
        if (!fits) entry_data.hits = RE_BITS'(step_hits);
      end
      DIVIDE_HITS: begin
        entry_data.hits = RE_BITS'(divide_quotient);
        write_hits      = divide_done;
      end
      DIVIDE_STEP: begin
        entry_data.step = (divide_quotient > 18'(HITS_ALL)) ? HITS_ALL : RE_BITS'(divide_quotient);
        write_step      = divide_done;
      end
      default: ;
    endcase
    if (clear_table)
      entry_data = '{present: 1'b0, last: 4'hF, hits: HITS_ALL, step: 12'd1};
  end

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  // Plan writes name their generation through a constant index, so that
  // synthesis sees a clock enable per plan and not a select across both.
  // --------------------------------------------------------------------------
  // Trace quota
  // --------------------------------------------------------------------------
  // floor(total / 10) by shifts and adds in three steps. The first two are
  // registered, and FINISH comes at least seven cycles after the last symbol
  // word, so both have settled on the final total by then.
  logic [23:0] tenth_a, tenth_b;
  logic [23:0] total_word;

  assign total_word = 24'(total_llrs);

  function automatic logic [23:0] tenth_first(input logic [23:0] value);
    logic [23:0] part;
    part = (value >> 1) + (value >> 2);
    return part + (part >> 4);
  endfunction

  function automatic logic [23:0] tenth_second(input logic [23:0] part);
    logic [23:0] sum;
    sum = part + (part >> 8);
    return sum + (sum >> 16);
  endfunction

  function automatic logic [20:0] tenth_last(input logic [23:0] part, input logic [4:0] value);
    logic [20:0] quotient;
    logic [4:0]  remainder;
    quotient  = 21'(part >> 3);
    remainder = value - 5'(quotient << 3) - 5'(quotient << 1);
    return quotient + 21'(remainder > 5'd9);
  endfunction

  always_ff @(posedge clk) begin
    tenth_a <= tenth_first(total_word);
    tenth_b <= tenth_second(tenth_a);
  end

`ifndef SYNTHESIS
  logic [23:0] total_seen_a, total_seen_b;

  always_ff @(posedge clk) begin
    total_seen_a <= total_word;
    total_seen_b <= total_seen_a;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && state == FINISH && reads_done && !fold_valid && !check_valid && !restart &&
        (total_seen_a != total_word || total_seen_b != total_word))
      $error("%m: trace quota written before its pipeline settled");
  end
`endif

`define PLAN_WRITE(FIELD, VALUE) \
  for (int g = 0; g < 2; g++) begin if (gen == 1'(g)) plans[g].FIELD <= VALUE; end

  function automatic field_params_t field_params(input logic [5:0] code,
                                                 input logic [3:0] log2_n,
                                                 input logic [13:0] block,
                                                 input logic [G_BITS-1:0] g1,
                                                 input logic [G_BITS-1:0] g2,
                                                 input logic [2:0] qm);
    field_params_t params;
    params.code       = code_t'(code[2:0]);
    params.two_blocks = code[3];
    params.mode       = polar_mode_t'(code[5:4]);
    params.log2_n     = log2_n;
    params.e_total    = g1 + g2;
    params.e_block    = block;
    params.qm_code    = qm;
    return params;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      just_taken      <= 1'b0;
      gen             <= 1'b0;
      plan_entry      <= '0;
      for (int g = 0; g < 2; g++) begin
        plans[g].params       <= '0;
        plans[g].bad          <= 1'b0;
        plans[g].polar        <= '0;
        plans[g].re_shift     <= '0;
        plans[g].re_triple    <= '0;
        plans[g].qm_code      <= '0;
        plans[g].ack_mode     <= '0;
        plans[g].hopping      <= 1'b0;
        plans[g].hop2_start   <= '0;
        plans[g].ack_start    <= '0;
        plans[g].csi_start    <= '0;
        plans[g].dmrs         <= '0;
        plans[g].nonempty     <= '0;
        plans[g].first_symbol <= '0;
        plans[g].first_llrs   <= '0;
        plans[g].last_symbol  <= '0;
        plans[g].x2_start     <= '0;
        plans[g].stage        <= '0;
      end
      issue_index     <= '0;
      captured        <= '0;
      capture_valid   <= '0;
      capture_index   <= '0;
      slot_number     <= '0;
      qm_code         <= '0;
      layers_code     <= '0;
      symbols         <= '0;
      scramble_index  <= '0;
      hopping         <= 1'b0;
      hop2_start      <= '0;
      ack_start       <= '0;
      csi_start       <= '0;
      ack_mode        <= '0;
      dmrs            <= '0;
      nonempty        <= '0;
      field_length    <= '0;
      g_value         <= '0;
      code_word       <= '0;
      block_word      <= '0;
      c_init          <= '0;
      total_llrs      <= '0;
      uci_llrs        <= '0;
      check_valid     <= 1'b0;
      check_low       <= 1'b0;
      check_high      <= '0;
      fold_valid      <= 1'b0;
      fold_low        <= 1'b0;
      fold_sum        <= '0;
      g_bad           <= 1'b0;
      symbol          <= '0;
      stage_index     <= '0;
      g_stage         <= '0;
      stage_used      <= '0;
      left            <= '0;
      taken           <= '0;
      taken_llrs      <= '0;
      fit_bad         <= 1'b0;
      hop             <= 1'b0;
      hop_entry       <= 1'b0;
      hop_last        <= 1'b0;
      slot_last       <= 1'b0;
      ack_open        <= 1'b0;
      csi_open        <= 1'b0;
      symbol_res      <= '0;
      symbol_llrs     <= '0;
      step_left       <= '0;
      step_round_up   <= '0;
      step_avail      <= '0;
      step_avail_llrs <= '0;
      divide_start    <= 1'b0;
      divide_dividend <= '0;
      divide_divisor  <= '0;
    end else begin
      divide_start <= 1'b0;
      just_taken   <= plan_taken;

      // ----------------------------------------------------------------------
      // Reads and captures
      // ----------------------------------------------------------------------
      capture_valid <= {capture_valid[0], tbl_rd_en};
      capture_index <= {capture_index[0], issue_index};
      if (tbl_rd_en) issue_index <= issue_index + 1'b1;

      if (capture_valid[1] && state != IDLE) begin
        captured <= captured + 1'b1;
        if (capture_item == 5'd0) begin
          slot_number    <= tbl_rd_data[7:0];
          qm_code        <= tbl_rd_data[10:8];
          layers_code    <= tbl_rd_data[13:12];
          symbols        <= {1'b0, tbl_rd_data[19:16]};
          hopping        <= tbl_rd_data[20];
          scramble_index <= tbl_rd_data[27:24];
        end else if (capture_item == 5'd1) begin
          hop2_start   <= tbl_rd_data[3:0];
          ack_start[0] <= tbl_rd_data[7:4];
          ack_start[1] <= tbl_rd_data[11:8];
          csi_start[0] <= tbl_rd_data[15:12];
          csi_start[1] <= tbl_rd_data[19:16];
          ack_mode     <= tbl_rd_data[21:20];
        end else if (capture_item < 5'(READ_SYMBOL)) begin
          g_value[capture_item[2:1] - 2'd1][capture_item[0]] <= tbl_rd_data[G_BITS-1:0];
          // CSI always, HARQ-ACK only when it takes data REs
          if (capture_item >= 5'd6 || (capture_item >= 5'd4 && ack_mode == ACK_NORMAL))
            uci_llrs <= uci_llrs + (G_BITS+4)'(tbl_rd_data[G_BITS-1:0]);
        end else if (capture_item < 5'(READ_CODE)) begin
          // Symbols past SYMBOLS are kept out of every count
          dmrs[read_symbol]                   <= tbl_rd_data[12] && symbol_in_slot;
          nonempty[read_symbol]               <= symbol_res_read != '0;
          `PLAN_WRITE(dmrs[read_symbol], tbl_rd_data[12] && symbol_in_slot)
          `PLAN_WRITE(nonempty[read_symbol], symbol_res_read != '0)
          total_llrs <= total_llrs + (G_BITS+4)'(symbol_llrs_read);
        end else if (capture_item < 5'(READ_SCRAMBLE)) begin
          if (capture_item[0]) block_word[capture_item[2:1]] <= tbl_rd_data[13:0];
          else                 code_word[capture_item[2:1]]  <= tbl_rd_data[11:0];
        end else begin
          c_init <= tbl_rd_data[30:0];
        end
      end

      // G granularity, two stages behind the capture
      check_valid <= capture_valid[1] && state != IDLE && !restart &&
                     capture_item >= 5'(READ_G) && capture_item < 5'(READ_SYMBOL);
      check_low   <= (tbl_rd_data[G_BITS-1:0] & ((G_BITS'(1) << re_shift) - 1'b1)) != '0;
      check_high  <= tbl_rd_data[G_BITS-1:0] >> re_shift;
      fold_valid  <= check_valid && !restart;
      fold_low    <= check_low;
      fold_sum    <= 8'(check_high[5:0]) + 8'(check_high[11:6]) + 8'(check_high[17:12])
                   + 8'(check_high[20:18]);
      if (fold_valid && (fold_low || residue_bad)) g_bad <= 1'b1;

      if (restart) begin
        state <= IDLE;
      end else begin
        case (state)
          // ------------------------------------------------------------------
          IDLE: begin
            if (target_valid && desc_valid[target_entry] && tables_valid && !just_taken) begin
              state       <= READ;
              gen         <= build_gen;
              plan_entry  <= target_entry;
              issue_index <= '0;
              captured    <= '0;
              total_llrs  <= '0;
              uci_llrs    <= '0;
              g_bad       <= 1'b0;
              fit_bad     <= 1'b0;
            end
          end

          // ------------------------------------------------------------------
          // The scan waits for every symbol word
          READ: begin
            if (captured >= 5'(READ_CODE)) begin
              g_stage[0] <= (ack_mode == ACK_RESERVED) ? g_value[0]
                          : (ack_mode == ACK_NORMAL)   ? g_value[1] : '0;
              g_stage[1] <= g_value[2];
              g_stage[2] <= g_value[3];
              g_stage[3] <= (ack_mode == ACK_RESERVED) ? g_value[1] : '0;
              stage_used[0] <= (ack_mode == ACK_RESERVED && g_value[0] != '0) ||
                               (ack_mode == ACK_NORMAL && g_value[1] != '0);
              stage_used[1] <= g_value[2] != '0;
              stage_used[2] <= g_value[3] != '0;
              stage_used[3] <= ack_mode == ACK_RESERVED && g_value[1] != '0;
              state <= SCAN_START;
            end
          end

          // ------------------------------------------------------------------
          SCAN_START: begin
            symbol      <= '0;
            stage_index <= first_stage;
            taken       <= '0;
            taken_llrs  <= '0;
            load_symbol();
            // With HOP2_START at 0 the scan never enters hop 1
            if (hopping && hop2_start == '0 &&
                (g_stage[0][0] | g_stage[1][0] | g_stage[2][0] | g_stage[3][0]) != '0)
              fit_bad <= 1'b1;
            state <= (layout_bad || stage_used == '0) ? FINISH : SCAN;
          end

          // ------------------------------------------------------------------
          // One stage of one symbol: a stage with nothing to place in this
          // symbol is done here, any other goes on to the decision
          SCAN: begin
            if (!active) begin
              if (!stage_index[1]) begin
                taken[stage_index[0]]      <= '0;
                taken_llrs[stage_index[0]] <= '0;
              end
              left[stage_index] <= left_now;
              if (hop_last && left_now != '0) fit_bad <= 1'b1;
              advance_scan();
            end else begin
              step_left       <= left_now;
              step_round_up   <= left_now + G_BITS'(re_llrs) - 1'b1;
              step_avail      <= avail;
              step_avail_llrs <= avail_llrs;
              state           <= DECIDE;
            end
          end

          // ------------------------------------------------------------------
          DECIDE: begin
            if (fits) begin
              if (!stage_index[1]) begin
                taken[stage_index[0]]      <= step_avail;
                taken_llrs[stage_index[0]] <= step_avail_llrs;
              end
              left[stage_index] <= step_rest[G_BITS-1:0];
              if (!exact && hop_last) fit_bad <= 1'b1;
              state <= SCAN;
              advance_scan();
            end else begin
              // Last symbol of this stage in this hop
              left[stage_index] <= '0;
              if (re_triple != 2'd0) begin
                divide_start    <= 1'b1;
                divide_dividend <= 18'(step_round_up);
                divide_divisor  <= 18'(re_llrs);
                state           <= DIVIDE_HITS;
              end else begin
                if (!stage_index[1]) begin
                  taken[stage_index[0]]      <= RE_BITS'(step_hits);
                  taken_llrs[stage_index[0]] <= SYM_LLR_BITS'(step_hits << re_shift);
                end
                if (multiple_hits) begin
                  divide_start    <= 1'b1;
                  divide_dividend <= 18'(step_avail_llrs);
                  divide_divisor  <= 18'(step_left);
                  state           <= DIVIDE_STEP;
                end else begin
                  state <= SCAN;
                  advance_scan();
                end
              end
            end
          end

          // ------------------------------------------------------------------
          DIVIDE_HITS: begin
            if (divide_done) begin
              if (!stage_index[1]) begin
                taken[stage_index[0]]      <= RE_BITS'(divide_quotient);
                taken_llrs[stage_index[0]] <= SYM_LLR_BITS'(step_round_up
                                                           - G_BITS'(divide_remainder));
              end
              if (divide_quotient > 18'd1) begin
                divide_start    <= 1'b1;
                divide_dividend <= 18'(step_avail_llrs);
                divide_divisor  <= 18'(step_left);
                state           <= DIVIDE_STEP;
              end else begin
                state <= SCAN;
                advance_scan();
              end
            end
          end

          // ------------------------------------------------------------------
          DIVIDE_STEP: begin
            if (divide_done) begin
              state <= SCAN;
              advance_scan();
            end
          end

          // ------------------------------------------------------------------
          FINISH: begin
            if (reads_done && !fold_valid && !check_valid) begin
              `PLAN_WRITE(params.slot, slot_number)
              `PLAN_WRITE(params.entry, plan_entry)
              `PLAN_WRITE(params.data_count, 24'(total_llrs - uci_llrs))
              `PLAN_WRITE(params.total_llrs, total_word)
              `PLAN_WRITE(params.trace_quota, tenth_last(tenth_b, total_word[4:0]))
              `PLAN_WRITE(params.ack,
                          field_params(code_word[0][5:0], code_word[0][11:8], block_word[0], g_value[1][0], g_value[1][1], qm_code))
              `PLAN_WRITE(params.csi1,
                          field_params(code_word[1][5:0], code_word[1][11:8], block_word[1], g_value[2][0], g_value[2][1], qm_code))
              `PLAN_WRITE(params.csi2,
                          field_params(code_word[2][5:0], code_word[2][11:8], block_word[2], g_value[3][0], g_value[3][1], qm_code))
              `PLAN_WRITE(bad, layout_bad || code_bad || g_bad || fit_bad)
              `PLAN_WRITE(re_shift, re_shift)
              `PLAN_WRITE(re_triple, re_triple)
              `PLAN_WRITE(qm_code, qm_code)
              `PLAN_WRITE(ack_mode, ack_mode)
              `PLAN_WRITE(hopping, hopping)
              `PLAN_WRITE(hop2_start, hop2_start)
              `PLAN_WRITE(ack_start, ack_start)
              `PLAN_WRITE(csi_start, csi_start)
              for (int field = 0; field < 3; field++)
                `PLAN_WRITE(polar[field], code_word[field][2:0] == CODE_POLAR)
              `PLAN_WRITE(first_symbol, first_symbol)
              `PLAN_WRITE(last_symbol, last_symbol)
              `PLAN_WRITE(x2_start, x2_jump(c_init))
              `PLAN_WRITE(stage, build_stage)
              for (int field = 0; field < 3; field++)
                field_length[field] <= g_value[field + 1][0] + g_value[field + 1][1];
              state <= VERIFY;
            end
          end

          // ------------------------------------------------------------------
          VERIFY: begin
            if (field_bad) `PLAN_WRITE(bad, 1'b1)
            `PLAN_WRITE(first_llrs, lookup_llrs)
            state <= DONE;
          end

          default: ;
        endcase
      end
    end
  end

  // Every slot reaches FINISH through SCAN_START, which sets every entry, so
  // the table needs no reset.
  always_ff @(posedge clk) begin
    for (int index = 0; index < STAGES; index++) begin
      for (int hop_index = 0; hop_index < 2; hop_index++) begin
        logic selected;
        selected = !restart && stage_index == 2'(index) && hop == 1'(hop_index);
        if (clear_table || (selected && write_present))
          build_stage[index][hop_index].present <= entry_data.present;
        if (clear_table || (selected && write_last))
          build_stage[index][hop_index].last <= entry_data.last;
        if (clear_table || (selected && write_hits))
          build_stage[index][hop_index].hits <= entry_data.hits;
        if (clear_table || (selected && write_step))
          build_stage[index][hop_index].step <= entry_data.step;
      end
    end
  end

  // --------------------------------------------------------------------------
  // LLRs per symbol
  // --------------------------------------------------------------------------
  // Kept in LUT RAM, which replaces a 28-word register file and its read
  // select. Every symbol word writes its entry, so a plan never reads an
  // entry of an older slot.
  logic [SYM_LLR_BITS-1:0] llrs_table [32];

  always_ff @(posedge clk) begin
    if (capture_valid[1] && state != IDLE && capture_item >= 5'(READ_SYMBOL) &&
        capture_item < 5'(READ_CODE))
      llrs_table[{gen, read_symbol}] <= symbol_llrs_read;
  end

  assign llrs_value = llrs_table[{llrs_gen, llrs_symbol}];

  // Values of the next symbol
  task automatic load_symbol();
    symbol_res  <= dmrs[next_symbol] ? '0 : lookup_res;
    symbol_llrs <= dmrs[next_symbol] ? '0 : lookup_llrs;
    hop         <= next_hop;
    hop_entry   <= (next_symbol == 4'd0) || (hopping && next_symbol == hop2_start);
    hop_last    <= ({1'b0, next_symbol} == symbols - 5'd1) ||
                   (hopping && next_symbol == hop2_start - 4'd1);
    slot_last   <= {1'b0, next_symbol} == symbols - 5'd1;
    ack_open    <= next_symbol >= ack_start[next_hop];
    csi_open    <= next_symbol >= csi_start[next_hop];
  endtask

  // Next stage, then next symbol
  task automatic advance_scan();
    if (later_found) begin
      stage_index <= later_stage;
    end else begin
      stage_index <= first_stage;
      taken       <= '0;
      taken_llrs  <= '0;
      if (slot_last) begin
        state <= FINISH;
      end else begin
        symbol <= next_symbol;
        load_symbol();
      end
    end
  endtask

endmodule

`undef PLAN_WRITE
