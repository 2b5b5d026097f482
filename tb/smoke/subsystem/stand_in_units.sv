// ============================================================================
// stand_in_units.sv : port stand-ins for units not yet in the tree
// ============================================================================

// These carry the ports that uci_subsystem connects and drive idle outputs.
// The smoke make target reads one only while the real file is absent.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */

`ifndef HAVE_UCI_POSITION_ENGINE
module uci_position_engine
  import uci_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [WORD_BITS-1:0] in_llr,
  input  logic [4:0]           in_count,
  input  logic                 in_sos,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic                 in_eosym,
  input  logic                 in_abort,
  output logic                 pe_valid,
  output logic [4:0]           pe_count,
  output logic [WORD_BITS-1:0] pe_llr,
  output logic [2*LANES-1:0]   pe_dest,
  output logic [LANES-1:0]     pe_punct,
  output logic [2*LANES-1:0]   pe_punct_dest,
  output logic [2*LANES-1:0]   pe_ph,
  output logic                 pe_sos,
  output logic                 pe_eos,
  output logic                 pe_abort,
  output logic [7:0]           pe_abort_cause,
  output slot_params_t         pe_params,
  output logic                 tbl_rd_en,
  output logic [11:0]          tbl_rd_addr,
  input  logic [31:0]          tbl_rd_data,
  input  logic [DESC_ENTRIES-1:0] desc_valid,
  input  logic                 tables_valid,
  output logic                 desc_release,
  output logic [3:0]           desc_release_entry,
  input  logic                 ring_room,
  input  logic [2:0]           field_room,
  input  logic                 flush,
  input  logic [7:0]           flush_cause,
  output logic                 input_open,
  output logic                 count_abort_idle,
  output logic                 count_drop_word
);
  assign in_ready           = 1'b0;
  assign pe_valid           = 1'b0;
  assign pe_count           = '0;
  assign pe_llr             = '0;
  assign pe_dest            = '0;
  assign pe_punct           = '0;
  assign pe_punct_dest      = '0;
  assign pe_ph              = '0;
  assign pe_sos             = 1'b0;
  assign pe_eos             = 1'b0;
  assign pe_abort           = 1'b0;
  assign pe_abort_cause     = '0;
  assign pe_params          = '0;
  assign tbl_rd_en          = 1'b0;
  assign tbl_rd_addr        = '0;
  assign desc_release       = 1'b0;
  assign desc_release_entry = '0;
  assign input_open         = 1'b0;
  assign count_abort_idle   = 1'b0;
  assign count_drop_word    = 1'b0;
endmodule
`endif

`ifndef HAVE_UCI_FIELD_UNIT
module uci_field_unit
  import uci_pkg::*;
#(
  parameter int FIELD = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_enable,
  input  logic                 flush,
  input  logic                 xb_valid,
  input  logic [4:0]           xb_count,
  input  logic [WORD_BITS-1:0] xb_llr,
  input  logic                 xb_sos,
  input  logic                 xb_eos,
  input  logic                 xb_abort,
  input  slot_params_t         xb_params,
  output logic                 field_room,
  input  logic [32*5-1:0]      subblock_pattern,
  output logic                 fo_valid,
  input  logic                 fo_ready,
  output logic [WORD_BITS-1:0] fo_llr,
  output logic [4:0]           fo_count,
  output logic                 fo_last,
  output logic [SLOT_BITS-1:0] fo_slot,
  output logic [1:0]           ecc_corrected,
  output logic [1:0]           ecc_failed
);
  assign field_room    = 1'b1;
  assign fo_valid      = 1'b0;
  assign fo_llr        = '0;
  assign fo_count      = '0;
  assign fo_last       = 1'b0;
  assign fo_slot       = '0;
  assign ecc_corrected = '0;
  assign ecc_failed    = '0;
endmodule
`endif

`ifndef HAVE_UCI_REGISTERS
module uci_registers
  import uci_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_core_n,
  input  logic                 clk_div,
  input  logic                 rst_div_n,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [15:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  input  logic                 tbl_rd_en,
  input  logic [11:0]          tbl_rd_addr,
  output logic [31:0]          tbl_rd_data,
  output logic [DESC_ENTRIES-1:0] desc_valid,
  output logic                 tables_valid,
  output logic                 core_enable,
  output logic [32*5-1:0]      subblock_pattern,
  input  logic                 desc_release,
  input  logic [3:0]           desc_release_entry,
  output logic                 ctrl_flush,
  input  logic                 status_busy,
  input  logic                 status_input_open,
  input  logic                 slot_done,
  input  logic                 slot_aborted,
  input  logic                 abort_idle,
  input  logic                 drop_word,
  input  logic                 abort_valid,
  input  logic [SLOT_BITS-1:0] abort_slot,
  input  logic [7:0]           abort_cause,
  input  logic [3:0]           ecc_corrected,
  input  logic [3:0]           ecc_failed,
  output logic                 irq
);
  assign apb_prdata       = '0;
  assign apb_pready       = 1'b1;
  assign apb_pslverr      = 1'b0;
  assign tbl_rd_data      = '0;
  assign desc_valid       = '0;
  assign tables_valid     = 1'b0;
  assign core_enable      = 1'b0;
  assign subblock_pattern = '0;
  assign ctrl_flush       = 1'b0;
  assign irq              = 1'b0;
endmodule
`endif
