// ============================================================================
// oddrx1f_ooc.sv : fabric stand-in for ODDRX1F out of context
// ============================================================================

// An out-of-context run has no I/O cell for ODDRX1F to sit in, so the bridge
// is timed with this flop in its place.
module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  always_ff @(posedge SCLK)
    Q <= RST ? 1'b0 : (D0 | D1);

endmodule
