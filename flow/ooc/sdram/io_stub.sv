// ============================================================================
// io_stub.sv : fabric stand-ins for the SDRAM I/O cells out of context
// ============================================================================

// An out-of-context run has no package pins, so the clock pin cell becomes
// one register and the data buffer becomes plain tristate logic that the
// flow turns into a multiplexer.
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

module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
