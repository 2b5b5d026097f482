// ============================================================================
// hb_registers_ooc.sv : register block with its divider, for timing
// ============================================================================

module hb_registers_ooc
  import uci_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_core_n,
  input  logic                    rst_div_n,
  output logic                    div_phase,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [15:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  input  logic                    tbl_rd_en,
  input  logic [11:0]             tbl_rd_addr,
  output logic [31:0]             tbl_rd_data,
  output logic [DESC_ENTRIES-1:0] desc_valid,
  input  logic                    desc_release,
  input  logic [3:0]              desc_release_entry,
  input  logic [DESC_ENTRIES-1:0] desc_held,
  output logic                    tables_valid,
  output logic                    core_enable,
  output logic [32*5-1:0]         subblock_pattern,
  output logic                    ctrl_flush,
  input  logic                    status_busy,
  input  logic                    status_input_open,
  input  logic                    slot_done,
  input  logic                    slot_aborted,
  input  logic                    abort_idle,
  input  logic                    drop_word,
  input  logic [3:0]              ecc_corrected,
  input  logic [3:0]              ecc_failed,
  input  logic                    abort_valid,
  input  logic [SLOT_BITS-1:0]    abort_slot,
  input  logic [7:0]              abort_cause,
  output logic                    irq
);

  logic clk_div;

  uci_clock_divider divider (
    .clk_in  (clk),
    .rst_n   (rst_core_n),
    .clk_out (clk_div),
    .phase   (div_phase)
  );

  uci_registers registers (.*);

endmodule
