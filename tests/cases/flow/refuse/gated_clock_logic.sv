// ============================================================================
// gated_clock_logic.sv : gated clock used in logic
// ============================================================================
// expect: pin of non-flop cell

module case_top (
  input  logic clk,
  input  logic enable,
  input  logic data,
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
    result <= gated_clk ^ data;

endmodule
