// ============================================================================
// bad_direct.sv : flag of one reset domain read by another
// ============================================================================

module bad_direct (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic set,
  output logic seen
);

  logic flag;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) flag <= 1'b0;
    else          flag <= flag | set;
  end

  always_ff @(posedge clk or negedge rst_b_n) begin
    if (!rst_b_n) seen <= 1'b0;
    else if (flag) seen <= ~seen;
  end

endmodule
