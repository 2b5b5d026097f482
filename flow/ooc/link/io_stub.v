// ============================================================================
// io_stub.v : fabric stand-ins for link I/O cells in OOC runs
// ============================================================================

// nextpnr places DELAYF, IDDRX2F and ODDRX2F only on package pins, which an
// out-of-context run does not have. These stand-ins keep the fabric side of
// each cell as one register on the slow clock, so the paths into and out of
// the lanes are still timed.

module DELAYF (input A, input LOADN, input MOVE, input DIRECTION, output Z, output CFLAG);
  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  assign Z     = A;
  assign CFLAG = LOADN & MOVE & DIRECTION;
endmodule

module IDDRX2F (input D, input SCLK, input ECLK, input RST, input ALIGNWD,
                output reg Q0, output reg Q1, output reg Q2, output reg Q3);
  parameter GSR = "ENABLED";
  always @(posedge SCLK) begin
    Q0 <= D;
    Q1 <= Q0 ^ ALIGNWD;
    Q2 <= Q1 ^ RST;
    Q3 <= Q2;
  end
endmodule

module ODDRX2F (input SCLK, input ECLK, input RST, input D0, input D1, input D2, input D3,
                output reg Q);
  parameter GSR = "ENABLED";
  always @(posedge SCLK) Q <= (D0 ^ D1) ^ (D2 ^ D3) ^ RST;
endmodule
