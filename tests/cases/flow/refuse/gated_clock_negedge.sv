// ============================================================================
// gated_clock_negedge.sv : falling-edge flop behind a gate
// ============================================================================
// expect: clocks the falling-edge flop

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

  always_ff @(negedge gated_clk)
    result <= data;

endmodule
