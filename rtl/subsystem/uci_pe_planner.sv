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
  input  logic [DESC_ENTRIES-1:0] desc_valid,
  input  logic                    tables_valid,

  output logic                    tbl_rd_en,
  output logic [11:0]             tbl_rd_addr,
  input  logic [31:0]             tbl_rd_data,

  output logic                    plan_ready,
  output logic [3:0]              plan_entry,
  output slot_plan_t              plan
);

  typedef enum logic [2:0] {
    IDLE, READ, CHECK, SCAN, DIVIDE_HITS, DIVIDE_STEP, JUMP, DONE
  } state_t;

  localparam int READS          = 35;
  localparam int WORD_SCRAMBLE  = 34;
  localparam logic [11:0] DESC_BASE     = 12'h400;
  localparam logic [11:0] SCRAMBLE_BASE = 12'h080;

  state_t state;

  // --------------------------------------------------------------------------
  // Restart on any change of target or tables
  // --------------------------------------------------------------------------
  logic stale;

  assign stale = (state != IDLE) &&
                 (!target_valid || target_entry != plan_entry ||
                  !desc_valid[plan_entry] || !tables_valid);

  assign plan_ready = (state == DONE) && !stale;

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------
  logic [7:0]                        slot_number;
  logic [2:0]                        qm_code;
  logic [1:0]                        layers_code;
  logic [4:0]                        symbols;
  logic [3:0]                        scramble_index;
  logic [MAX_SYMBOLS-1:0][RE_BITS-1:0] re_count;
  logic [3:0][1:0][G_BITS-1:0]       g_value;     // reserved, ACK, CSI1, CSI2 per hop
  logic [2:0][31:0]                  code_word;
  logic [2:0][13:0]                  block_word;
  logic [30:0]                       c_init;
  logic [G_BITS+3:0]                 total_llrs;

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
  logic [5:0] issue_index;
  logic [1:0] capture_valid;
  logic [1:0][5:0] capture_index;

  always_comb begin
    tbl_rd_en   = (state == READ) && (issue_index < 6'(READS)) && !stale;
    tbl_rd_addr = (issue_index == 6'(WORD_SCRAMBLE))
                ? SCRAMBLE_BASE + {8'd0, scramble_index}
                : DESC_BASE + {2'd0, plan_entry, 6'd0} + {6'd0, issue_index};
  end

  logic                    symbol_in_slot;
  logic [RE_BITS-1:0]      symbol_res_read;
  logic [SYM_LLR_BITS-1:0] symbol_llrs_read;

  always_comb begin
    symbol_in_slot   = {1'b0, capture_index[1][3:0] - 4'd2} < symbols;
    symbol_res_read  = symbol_in_slot ? tbl_rd_data[11:0] : '0;
    symbol_llrs_read = times_re(symbol_res_read, re_shift, re_triple);
  end

  // --------------------------------------------------------------------------
  // Scan state
  // --------------------------------------------------------------------------
  logic [3:0]               symbol;
  logic [1:0]               stage_index;
  logic [3:0][G_BITS-1:0]   left;          // LLRs still to place per stage
  logic [1:0][RE_BITS-1:0]  taken;          // REs taken in this symbol by stages 0 and 1
  logic [1:0][SYM_LLR_BITS-1:0] taken_llrs;
  logic [SYM_LLR_BITS-1:0]  divide_avail;
  logic [G_BITS-1:0]        divide_left;

  // Step inputs
  logic                     hop;
  logic                     hop_entry;
  logic                     enabled;
  logic [G_BITS-1:0]        hop_g;
  logic [G_BITS-1:0]        left_now;
  logic [RE_BITS-1:0]       avail;
  logic [SYM_LLR_BITS-1:0]  avail_llrs;
  logic [RE_BITS-1:0]       symbol_res;
  logic [SYM_LLR_BITS-1:0]  symbol_llrs;
  logic                     active;
  logic                     fits;
  logic [G_BITS-1:0]        round_up;
  logic                     multiple_hits;

  // Symbol values, registered when the scan moves to a symbol so that the
  // symbol select stays out of the step logic
  logic                    next_hop, next_hop_entry, next_ack_open, next_csi_open;
  logic [RE_BITS-1:0]      next_res;
  logic [SYM_LLR_BITS-1:0] next_llrs;
  logic                    ack_open, csi_open;

  logic [3:0] next_symbol;
  logic       step_done;
  logic       symbol_advance;

  always_comb begin
    next_symbol = (state == CHECK) ? 4'd0 : symbol + 1'b1;
    next_hop       = plan.hopping && (next_symbol >= plan.hop2_start);
    next_hop_entry = (next_symbol == 4'd0) || (plan.hopping && next_symbol == plan.hop2_start);
    next_ack_open  = next_symbol >= plan.ack_start[next_hop];
    next_csi_open  = next_symbol >= plan.csi_start[next_hop];
    next_res    = plan.dmrs[next_symbol] ? '0 : re_count[next_symbol];
    next_llrs   = plan.dmrs[next_symbol] ? '0 : plan.sym_llrs[next_symbol];
  end


  always_comb begin
    case (stage_index)
      2'd0:    enabled = (plan.ack_mode == ACK_RESERVED) || (plan.ack_mode == ACK_NORMAL);
      2'd3:    enabled = (plan.ack_mode == ACK_RESERVED);
      default: enabled = 1'b1;
    endcase

    case (stage_index)
      2'd0:    hop_g = (plan.ack_mode == ACK_RESERVED) ? g_value[0][hop] : g_value[1][hop];
      2'd1:    hop_g = g_value[2][hop];
      2'd2:    hop_g = g_value[3][hop];
      default: hop_g = g_value[1][hop];
    endcase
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
                   - ((plan.ack_mode == ACK_NORMAL) ? taken[0] : '0);
        avail_llrs = symbol_llrs - taken_llrs[1]
                   - ((plan.ack_mode == ACK_NORMAL) ? taken_llrs[0] : '0);
      end
      default: begin
        avail      = taken[0];
        avail_llrs = taken_llrs[0];
      end
    endcase

    active   = enabled && ((stage_index == 2'(STAGE_CSI1) || stage_index == 2'(STAGE_CSI2))
                           ? csi_open : ack_open) && (left_now != '0);
    fits     = left_now >= G_BITS'(avail_llrs);
    round_up = left_now + G_BITS'(re_llrs) - 1'b1;
    multiple_hits = (round_up >> re_shift) > G_BITS'(1);
  end

  // Stages with nothing to place are skipped
  logic [3:0] stage_used;
  logic [1:0] first_stage, later_stage;
  logic       later_found;

  always_comb begin
    stage_used[0] = (plan.ack_mode == ACK_RESERVED && g_value[0] != '0) ||
                    (plan.ack_mode == ACK_NORMAL && g_value[1] != '0);
    stage_used[1] = g_value[2] != '0;
    stage_used[2] = g_value[3] != '0;
    stage_used[3] = plan.ack_mode == ACK_RESERVED && g_value[1] != '0;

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
  logic bad_descriptor;

  always_comb begin
    bad_descriptor = (qm_code > 3'd4) || (symbols == 5'd0) || (symbols > 5'd14);
    if ({1'b0, plan.hop2_start} >= symbols || {1'b0, plan.ack_start[0]} >= symbols ||
        {1'b0, plan.ack_start[1]} >= symbols || {1'b0, plan.csi_start[0]} >= symbols ||
        {1'b0, plan.csi_start[1]} >= symbols)
      bad_descriptor = 1'b1;
    for (int field = 0; field < 3; field++) begin
      if (code_word[field][2:0] > 3'd4) bad_descriptor = 1'b1;
      if (code_word[field][2:0] == CODE_POLAR) begin
        if (block_word[field] > 14'(POLAR_MAX_E)) bad_descriptor = 1'b1;
        if (code_word[field][11:8] < 4'd5 || code_word[field][11:8] > 4'd10)
          bad_descriptor = 1'b1;
        if (({8'd0, block_word[field]} << code_word[field][3]) >
            {1'b0, g_value[field + 1][0]} + {1'b0, g_value[field + 1][1]})
          bad_descriptor = 1'b1;
      end
    end
  end

  // Same conditions as the calls of advance_scan below
  always_comb begin
    step_done = ((state == SCAN) && (!active || fits || (re_triple == 2'd0 && !multiple_hits)))
             || ((state == DIVIDE_HITS) && divide_done && divide_quotient <= 18'd1)
             || ((state == DIVIDE_STEP) && divide_done);
    symbol_advance = step_done && !stale && !later_found && ({1'b0, symbol} != symbols - 5'd1);
  end

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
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
      hop         <= 1'b0;
      hop_entry   <= 1'b0;
      ack_open    <= 1'b0;
      csi_open    <= 1'b0;
      symbol_res  <= '0;
      symbol_llrs <= '0;
    end else if (state == CHECK || symbol_advance) begin
      hop         <= next_hop;
      hop_entry   <= next_hop_entry;
      ack_open    <= next_ack_open;
      csi_open    <= next_csi_open;
      symbol_res  <= next_res;
      symbol_llrs <= next_llrs;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      plan_entry     <= '0;
      plan           <= '0;
      issue_index    <= '0;
      capture_valid  <= '0;
      capture_index  <= '0;
      slot_number    <= '0;
      qm_code        <= '0;
      layers_code    <= '0;
      symbols        <= '0;
      scramble_index <= '0;
      re_count       <= '0;
      g_value        <= '0;
      code_word      <= '0;
      block_word     <= '0;
      c_init         <= '0;
      total_llrs     <= '0;
      symbol         <= '0;
      stage_index    <= '0;
      left           <= '0;
      taken          <= '0;
      taken_llrs     <= '0;
      divide_avail   <= '0;
      divide_left    <= '0;
      divide_start   <= 1'b0;
      divide_dividend <= '0;
      divide_divisor <= '0;
    end else begin
      divide_start <= 1'b0;

      // Read pipeline tags
      capture_valid <= {capture_valid[0], tbl_rd_en};
      capture_index <= {capture_index[0], issue_index};
      if (tbl_rd_en) issue_index <= issue_index + 1'b1;

      if (stale) begin
        state <= IDLE;
      end else begin
        case (state)
          // ------------------------------------------------------------------
          IDLE: begin
            if (target_valid && desc_valid[target_entry] && tables_valid) begin
              state       <= READ;
              plan_entry  <= target_entry;
              issue_index <= '0;
              total_llrs  <= '0;
            end
          end

          // ------------------------------------------------------------------
          READ: begin
            if (capture_valid[1]) begin
              case (capture_index[1])
                6'd0: begin
                  slot_number     <= tbl_rd_data[7:0];
                  qm_code         <= tbl_rd_data[10:8];
                  layers_code     <= tbl_rd_data[13:12];
                  symbols         <= {1'b0, tbl_rd_data[19:16]};
                  plan.hopping    <= tbl_rd_data[20];
                  scramble_index  <= tbl_rd_data[27:24];
                end
                6'd1: begin
                  plan.hop2_start   <= tbl_rd_data[3:0];
                  plan.ack_start[0] <= tbl_rd_data[7:4];
                  plan.ack_start[1] <= tbl_rd_data[11:8];
                  plan.csi_start[0] <= tbl_rd_data[15:12];
                  plan.csi_start[1] <= tbl_rd_data[19:16];
                  plan.ack_mode     <= tbl_rd_data[21:20];
                end
                6'd16, 6'd17, 6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23:
                  g_value[capture_index[1][2:1]][capture_index[1][0]] <= tbl_rd_data[G_BITS-1:0];
                6'd24: code_word[0]  <= tbl_rd_data;
                6'd25: block_word[0] <= tbl_rd_data[13:0];
                6'd28: code_word[1]  <= tbl_rd_data;
                6'd29: block_word[1] <= tbl_rd_data[13:0];
                6'd32: code_word[2]  <= tbl_rd_data;
                6'd33: block_word[2] <= tbl_rd_data[13:0];
                6'd34: begin
                  c_init <= tbl_rd_data[30:0];
                  state  <= CHECK;
                end
                default: begin
                  // Symbols past SYMBOLS are kept out of every count
                  if (capture_index[1] >= 6'd2 && capture_index[1] < 6'd16) begin
                    re_count[capture_index[1][3:0] - 4'd2]      <= symbol_res_read;
                    plan.dmrs[capture_index[1][3:0] - 4'd2]     <= tbl_rd_data[12] && symbol_in_slot;
                    plan.sym_llrs[capture_index[1][3:0] - 4'd2] <= symbol_llrs_read;
                    plan.nonempty[capture_index[1][3:0] - 4'd2] <= symbol_res_read != '0;
                    total_llrs <= total_llrs + (G_BITS+4)'(symbol_llrs_read);
                  end
                end
              endcase
            end
          end

          // ------------------------------------------------------------------
          CHECK: begin
            plan.bad       <= bad_descriptor;
            plan.re_shift  <= re_shift;
            plan.re_triple <= re_triple;
            plan.qm_code   <= qm_code;
            for (int field = 0; field < 3; field++)
              plan.polar[field] <= code_word[field][2:0] == CODE_POLAR;
            plan.first_symbol <= '0;
            plan.last_symbol  <= '0;
            for (int index = MAX_SYMBOLS - 1; index >= 0; index--) begin
              if (plan.nonempty[index]) plan.first_symbol <= 4'(index);
            end
            for (int index = 0; index < MAX_SYMBOLS; index++) begin
              if (plan.nonempty[index]) plan.last_symbol <= 4'(index);
            end

            plan.params.slot       <= slot_number;
            plan.params.entry      <= plan_entry;
            plan.params.data_count <= 24'(total_llrs)
              - 24'(g_value[2][0]) - 24'(g_value[2][1])
              - 24'(g_value[3][0]) - 24'(g_value[3][1])
              - ((plan.ack_mode == ACK_NORMAL) ? 24'(g_value[1][0]) + 24'(g_value[1][1]) : 24'd0);
            plan.params.ack  <= field_params(code_word[0][5:0], code_word[0][11:8], block_word[0],
                                             g_value[1][0], g_value[1][1], qm_code);
            plan.params.csi1 <= field_params(code_word[1][5:0], code_word[1][11:8], block_word[1],
                                             g_value[2][0], g_value[2][1], qm_code);
            plan.params.csi2 <= field_params(code_word[2][5:0], code_word[2][11:8], block_word[2],
                                             g_value[3][0], g_value[3][1], qm_code);

            for (int index = 0; index < STAGES; index++) begin
              for (int hop_index = 0; hop_index < 2; hop_index++) begin
                plan.stage[index][hop_index] <= '{present: 1'b0, last: 4'hF,
                                                  hits: HITS_ALL, step: 12'd1};
              end
            end
            symbol      <= '0;
            stage_index <= first_stage;
            taken       <= '0;
            taken_llrs  <= '0;
            state       <= (bad_descriptor || stage_used == '0) ? JUMP : SCAN;
          end

          // ------------------------------------------------------------------
          SCAN: begin
            if (hop_entry) plan.stage[stage_index][hop].present <= enabled && (hop_g != '0);

            if (!active) begin
              if (!stage_index[1]) begin
                taken[stage_index[0]]      <= '0;
                taken_llrs[stage_index[0]] <= '0;
              end
              left[stage_index] <= left_now;
              advance_scan();
            end else if (fits) begin
              if (!stage_index[1]) begin
                taken[stage_index[0]]      <= avail;
                taken_llrs[stage_index[0]] <= avail_llrs;
              end
              left[stage_index] <= left_now - G_BITS'(avail_llrs);
              if (left_now == G_BITS'(avail_llrs))
                plan.stage[stage_index][hop] <= '{present: 1'b1, last: symbol,
                                                  hits: avail, step: 12'd1};
              advance_scan();
            end else begin
              // Last symbol of this stage in this hop
              left[stage_index] <= '0;
              divide_avail      <= avail_llrs;
              divide_left       <= left_now;
              plan.stage[stage_index][hop].last <= symbol;
              plan.stage[stage_index][hop].step <= 12'd1;
              if (re_triple != 2'd0) begin
                divide_start    <= 1'b1;
                divide_dividend <= 18'(round_up);
                divide_divisor  <= 18'(re_llrs);
                state           <= DIVIDE_HITS;
              end else begin
                plan.stage[stage_index][hop].hits <= RE_BITS'(round_up >> re_shift);
                if (!stage_index[1]) begin
                  taken[stage_index[0]]      <= RE_BITS'(round_up >> re_shift);
                  taken_llrs[stage_index[0]] <= SYM_LLR_BITS'((round_up >> re_shift) << re_shift);
                end
                if (multiple_hits) begin
                  divide_start    <= 1'b1;
                  divide_dividend <= 18'(avail_llrs);
                  divide_divisor  <= 18'(left_now);
                  state           <= DIVIDE_STEP;
                end else begin
                  advance_scan();
                end
              end
            end
          end

          // ------------------------------------------------------------------
          DIVIDE_HITS: begin
            if (divide_done) begin
              plan.stage[stage_index][hop].hits <= RE_BITS'(divide_quotient);
              if (!stage_index[1]) begin
                taken[stage_index[0]]      <= RE_BITS'(divide_quotient);
                taken_llrs[stage_index[0]] <= SYM_LLR_BITS'(divide_left + G_BITS'(re_llrs) - 1'b1
                                                         - G_BITS'(divide_remainder));
              end
              if (divide_quotient > 18'd1) begin
                divide_start    <= 1'b1;
                divide_dividend <= 18'(divide_avail);
                divide_divisor  <= 18'(divide_left);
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
              plan.stage[stage_index][hop].step <=
                (divide_quotient > 18'(HITS_ALL)) ? HITS_ALL : RE_BITS'(divide_quotient);
              state <= SCAN;
              advance_scan();
            end
          end

          // ------------------------------------------------------------------
          JUMP: begin
            plan.x2_start <= x2_jump(c_init);
            state         <= DONE;
          end

          default: ;
        endcase
      end
    end
  end

  // Next stage, then next symbol
  task automatic advance_scan();
    if (later_found) begin
      stage_index <= later_stage;
    end else begin
      stage_index <= first_stage;
      taken       <= '0;
      taken_llrs  <= '0;
      if ({1'b0, symbol} == symbols - 5'd1) state <= JUMP;
      else                                  symbol <= next_symbol;
    end
  endtask

endmodule
