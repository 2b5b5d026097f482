// ============================================================================
// uci_clock_gate.sv : marked clock gate, FPGA view
// ============================================================================

// The attribute marks every instance for flow/gated_clock_to_enable.py, which
// moves the loads onto clk_in with the enable and then deletes the instance.
// The body below only serves simulation and matches the ASIC gate.
(* uci_clock_gate, keep_hierarchy *)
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
