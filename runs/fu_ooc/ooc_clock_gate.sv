// ============================================================================
// ooc_clock_gate.sv : pass-through clock gate for out-of-context timing
// ============================================================================

// Stands in for the gated-clock conversion of the FPGA build, which leaves
// every load on the source clock. The enable that conversion adds to each
// clock enable is missing here.
module uci_clock_gate (
  input  logic clk_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic scan_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic clk_out
);

  assign clk_out = clk_in;

endmodule
