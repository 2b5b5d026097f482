// ============================================================================
// uci_clock_divider.sv : divide-by-two flop, ASIC view
// ============================================================================

module uci_clock_divider (
  input  logic clk_in,
  input  logic rst_n,
  output logic clk_out,
  output logic phase
);

  logic divided;
  logic toggle;

  // Blocking update on purpose. The divided edge must reach its flops before
  // the nonblocking updates of the clk_in domain, as the balanced clock tree
  // does in silicon, or every crossing would race in simulation.
  /* verilator lint_off BLKSEQ */
  always_ff @(posedge clk_in or negedge rst_n) begin
    if (!rst_n)
      divided = 1'b0;
    else
      divided = ~divided;
  end
  /* verilator lint_on BLKSEQ */

  // Phase comes from a second flop with a nonblocking update, because clk_in
  // logic that reads it must see the value before the edge.
  always_ff @(posedge clk_in or negedge rst_n) begin
    if (!rst_n)
      toggle <= 1'b0;
    else
      toggle <= ~toggle;
  end

  assign clk_out = divided;
  assign phase   = rst_n & ~toggle;

endmodule
