// ============================================================================
// gated_clock_latch.sv : gated clock opens a latch
// ============================================================================
// expect: reaches latch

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

  always_latch begin
    if (gated_clk)
      result = data;
  end

endmodule
