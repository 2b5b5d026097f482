// ============================================================================
// DELAYF.sv : simulation model of the ECP5 adjustable input delay
// ============================================================================

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  timeunit 1ns;
  timeprecision 1ps;

  // 25 ps per tap, 0 to 127 taps. DIRECTION 0 adds delay and 1 removes it,
  // one tap per rising edge of MOVE. LOADN low returns to DEL_VALUE. Only
  // the USER_DEFINED mode is modelled, and the fixed insertion delay of the
  // cell is left out.
  localparam real TAP_NS = 0.025;

  integer taps;

  /* verilator lint_off BLKSEQ */

  initial begin
    Z    = 1'b0;
    taps = DEL_VALUE;
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF model: only DEL_MODE \"USER_DEFINED\" is modelled");
    if (DEL_VALUE < 0 || DEL_VALUE > 127)
      $fatal(1, "DELAYF model: DEL_VALUE %0d is outside 0 to 127", DEL_VALUE);
  end

  always @(negedge LOADN)
    taps = DEL_VALUE;

  always @(posedge MOVE) begin
    if (LOADN) begin
      if (DIRECTION && taps > 0)
        taps = taps - 1;
      else if (!DIRECTION && taps < 127)
        taps = taps + 1;
    end
  end

  /* verilator lint_on BLKSEQ */

  assign CFLAG = DIRECTION ? (taps == 0) : (taps == 127);

  // Transport delay, so pulses shorter than the delay still pass
  /* verilator lint_off ZERODLY */
  always @(A)
    Z <= #(taps * TAP_NS) A;
  /* verilator lint_on ZERODLY */

endmodule
