// ============================================================================
// uci_position_engine.sv : slot planner, RE classifier, expander, descrambler
// ============================================================================

module uci_position_engine
  import uci_pkg::*;
  import uci_pe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // LLR input
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [WORD_BITS-1:0]    in_llr,
  input  logic [4:0]              in_count,
  input  logic                    in_sos,
  input  logic [SLOT_BITS-1:0]    in_slot,
  input  logic                    in_eosym,
  input  logic                    in_abort,

  // Engine output stream
  output logic                    pe_valid,
  output logic [4:0]              pe_count,
  output logic [WORD_BITS-1:0]    pe_llr,
  output logic [31:0]             pe_dest,
  output logic [15:0]             pe_punct,
  output logic [31:0]             pe_punct_dest,
  output logic [31:0]             pe_ph,
  output logic [31:0]             pe_punct_ph,
  output logic                    pe_sos,
  output logic                    pe_eos,
  output logic                    pe_abort,
  output abort_cause_t            pe_abort_cause,
  output slot_params_t            pe_params,
  output logic [3:0]              pe_symbol,
  output logic                    pe_eosym,

  // Tables
  output logic                    tbl_rd_en,
  output logic [11:0]             tbl_rd_addr,
  input  logic [31:0]             tbl_rd_data,
  input  logic [DESC_ENTRIES-1:0] desc_valid,
  input  logic                    tables_valid,
  input  logic                    core_enable,
  output logic                    desc_release,
  output logic [3:0]              desc_release_entry,
  output logic [DESC_ENTRIES-1:0] desc_held,

  // Flow control and flush
  input  logic                    ring_room,
  input  logic [2:0]              field_room,
  output logic [2:0]              field_claim,
  input  logic                    flush,
  input  abort_cause_t            flush_cause,

  // Counter events
  output logic                    input_open,
  output logic                    count_abort_idle,
  output logic                    count_drop_word,
  output logic [SLOT_BITS-1:0]    last_abort_slot,
  output abort_cause_t            last_abort_cause,
  output logic                    last_abort_valid
);

  // ==========================================================================
  // Word record carried down the pipeline
  // ==========================================================================
  typedef struct packed {
    logic                 valid;
    logic                 sos;
    logic                 eos;
    logic                 aborted;
    logic [7:0]           cause;
    logic                 gen;
    logic                 uses_plan;
    logic [SLOT_BITS-1:0] slot;
    logic [3:0]           entry;
    logic [3:0]           symbol;
    logic                 eosym;
    logic                 first;
    logic [4:0]           count;
    logic [4:0]           phase;
    logic [WORD_BITS-1:0] llr;
    logic [15:0]          bits;
    logic [15:0]          bits_before;
  } word_t;

  localparam int WORD_W = $bits(word_t);

  // ==========================================================================
  // Planner and plan store
  // ==========================================================================
  logic             target_valid;
  logic [3:0]       target_entry;
  logic             accept;
  logic             plan_ready;
  logic [3:0]       plan_entry;
  slot_plan_t [1:0] store;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_plan_t       plan;
  /* verilator lint_on UNUSEDSIGNAL */

  // Two plans, one per slot generation. A plan is held from its slot start
  // until the end of the slot leaves the pipeline, and the planner builds
  // the next slot's plan in the other one.
  logic [1:0] store_busy;
  logic       alloc_gen;

  // LLR count of the symbol after the one in progress
  logic                    check_gen;
  logic [3:0]              next_symbol;
  logic [SYM_LLR_BITS-1:0] next_llrs;

  uci_pe_planner u_planner (
    .clk          (clk),
    .rst_n        (rst_n),
    .target_valid (target_valid),
    .target_entry (target_entry),
    .plan_taken   (accept && in_sos),
    .desc_valid   (desc_valid),
    .tables_valid (tables_valid),
    .tbl_rd_en    (tbl_rd_en),
    .tbl_rd_addr  (tbl_rd_addr),
    .tbl_rd_data  (tbl_rd_data),
    .build_gen    (alloc_gen),
    .build_free   (!store_busy[alloc_gen]),
    .plan_ready   (plan_ready),
    .plan_entry   (plan_entry),
    .plans        (store),
    .llrs_gen     (check_gen),
    .llrs_symbol  (next_symbol),
    .llrs_value   (next_llrs)
  );

  assign plan = store[alloc_gen];

  // ==========================================================================
  // Input state
  // ==========================================================================
  logic                    running;
  logic                    open;
  logic                    cur_gen;
  logic [3:0]              cur_entry;
  logic [SLOT_BITS-1:0]    cur_slot;
  logic [3:0]              cur_symbol;
  logic [SYM_LLR_BITS-1:0] cur_remaining;
  logic                    cur_first;
  logic [4:0]              cur_phase;
  logic [3:0]              base_entry;

  // An in_abort that comes with a word ends the slot in the next cycle, so
  // the abort never shares a cycle with a word.
  logic                    pend_abort;
  logic                    pend_gen;
  logic [SLOT_BITS-1:0]    pend_slot;
  logic [3:0]              pend_entry;

  // --------------------------------------------------------------------------
  // Planner target: the presented slot, else the next valid entry in ring order
  // --------------------------------------------------------------------------
  logic       sos_presented;
  logic [3:0] sos_entry;
  logic       ring_found;
  logic [3:0] ring_entry;

  assign sos_presented = in_valid && in_sos && !open;
  assign sos_entry     = in_slot[3:0];

  always_comb begin
    logic [3:0] candidate;
    ring_found = 1'b0;
    ring_entry = '0;
    for (int step = 15; step >= 1; step--) begin
      candidate = base_entry + 4'(step);
      if (desc_valid[candidate]) begin
        ring_found = 1'b1;
        ring_entry = candidate;
      end
    end
  end

  // The target reaches the planner a cycle late, which keeps the ring search
  // out of the in_ready path. The planner leaves a taken plan by itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
      target_entry <= '0;
    end else if (sos_presented) begin
      target_valid <= desc_valid[sos_entry];
      target_entry <= sos_entry;
    end else begin
      target_valid <= ring_found;
      target_entry <= ring_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Slot start decision
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] { START_WAIT, START_NODESC, START_BADDESC, START_SLOT } start_t;

  start_t start_kind;
  logic   admit;
  logic   sos_ready;

  always_comb begin
    admit = running && tables_valid && core_enable && ring_room && !flush && !open;
    if (!desc_valid[sos_entry])                   start_kind = START_NODESC;
    else if (!plan_ready || plan_entry != sos_entry) start_kind = START_WAIT;
    else if (plan.params.slot != in_slot)         start_kind = START_NODESC;
    else if (plan.bad)                            start_kind = START_BADDESC;
    else                                          start_kind = START_SLOT;

    case (start_kind)
      START_WAIT: sos_ready = 1'b0;
      START_SLOT: sos_ready = admit && !store_busy[alloc_gen] && ((plan.polar & ~field_room) == '0);
      default:    sos_ready = admit;
    endcase
  end

  assign in_ready   = running && !pend_abort && (in_sos ? sos_ready : (ring_room && !flush));
  assign input_open = open;

  // --------------------------------------------------------------------------
  // Length check of the presented word
  // --------------------------------------------------------------------------
  // Only an in_sos word can be taken while no slot is open, so the plan and
  // symbol of the check come from registers alone.
  logic                    start_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_plan_t              check_plan;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]              check_symbol;
  logic [SYM_LLR_BITS-1:0] check_remaining;
  logic                    check_first;
  logic [4:0]              word_phase;
  logic                    length_error;
  logic                    symbol_end;
  logic                    slot_end;

  assign accept     = in_valid && in_ready;
  assign start_slot = accept && in_sos && start_kind == START_SLOT;

  // The polar fields of a slot are claimed at admission, because its start
  // spends 14 cycles in this pipeline before the crossbar sees it.
  assign field_claim = start_slot ? plan.polar : '0;

  assign check_gen = open ? cur_gen : alloc_gen;

  always_comb begin
    check_plan = store[check_gen];
    if (open) begin
      check_symbol    = cur_symbol;
      check_remaining = cur_remaining;
      check_first     = cur_first;
      word_phase      = cur_phase;
    end else begin
      check_symbol    = check_plan.first_symbol;
      check_remaining = check_plan.first_llrs;
      check_first     = 1'b1;
      word_phase      = '0;
    end

    next_symbol = check_symbol;
    for (int index = MAX_SYMBOLS - 1; index >= 0; index--) begin
      if (check_plan.nonempty[index] && ABOVE_TABLE[check_symbol][index]) next_symbol = 4'(index);
    end
  end

  always_comb begin
    symbol_end   = check_remaining == SYM_LLR_BITS'(in_count);
    length_error = (check_remaining < SYM_LLR_BITS'(in_count)) || (symbol_end != in_eosym);
    slot_end     = symbol_end && check_symbol == check_plan.last_symbol;
  end

  // --------------------------------------------------------------------------
  // Descrambler bits for the presented word
  // --------------------------------------------------------------------------
  logic        word_emitted;
  logic [15:0] word_bits, word_bits_before;

  uci_pe_descrambler u_descrambler (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (start_slot),
    .x2_start    (plan.x2_start),
    .take        (word_emitted),
    .count       (in_count),
    .bits        (word_bits),
    .bits_before (word_bits_before)
  );

  // --------------------------------------------------------------------------
  // Input events
  // --------------------------------------------------------------------------
  word_t      event_word;
  logic       close_slot;
  logic       release_now;
  logic [3:0] release_entry;
  logic       abort_idle_now, drop_word_now;
  logic       defer_abort;

  always_comb begin
    event_word       = '0;
    event_word.gen   = open ? cur_gen : alloc_gen;
    event_word.slot  = open ? cur_slot : in_slot;
    event_word.entry = open ? cur_entry : sos_entry;
    event_word.symbol      = check_symbol;
    event_word.eosym       = symbol_end;
    event_word.first       = check_first;
    event_word.count       = in_count;
    event_word.phase       = word_phase;
    event_word.llr         = in_llr;
    event_word.bits        = word_bits;
    event_word.bits_before = word_bits_before;

    word_emitted   = 1'b0;
    defer_abort    = 1'b0;
    close_slot     = 1'b0;
    release_now    = 1'b0;
    release_entry  = open ? cur_entry : sos_entry;
    abort_idle_now = 1'b0;
    drop_word_now  = 1'b0;

    if (pend_abort) begin
      event_word.gen       = pend_gen;
      event_word.slot      = pend_slot;
      event_word.entry     = pend_entry;
      event_word.uses_plan = 1'b1;
      event_word.aborted     = 1'b1;
      event_word.cause     = ABORT_LINK;
      release_entry        = pend_entry;
      release_now          = 1'b1;
      abort_idle_now       = in_abort;
    end else if (open) begin
      event_word.uses_plan = 1'b1;
      if (flush) begin
        event_word.aborted = 1'b1;
        event_word.cause = flush_cause;
      end else if (in_abort && accept && !length_error) begin
        word_emitted = 1'b1;
        defer_abort  = 1'b1;
      end else if (in_abort) begin
        event_word.aborted = 1'b1;
        event_word.cause = ABORT_LINK;
      end else if (in_valid && in_sos) begin
        event_word.aborted = 1'b1;
        event_word.cause = ABORT_LENGTH;
      end else if (accept && length_error) begin
        event_word.aborted = 1'b1;
        event_word.cause = ABORT_LENGTH;
        drop_word_now    = 1'b1;
      end else if (accept) begin
        word_emitted   = 1'b1;
        event_word.eos = slot_end;
      end
      close_slot  = event_word.aborted || event_word.eos || defer_abort;
      release_now = event_word.aborted || event_word.eos;
    end else if (accept && in_sos) begin
      event_word.sos = 1'b1;
      case (start_kind)
        START_SLOT: begin
          event_word.uses_plan = 1'b1;
          if (length_error) begin
            event_word.aborted = 1'b1;
            event_word.cause = in_abort ? ABORT_LINK : ABORT_LENGTH;
            drop_word_now    = !in_abort;
          end else if (in_abort) begin
            word_emitted = 1'b1;
            defer_abort  = 1'b1;
          end else begin
            word_emitted   = 1'b1;
            event_word.eos = slot_end;
          end
          release_now = event_word.aborted || event_word.eos;
        end
        START_BADDESC: begin
          event_word.aborted = 1'b1;
          event_word.cause = ABORT_BADDESC;
          release_now      = 1'b1;
          abort_idle_now   = in_abort;
        end
        default: begin
          event_word.aborted = 1'b1;
          event_word.cause = ABORT_NODESC;
          abort_idle_now   = in_abort;
        end
      endcase
    end else begin
      abort_idle_now = in_abort;
      drop_word_now  = accept;
    end
    event_word.valid = word_emitted;
  end

  // --------------------------------------------------------------------------
  // Input state update
  // --------------------------------------------------------------------------
  word_t p1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running            <= 1'b0;
      open               <= 1'b0;
      cur_gen            <= 1'b0;
      cur_entry          <= '0;
      cur_slot           <= '0;
      cur_symbol         <= '0;
      cur_remaining      <= '0;
      cur_first          <= 1'b0;
      cur_phase          <= '0;
      base_entry         <= 4'hF;
      alloc_gen          <= 1'b0;
      pend_abort         <= 1'b0;
      pend_gen           <= 1'b0;
      pend_slot          <= '0;
      pend_entry         <= '0;
      p1                 <= '0;
      desc_release       <= 1'b0;
      desc_release_entry <= '0;
      count_abort_idle   <= 1'b0;
      count_drop_word    <= 1'b0;
      last_abort_valid   <= 1'b0;
      last_abort_slot    <= '0;
      last_abort_cause   <= ABORT_LINK;
    end else begin
      running            <= 1'b1;
      p1                 <= event_word;
      desc_release       <= release_now;
      desc_release_entry <= release_entry;
      count_abort_idle   <= abort_idle_now;
      count_drop_word    <= drop_word_now;
      last_abort_valid   <= event_word.aborted;
      last_abort_slot    <= event_word.slot;
      last_abort_cause   <= abort_cause_t'(event_word.cause);

      if (accept && in_sos) base_entry <= sos_entry;

      pend_abort <= defer_abort;
      if (defer_abort) begin
        pend_gen   <= event_word.gen;
        pend_slot  <= event_word.slot;
        pend_entry <= event_word.entry;
      end

      if (start_slot) begin
        cur_gen   <= alloc_gen;
        alloc_gen <= !alloc_gen;
        cur_entry <= sos_entry;
        cur_slot  <= in_slot;
        open      <= !(event_word.aborted || event_word.eos || defer_abort);
      end else if (close_slot) begin
        open <= 1'b0;
      end

      if (word_emitted) begin
        cur_phase <= 5'(re_mod(6'(word_phase) + 6'(in_count), check_plan.re_shift,
                               check_plan.re_triple));
        if (symbol_end) begin
          cur_symbol    <= next_symbol;
          cur_remaining <= next_llrs;
          cur_first     <= 1'b1;
        end else begin
          cur_symbol    <= check_symbol;
          cur_remaining <= check_remaining - SYM_LLR_BITS'(in_count);
          cur_first     <= 1'b0;
        end
      end
    end
  end

  // Descriptor entries in use
  // An entry is held from its slot start to its release, and an entry
  // released without being held shows for one cycle, so the register block
  // sees every release as a falling bit. A core reset drops every bit.
  logic [DESC_ENTRIES-1:0] holding;
  logic [DESC_ENTRIES-1:0] take_mask;
  logic [DESC_ENTRIES-1:0] release_mask;
  logic [DESC_ENTRIES-1:0] holding_next;

  assign take_mask    = start_slot ? DESC_ENTRIES'(1) << sos_entry : '0;
  assign release_mask = release_now ? DESC_ENTRIES'(1) << release_entry : '0;
  assign holding_next = (holding | take_mask) & ~release_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding   <= '0;
      desc_held <= '0;
    end else begin
      holding   <= holding_next;
      desc_held <= holding_next | (release_mask & ~holding);
    end
  end

  // Plan store
  logic       free_valid;
  logic       free_gen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_busy <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (start_slot && alloc_gen == 1'(index))
          store_busy[index] <= 1'b1;
        else if (free_valid && free_gen == 1'(index))
          store_busy[index] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Window of REs that start in the word
  // ==========================================================================
  word_t       p2;
  logic [15:0] p2_cand;
  // A word holds new_res = q + (phase == 0) RE starts, q the RE index of its
  // last lane, so the window is a thermometer code of q moved up by one lane
  // when the word starts on an RE.
  logic [5:0]  last_re;
  logic [15:0] below_last;
  logic [15:0] window_now;

  always_comb begin
    last_re = re_div(6'(p1.phase) + 6'(p1.count) - 6'd1,
                     store[p1.gen].re_shift, store[p1.gen].re_triple);
    below_last = BELOW_TABLE[last_re];
    if (!p1.valid)           window_now = '0;
    else if (p1.phase == '0) window_now = {below_last[14:0], 1'b1};
    else                     window_now = below_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2        <= '0;
      p2_cand   <= '0;
    end else begin
      p2        <= p1;
      p2_cand   <= store[p1.gen].dmrs[p1.symbol] ? '0 : window_now;
    end
  end

  // ==========================================================================
  // Classifier stages
  // ==========================================================================
  localparam int PAY0 = WORD_W + 16;
  localparam int PAY1 = PAY0 + 16;
  localparam int PAY2 = PAY1 + 32;

  logic [15:0]     hit_first, hit_csi1, hit_ack_rvd, hit_csi2;
  logic [PAY0-1:0] pay_first_out;
  logic [PAY1-1:0] pay_csi1_out;
  logic [PAY2-1:0] pay_csi2_out;

  // First stage: reserved REs or HARQ-ACK
  uci_pe_field_stage #(.PAYLOAD(PAY0), .CONTIGUOUS(1'b1)) u_stage_first (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (p2.valid),
    .in_first    (p2.first),
    .in_cand     (p2_cand),
    .in_rule     (symbol_rule(store[p2.gen], STAGE_FIRST, p2.symbol)),
    .in_payload  ({p2, p2_cand}),
    .out_hit     (hit_first),
    .out_payload (pay_first_out)
  );

  // Payload fields pass through these stages and are read only in part
  /* verilator lint_off UNUSEDSIGNAL */
  word_t       s1_word;
  word_t       s2_word;
  word_t       s3_word;
  logic [15:0] s3_cand;
  slot_plan_t  s3_plan;
  word_t       out_word;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [15:0] s1_cand;
  logic        s1_reserved;

  assign {s1_word, s1_cand} = pay_first_out;
  assign s1_reserved = store[s1_word.gen].ack_mode == ACK_RESERVED;

  // CSI part 1, with HARQ-ACK on reserved REs alongside
  uci_pe_field_stage #(.PAYLOAD(PAY1)) u_stage_csi1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (s1_word.valid),
    .in_first    (s1_word.first),
    .in_cand     (s1_cand & ~hit_first),
    .in_rule     (symbol_rule(store[s1_word.gen], STAGE_CSI1, s1_word.symbol)),
    .in_payload  ({pay_first_out, hit_first}),
    .out_hit     (hit_csi1),
    .out_payload (pay_csi1_out)
  );

  logic unused_ack_payload;

  uci_pe_field_stage #(.PAYLOAD(1)) u_stage_ack_rvd (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (s1_word.valid),
    .in_first    (s1_word.first),
    .in_cand     (s1_reserved ? hit_first : 16'd0),
    .in_rule     (symbol_rule(store[s1_word.gen], STAGE_ACK_RVD, s1_word.symbol)),
    .in_payload  (1'b0),
    .out_hit     (hit_ack_rvd),
    .out_payload (unused_ack_payload)
  );

  logic [15:0] s2_cand, s2_first_hit;
  logic        s2_normal;

  assign {s2_word, s2_cand, s2_first_hit} = pay_csi1_out;
  assign s2_normal = store[s2_word.gen].ack_mode == ACK_NORMAL;

  // CSI part 2, reserved REs included
  uci_pe_field_stage #(.PAYLOAD(PAY2)) u_stage_csi2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (s2_word.valid),
    .in_first    (s2_word.first),
    .in_cand     (s2_cand & ~(s2_normal ? s2_first_hit : 16'd0) & ~hit_csi1),
    .in_rule     (symbol_rule(store[s2_word.gen], STAGE_CSI2, s2_word.symbol)),
    .in_payload  ({pay_csi1_out, hit_csi1, hit_ack_rvd}),
    .out_hit     (hit_csi2),
    .out_payload (pay_csi2_out)
  );

  // ==========================================================================
  // RE classes
  // ==========================================================================
  logic [15:0]      s3_first_hit, s3_csi1_hit, s3_ack_rvd_hit;
  logic             s3_normal;
  logic [15:0][1:0] re_dest;
  logic [15:0]      re_punct, re_punct_csi2;

  assign {s3_word, s3_cand, s3_first_hit, s3_csi1_hit, s3_ack_rvd_hit} = pay_csi2_out;
  assign s3_plan   = store[s3_word.gen];
  assign s3_normal = s3_plan.ack_mode == ACK_NORMAL;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      if (s3_normal ? s3_first_hit[position] : s3_ack_rvd_hit[position])
        re_dest[position] = DEST_ACK;
      else if (s3_csi1_hit[position]) re_dest[position] = DEST_CSI1;
      else if (hit_csi2[position])    re_dest[position] = DEST_CSI2;
      else                            re_dest[position] = DEST_DATA;
      re_punct[position]      = s3_ack_rvd_hit[position];
      re_punct_csi2[position] = hit_csi2[position];
    end
  end

  // ==========================================================================
  // Expander and output
  // ==========================================================================
  uci_pe_expander #(.PAYLOAD(WORD_W)) u_expander (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (s3_word.valid),
    .in_count         (s3_word.count),
    .in_phase         (s3_word.phase),
    .in_re_shift      (s3_plan.re_shift),
    .in_re_triple     (s3_plan.re_triple),
    .in_qm_code       (s3_plan.qm_code),
    .in_codes         ({s3_plan.params.csi2.code, s3_plan.params.csi1.code,
                        s3_plan.params.ack.code}),
    .in_re_dest       (re_dest),
    .in_re_punct      (re_punct),
    .in_re_punct_csi2 (re_punct_csi2),
    .in_llr           (s3_word.llr),
    .in_bits          (s3_word.bits),
    .in_bits_before   (s3_word.bits_before),
    .in_payload       (s3_word),
    .out_valid        (pe_valid),
    .out_count        (pe_count),
    .out_llr          (pe_llr),
    .out_dest         (pe_dest),
    .out_punct        (pe_punct),
    .out_punct_dest   (pe_punct_dest),
    .out_ph           (pe_ph),
    .out_punct_ph     (pe_punct_ph),
    .out_payload      (out_word)
  );

  assign pe_sos         = out_word.sos;
  assign pe_eos         = out_word.eos;
  assign pe_abort       = out_word.aborted;
  assign pe_abort_cause = abort_cause_t'(out_word.cause);
  assign pe_symbol      = out_word.symbol;
  assign pe_eosym       = out_word.eosym;

  always_comb begin
    if (out_word.sos && out_word.uses_plan) begin
      pe_params = store[out_word.gen].params;
    end else begin
      pe_params       = '0;
      pe_params.slot  = out_word.slot;
      pe_params.entry = out_word.entry;
    end
  end

  assign free_valid = out_word.uses_plan && (out_word.eos || out_word.aborted);
  assign free_gen   = out_word.gen;

endmodule
