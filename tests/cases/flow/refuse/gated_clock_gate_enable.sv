// ============================================================================
// gated_clock_gate_enable.sv : gated clock drives another gate enable
// ============================================================================
// expect: drives the enable input of clock gate

module case_top (
  input  logic clk,
  input  logic enable,
  input  logic data,
  output logic result
);

  logic gated_clk;
  logic second_clk;

  uci_clock_gate gate (
    .clk_in      (clk),
    .enable      (enable),
    .scan_enable (1'b0),
    .clk_out     (gated_clk)
  );

  uci_clock_gate second_gate (
    .clk_in      (clk),
    .enable      (gated_clk),
    .scan_enable (1'b0),
    .clk_out     (second_clk)
  );

  always_ff @(posedge second_clk)
    result <= data;

endmodule
