// ============================================================================
// CLKDIVF.sv : simulation model of the ECP5 edge clock divider
// ============================================================================

module CLKDIVF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "DISABLED",
  /* verilator lint_on UNUSEDPARAM */
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);

  reg align_q;

  initial begin
    CDIVX   = 1'b0;
    align_q = 1'b0;
    if (DIV != "2.0")
      $fatal(1, "CLKDIVF model: only DIV \"2.0\" is modelled");
  end

  // A rising edge on ALIGNWD holds CDIVX for one extra CLKI cycle, which
  // moves the word boundary of every DDR cell on this divider by one ECLK.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX   <= 1'b0;
      align_q <= 1'b0;
    end else begin
      align_q <= ALIGNWD;
      if (!(ALIGNWD && !align_q))
        CDIVX <= ~CDIVX;
    end
  end

endmodule
