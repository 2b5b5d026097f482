// ============================================================================
// uci_clock_gate.sv : latch-based clock gate, ASIC view
// ============================================================================

module uci_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic scan_enable,
  output logic clk_out
);

  logic enable_latched;

  always_latch begin
    if (!clk_in)
      enable_latched = enable | scan_enable;
  end

  assign clk_out = clk_in & enable_latched;

endmodule
