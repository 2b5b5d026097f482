// ============================================================================
// selftest_counter.sv : target of the planted-bug tool self-test
// ============================================================================

module selftest_counter (
  input  logic       clk,
  input  logic       rst_n,
  output logic       wrap,
  output logic [3:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 4'd1;
  end

  assign wrap = count == 4'd15;

endmodule
