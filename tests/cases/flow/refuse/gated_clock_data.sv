// ============================================================================
// gated_clock_data.sv : gated clock sampled as flop data
// ============================================================================
// expect: pin of flop

module case_top (
  input  logic clk,
  input  logic enable,
  output logic result
);

  logic gated_clk;

  uci_clock_gate gate (
    .clk_in      (clk),
    .enable      (enable),
    .scan_enable (1'b0),
    .clk_out     (gated_clk)
  );

  always_ff @(posedge clk)
    result <= gated_clk;

endmodule
