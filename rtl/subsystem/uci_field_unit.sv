// ============================================================================
// uci_field_unit.sv : polar field path, buffer and core
// ============================================================================

module uci_field_unit
  import uci_pkg::*;
#(
  parameter int FIELD = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_enable,
  input  logic                 flush,

  // Crossbar stream
  input  logic                 xb_valid,
  input  logic [4:0]           xb_count,
  input  logic [WORD_BITS-1:0] xb_llr,
  input  logic                 xb_sos,
  input  logic                 xb_eos,
  input  logic                 xb_abort,
  input  slot_params_t         xb_params,
  output logic                 field_room,

  input  logic [32*5-1:0]      subblock_pattern,

  // Record output
  output logic                 fo_valid,
  input  logic                 fo_ready,
  output logic [WORD_BITS-1:0] fo_llr,
  output logic [4:0]           fo_count,
  output logic                 fo_last,
  output logic [SLOT_BITS-1:0] fo_slot,

  // ECC events, 0 to 2 per cycle
  output logic [1:0]           ecc_corrected,
  output logic [1:0]           ecc_failed
);

  localparam int TAG_BITS = 6;

  logic                  job_valid;
  logic                  job_half;
  logic [SLOT_BITS-1:0]  job_slot;
  field_params_t         job_params;
  logic                  job_take;
  logic                  job_release;
  logic                  rd_en;
  logic                  rd_half;
  logic [13:0]           rd_addr;
  logic [3:0]            rd_count;
  logic [TAG_BITS-1:0]   rd_tag;
  logic [2:0]            rd_lane;
  logic                  seg_valid;
  logic [8*LLR_BITS-1:0] seg_llr;
  logic [TAG_BITS-1:0]   seg_tag;

  uci_field_buffer #(
    .FIELD    (FIELD),
    .TAG_BITS (TAG_BITS)
  ) buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .xb_valid      (xb_valid),
    .xb_count      (xb_count),
    .xb_llr        (xb_llr),
    .xb_sos        (xb_sos),
    .xb_eos        (xb_eos),
    .xb_abort      (xb_abort),
    .xb_params     (xb_params),
    .field_room    (field_room),
    .job_valid     (job_valid),
    .job_half      (job_half),
    .job_slot      (job_slot),
    .job_params    (job_params),
    .job_take      (job_take),
    .job_release   (job_release),
    .rd_en         (rd_en),
    .rd_half       (rd_half),
    .rd_addr       (rd_addr),
    .rd_count      (rd_count),
    .rd_tag        (rd_tag),
    .rd_lane       (rd_lane),
    .seg_valid     (seg_valid),
    .seg_llr       (seg_llr),
    .seg_tag       (seg_tag),
    .ecc_corrected (ecc_corrected),
    .ecc_failed    (ecc_failed)
  );

  uci_fu_core #(
    .TAG_BITS (TAG_BITS)
  ) core (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .flush            (flush),
    .subblock_pattern (subblock_pattern),
    .job_valid        (job_valid),
    .job_half         (job_half),
    .job_slot         (job_slot),
    .job_params       (job_params),
    .job_take         (job_take),
    .job_release      (job_release),
    .rd_en            (rd_en),
    .rd_half          (rd_half),
    .rd_addr          (rd_addr),
    .rd_count         (rd_count),
    .rd_tag           (rd_tag),
    .rd_lane          (rd_lane),
    .seg_valid        (seg_valid),
    .seg_llr          (seg_llr),
    .seg_tag          (seg_tag),
    .fo_valid         (fo_valid),
    .fo_ready         (fo_ready),
    .fo_llr           (fo_llr),
    .fo_count         (fo_count),
    .fo_last          (fo_last),
    .fo_slot          (fo_slot)
  );

endmodule
