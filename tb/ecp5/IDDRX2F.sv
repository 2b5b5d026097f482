// ============================================================================
// IDDRX2F.sv : simulation model of the ECP5 1:4 input DDR cell
// ============================================================================

module IDDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  // D is sampled on both ECLK edges. Q0 holds the oldest of four samples
  // taken in one SCLK period, starting at the rising ECLK edge that raises
  // SCLK. The word changes in the middle of the high SCLK phase, so it is
  // stable at the next rising SCLK edge. Word alignment is done by ALIGNWD
  // of the CLKDIVF, so this ALIGNWD is not modelled.
  reg       rise_q;
  reg [1:0] first_q;
  reg [3:0] word_q;

  initial begin
    rise_q           = 1'b0;
    first_q          = 2'd0;
    word_q           = 4'd0;
    {Q3, Q2, Q1, Q0} = 4'd0;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_alignwd = ALIGNWD;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge ECLK or posedge RST) begin
    if (RST)
      rise_q <= 1'b0;
    else
      rise_q <= D;
  end

  always @(negedge ECLK or posedge RST) begin
    if (RST) begin
      first_q          <= 2'd0;
      word_q           <= 4'd0;
      {Q3, Q2, Q1, Q0} <= 4'd0;
    end else if (SCLK) begin
      first_q          <= {D, rise_q};
      {Q3, Q2, Q1, Q0} <= word_q;
    end else begin
      word_q           <= {D, rise_q, first_q};
    end
  end

endmodule
