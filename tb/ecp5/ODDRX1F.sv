// ============================================================================
// ODDRX1F.sv : simulation model of the ECP5 2:1 output DDR cell
// ============================================================================

module ODDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  // D0 leaves in the high phase and D1 in the low phase of the cycle after
  // they are sampled. Each half is loaded one phase early to avoid a race
  // with the clock edge that selects it.
  reg d0_q;
  reg d1_q;
  reg high_q;
  reg low_q;

  initial begin
    d0_q   = 1'b0;
    d1_q   = 1'b0;
    high_q = 1'b0;
    low_q  = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      d0_q  <= 1'b0;
      d1_q  <= 1'b0;
      low_q <= 1'b0;
    end else begin
      d0_q  <= D0;
      d1_q  <= D1;
      low_q <= d1_q;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST)
      high_q <= 1'b0;
    else
      high_q <= d0_q;
  end

  assign Q = SCLK ? high_q : low_q;

endmodule
