// ============================================================================
// uci_subsystem.sv : UCI demultiplexer and de-rate matcher top
// ============================================================================

module uci_subsystem
  import uci_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_core_n,
  input  logic                 rst_div_n,
  input  logic                 scan_enable,
  output logic                 div_phase,

  // LLR input
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [WORD_BITS-1:0] in_llr,
  input  logic [4:0]           in_count,
  input  logic                 in_sos,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic                 in_eosym,
  input  logic                 in_abort,

  // Record output
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [WORD_BITS-1:0] out_llr,
  output logic [4:0]           out_count,
  output logic                 out_last,
  output logic [2:0]           out_type,
  output logic [SLOT_BITS-1:0] out_slot,

  // Register bus, divided clock
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [15:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // Trace tap
  output logic                 trace_pos_valid,
  output logic [127:0]         trace_pos,
  output logic [14:0]          trace_in_count,
  output logic [383:0]         trace_in_llr,
  output logic                 trace_in_sos,
  output logic                 trace_in_eos,
  output logic                 trace_in_abort,
  output logic [SLOT_BITS-1:0] trace_in_slot,
  output logic [20:0]          trace_in_quota,
  output logic                 trace_ecc_failed,

  output logic                 irq
);

  localparam int SLOTS_IN_FLIGHT = 16;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_div;

  uci_clock_divider clock_divider (
    .clk_in  (clk),
    .rst_n   (rst_core_n),
    .clk_out (clk_div),
    .phase   (div_phase)
  );

  // Divided reset release, retimed to divided edges. The core also samples
  // this reset through its own synchronizer below.
  logic [1:0] div_reset_sync;
  /* verilator lint_off SYNCASYNCNET */
  logic       rst_div_sync_n;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk_div or negedge rst_div_n) begin
    if (!rst_div_n) div_reset_sync <= '0;
    else            div_reset_sync <= {div_reset_sync[0], 1'b1};
  end

  assign rst_div_sync_n = div_reset_sync[1];

  // The core sees the divided reset through its own synchronizer, because
  // rst_div_n asserts at any time and starts a TABLES flush.
  logic [1:0] div_reset_seen;
  logic       div_in_reset;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) div_reset_seen <= '0;
    else             div_reset_seen <= {div_reset_seen[0], rst_div_sync_n};
  end

  assign div_in_reset = !div_reset_seen[1];

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic                       tbl_rd_en;
  logic [11:0]                tbl_rd_addr;
  logic [31:0]                tbl_rd_data;
  logic [DESC_ENTRIES-1:0]    desc_valid;
  logic                       tables_valid;
  logic                       core_enable;
  logic [32*5-1:0]            subblock_pattern;
  logic                       desc_release;
  logic [3:0]                 desc_release_entry;
  logic [DESC_ENTRIES-1:0]    desc_held;
  logic                       ctrl_flush;

  logic                       slots_busy;
  logic                       input_open;
  logic                       slot_done;
  logic                       slot_aborted;
  logic                       count_abort_idle;
  logic                       count_drop_word;
  logic                       abort_event;
  logic [SLOT_BITS-1:0]       abort_event_slot;
  logic [7:0]                 abort_event_cause;
  logic [3:0]                 ecc_corrected_events;
  logic [3:0]                 ecc_failed_events;

  uci_registers registers (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .clk_div            (clk_div),
    .div_phase          (div_phase),
    .rst_div_n          (rst_div_sync_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .tbl_rd_en          (tbl_rd_en),
    .tbl_rd_addr        (tbl_rd_addr),
    .tbl_rd_data        (tbl_rd_data),
    .desc_valid         (desc_valid),
    .tables_valid       (tables_valid),
    .core_enable        (core_enable),
    .subblock_pattern   (subblock_pattern),
    .desc_release       (desc_release),
    .desc_release_entry (desc_release_entry),
    .desc_held          (desc_held),
    .ctrl_flush         (ctrl_flush),
    .status_busy        (slots_busy),
    .status_input_open  (input_open),
    .slot_done          (slot_done),
    .slot_aborted       (slot_aborted),
    .abort_idle         (count_abort_idle),
    .drop_word          (count_drop_word),
    .abort_valid        (abort_event),
    .abort_slot         (abort_event_slot),
    .abort_cause        (abort_event_cause),
    .ecc_corrected      (ecc_corrected_events),
    .ecc_failed         (ecc_failed_events),
    .irq                (irq)
  );

  // ==========================================================================
  // Slot admission and flush
  // ==========================================================================
  // A new slot waits at the input while the slot tracker is full or a flush
  // runs. Words inside a slot are never held here.
  logic       slot_room;
  logic       flushing;
  logic       flush_request;
  logic [7:0] flush_request_cause;
  logic       hold_slot;
  logic       pe_in_valid;
  logic       pe_in_ready;
  logic       slot_admit;

  assign hold_slot   = in_sos && !slot_room;
  assign pe_in_valid = in_valid && !hold_slot;
  assign in_ready    = pe_in_ready && !hold_slot;
  assign slot_admit  = in_valid && in_ready && in_sos;

  assign flush_request       = ctrl_flush || div_in_reset;
  assign flush_request_cause = div_in_reset ? 8'(ABORT_TABLES) : 8'(ABORT_FLUSH);

  logic [7:0] flush_cause;

  // ==========================================================================
  // Position engine
  // ==========================================================================
  logic                 pe_valid;
  logic [4:0]           pe_count;
  logic [WORD_BITS-1:0] pe_llr;
  logic [2*LANES-1:0]   pe_dest;
  logic [LANES-1:0]     pe_punct;
  logic [2*LANES-1:0]   pe_punct_dest;
  logic [2*LANES-1:0]   pe_ph;
  logic [2*LANES-1:0]   pe_punct_ph;
  logic                 pe_sos;
  logic                 pe_eos;
  logic                 pe_abort;
  logic [7:0]           pe_abort_cause;
  slot_params_t         pe_params;
  logic [3:0]           pe_symbol;
  logic                 pe_eosym;
  logic                 ring_room;
  logic [2:0]           field_room;
  logic [2:0]           field_claim;

  // LAST_ABORT follows the ABORT records, which also cover flushed slots, so
  // the abort report of the engine is left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOT_BITS-1:0] engine_abort_slot;
  abort_cause_t         engine_abort_cause;
  logic                 engine_abort_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  uci_position_engine position_engine (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .in_valid           (pe_in_valid),
    .in_ready           (pe_in_ready),
    .in_llr             (in_llr),
    .in_count           (in_count),
    .in_sos             (in_sos),
    .in_slot            (in_slot),
    .in_eosym           (in_eosym),
    .in_abort           (in_abort),
    .pe_valid           (pe_valid),
    .pe_count           (pe_count),
    .pe_llr             (pe_llr),
    .pe_dest            (pe_dest),
    .pe_punct           (pe_punct),
    .pe_punct_dest      (pe_punct_dest),
    .pe_ph              (pe_ph),
    .pe_punct_ph        (pe_punct_ph),
    .pe_sos             (pe_sos),
    .pe_eos             (pe_eos),
    .pe_abort           (pe_abort),
    .pe_abort_cause     (pe_abort_cause),
    .pe_params          (pe_params),
    .pe_symbol          (pe_symbol),
    .pe_eosym           (pe_eosym),
    .tbl_rd_en          (tbl_rd_en),
    .tbl_rd_addr        (tbl_rd_addr),
    .tbl_rd_data        (tbl_rd_data),
    .desc_valid         (desc_valid),
    .tables_valid       (tables_valid),
    .core_enable        (core_enable),
    .desc_release       (desc_release),
    .desc_release_entry (desc_release_entry),
    .desc_held          (desc_held),
    .ring_room          (ring_room),
    .field_room         (field_room),
    .field_claim        (field_claim),
    .flush              (flushing),
    .flush_cause        (abort_cause_t'(flush_cause)),
    .input_open         (input_open),
    .count_abort_idle   (count_abort_idle),
    .count_drop_word    (count_drop_word),
    .last_abort_slot    (engine_abort_slot),
    .last_abort_cause   (engine_abort_cause),
    .last_abort_valid   (engine_abort_valid)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================
  logic [3:0]                xb_valid;
  logic [3:0][4:0]           xb_count;
  logic [3:0][WORD_BITS-1:0] xb_llr;
  logic [3:0][2*LANES-1:0]   xb_ph;
  logic                      xb_word;
  logic                      xb_sos;
  logic                      xb_eos;
  logic                      xb_abort;
  logic [7:0]                xb_abort_cause;
  slot_params_t              xb_params;

  uci_crossbar crossbar (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .pe_valid       (pe_valid),
    .pe_count       (pe_count),
    .pe_llr         (pe_llr),
    .pe_dest        (pe_dest),
    .pe_punct       (pe_punct),
    .pe_punct_dest  (pe_punct_dest),
    .pe_ph          (pe_ph),
    .pe_punct_ph    (pe_punct_ph),
    .pe_sos         (pe_sos),
    .pe_eos         (pe_eos),
    .pe_abort       (pe_abort),
    .pe_abort_cause (pe_abort_cause),
    .pe_params      (pe_params),
    .xb_valid       (xb_valid),
    .xb_count       (xb_count),
    .xb_llr         (xb_llr),
    .xb_ph          (xb_ph),
    .xb_word        (xb_word),
    .xb_sos         (xb_sos),
    .xb_eos         (xb_eos),
    .xb_abort       (xb_abort),
    .xb_abort_cause (xb_abort_cause),
    .xb_params      (xb_params)
  );

  // ==========================================================================
  // Data ring
  // ==========================================================================
  logic                 ring_valid;
  logic                 ring_ready;
  logic [1:0]           ring_kind;
  logic [WORD_BITS-1:0] ring_llr;
  logic [4:0]           ring_count;
  logic                 ring_last;
  logic [SLOT_BITS-1:0] ring_slot;
  logic [1:0]           ring_ecc_corrected;
  logic [1:0]           ring_ecc_failed;

  uci_data_ring data_ring (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .xb_valid       (xb_valid[DEST_DATA]),
    .xb_count       (xb_count[DEST_DATA]),
    .xb_llr         (xb_llr[DEST_DATA]),
    .xb_sos         (xb_sos),
    .xb_eos         (xb_eos),
    .xb_abort       (xb_abort),
    .xb_abort_cause (xb_abort_cause),
    .xb_slot        (xb_params.slot),
    .ring_room      (ring_room),
    .ring_valid     (ring_valid),
    .ring_ready     (ring_ready),
    .ring_kind      (ring_kind),
    .ring_llr       (ring_llr),
    .ring_count     (ring_count),
    .ring_last      (ring_last),
    .ring_slot      (ring_slot),
    .ecc_corrected  (ring_ecc_corrected),
    .ecc_failed     (ring_ecc_failed)
  );

  // ==========================================================================
  // Field paths
  // ==========================================================================
  // Sources 0 to 2 are the polar units of ACK, CSI1 and CSI2, and sources 3 to
  // 5 the small folds of the same fields.
  logic [5:0]                 fo_valid;
  logic [5:0]                 fo_ready;
  logic [5:0][WORD_BITS-1:0]  fo_llr;
  logic [5:0][4:0]            fo_count;
  logic [5:0]                 fo_last;
  logic [5:0][SLOT_BITS-1:0]  fo_slot;
  logic [2:0][1:0]            unit_ecc_corrected;
  logic [2:0][1:0]            unit_ecc_failed;
  code_t                      field_code [3];

  assign field_code[0] = xb_params.ack.code;
  assign field_code[1] = xb_params.csi1.code;
  assign field_code[2] = xb_params.csi2.code;

  // Field room claims
  // A polar slot claims its half when its start reaches the buffer, 19
  // cycles after the engine admitted it. The engine therefore sees no room
  // while a claim of the same field is between its input and the buffer, so
  // two quick slots can never be admitted against one free half.
  logic [2:0]      buffer_room;
  logic [2:0][2:0] claims_in_flight;
  logic [2:0]      claim_arrived;

  assign claim_arrived[0] = xb_sos && field_code[0] == CODE_POLAR;
  assign claim_arrived[1] = xb_sos && field_code[1] == CODE_POLAR;
  assign claim_arrived[2] = xb_sos && field_code[2] == CODE_POLAR;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) claims_in_flight <= '0;
    else
      for (int field = 0; field < 3; field++)
        claims_in_flight[field] <= claims_in_flight[field]
                                   + 3'(field_claim[field]) - 3'(claim_arrived[field]);
  end

  for (genvar field = 0; field < 3; field++) begin : g_room
    assign field_room[field] = buffer_room[field] && claims_in_flight[field] == '0;
  end

  for (genvar field = 0; field < 3; field++) begin : g_field
    localparam int DEST = field + 1;

    uci_field_unit #(
      .FIELD (field)
    ) field_unit (
      .clk              (clk),
      .rst_n            (rst_core_n),
      .scan_enable      (scan_enable),
      .flush            (flushing),
      .xb_valid         (xb_valid[DEST]),
      .xb_count         (xb_count[DEST]),
      .xb_llr           (xb_llr[DEST]),
      .xb_sos           (xb_sos),
      .xb_eos           (xb_eos),
      .xb_abort         (xb_abort),
      .xb_params        (xb_params),
      .field_room       (buffer_room[field]),
      .subblock_pattern (subblock_pattern),
      .fo_valid         (fo_valid[field]),
      .fo_ready         (fo_ready[field]),
      .fo_llr           (fo_llr[field]),
      .fo_count         (fo_count[field]),
      .fo_last          (fo_last[field]),
      .fo_slot          (fo_slot[field]),
      .ecc_corrected    (unit_ecc_corrected[field]),
      .ecc_failed       (unit_ecc_failed[field])
    );

    uci_small_fold #(
      .DEPTH (SLOTS_IN_FLIGHT)
    ) small_fold (
      .clk         (clk),
      .rst_n       (rst_core_n),
      .scan_enable (scan_enable),
      .flush       (flushing),
      .xb_valid    (xb_valid[DEST]),
      .xb_count    (xb_count[DEST]),
      .xb_llr      (xb_llr[DEST]),
      .xb_ph       (xb_ph[DEST]),
      .xb_sos      (xb_sos),
      .xb_eos      (xb_eos),
      .xb_abort    (xb_abort),
      .xb_slot     (xb_params.slot),
      .xb_code     (field_code[field]),
      .fo_valid    (fo_valid[field + 3]),
      .fo_ready    (fo_ready[field + 3]),
      .fo_llr      (fo_llr[field + 3]),
      .fo_count    (fo_count[field + 3]),
      .fo_last     (fo_last[field + 3]),
      .fo_slot     (fo_slot[field + 3])
    );
  end

  // ECC events of the four buffers
  always_comb begin
    ecc_corrected_events = 4'(ring_ecc_corrected);
    ecc_failed_events    = 4'(ring_ecc_failed);
    for (int field = 0; field < 3; field++) begin
      ecc_corrected_events = ecc_corrected_events + 4'(unit_ecc_corrected[field]);
      ecc_failed_events    = ecc_failed_events + 4'(unit_ecc_failed[field]);
    end
  end

  // ==========================================================================
  // Record multiplexer
  // ==========================================================================
  uci_record_mux #(
    .SLOTS (SLOTS_IN_FLIGHT)
  ) record_mux (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .slot_admit          (slot_admit),
    .slot_room           (slot_room),
    .busy                (slots_busy),
    .flush_request       (flush_request),
    .flush_request_cause (flush_request_cause),
    .flushing            (flushing),
    .flush_cause         (flush_cause),
    .xb_word             (xb_word),
    .xb_sos              (xb_sos),
    .xb_abort            (xb_abort),
    .xb_params           (xb_params),
    .ring_valid          (ring_valid),
    .ring_ready          (ring_ready),
    .ring_kind           (ring_kind),
    .ring_llr            (ring_llr),
    .ring_count          (ring_count),
    .ring_last           (ring_last),
    .ring_slot           (ring_slot),
    .fo_valid            (fo_valid),
    .fo_ready            (fo_ready),
    .fo_llr              (fo_llr),
    .fo_count            (fo_count),
    .fo_last             (fo_last),
    .fo_slot             (fo_slot),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_llr             (out_llr),
    .out_count           (out_count),
    .out_last            (out_last),
    .out_type            (out_type),
    .out_slot            (out_slot),
    .slot_done           (slot_done),
    .slot_aborted        (slot_aborted),
    .abort_event         (abort_event),
    .abort_event_slot    (abort_event_slot),
    .abort_event_cause   (abort_event_cause)
  );

  // ==========================================================================
  // Trace tap
  // ==========================================================================
  uci_trace_tap trace_tap (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .pe_valid         (pe_valid),
    .pe_count         (pe_count),
    .pe_dest          (pe_dest),
    .pe_punct         (pe_punct),
    .pe_symbol        (pe_symbol),
    .pe_eosym         (pe_eosym),
    .pe_sos           (pe_sos),
    .pe_eos           (pe_eos),
    .pe_abort         (pe_abort),
    .pe_slot          (pe_params.slot),
    .xb_count         (xb_count[3:1]),
    .xb_llr           (xb_llr[3:1]),
    .xb_sos           (xb_sos),
    .xb_eos           (xb_eos),
    .xb_abort         (xb_abort),
    .xb_slot          (xb_params.slot),
    .xb_quota         (xb_params.trace_quota),
    .ecc_failed       (ecc_failed_events != '0),
    .trace_pos_valid  (trace_pos_valid),
    .trace_pos        (trace_pos),
    .trace_in_count   (trace_in_count),
    .trace_in_llr     (trace_in_llr),
    .trace_in_sos     (trace_in_sos),
    .trace_in_eos     (trace_in_eos),
    .trace_in_abort   (trace_in_abort),
    .trace_in_slot    (trace_in_slot),
    .trace_in_quota   (trace_in_quota),
    .trace_ecc_failed (trace_ecc_failed)
  );

endmodule
