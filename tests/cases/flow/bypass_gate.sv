// ============================================================================
// bypass_gate.sv : clock gate that ignores its enable
// ============================================================================

// Stands in for a conversion that moves the loads but drops the enable. The
// comparison against the gated original must fail with it.
module uci_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic scan_enable,
  output logic clk_out
);

  assign clk_out = clk_in;

endmodule
