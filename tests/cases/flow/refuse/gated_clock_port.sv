// ============================================================================
// gated_clock_port.sv : gated clock leaves on a port
// ============================================================================
// expect: reaches module port

module case_top (
  input  logic clk,
  input  logic enable,
  input  logic data,
  output logic clk_forward,
  output logic result
);

  uci_clock_gate gate (
    .clk_in      (clk),
    .enable      (enable),
    .scan_enable (1'b0),
    .clk_out     (clk_forward)
  );

  always_ff @(posedge clk_forward)
    result <= data;

endmodule
