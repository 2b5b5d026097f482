// ============================================================================
// uci_clock_divider.sv : clock gate on alternate cycles, FPGA view
// ============================================================================

module uci_clock_divider (
  input  logic clk_in,
  input  logic rst_n,
  output logic clk_out,
  output logic phase
);

  logic divided;

  always_ff @(posedge clk_in or negedge rst_n) begin
    if (!rst_n)
      divided <= 1'b0;
    else
      divided <= ~divided;
  end

  assign phase = rst_n & ~divided;

  uci_clock_gate gate (
    .clk_in      (clk_in),
    .enable      (phase),
    .scan_enable (1'b0),
    .clk_out     (clk_out)
  );

endmodule
