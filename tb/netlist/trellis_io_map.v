// ============================================================================
// trellis_io_map.v : TRELLIS_IO as a tristate buffer for simulation
// ============================================================================

module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);

  parameter DIR = "INPUT";

  \$_TBUF_ buffer (.A(I), .E(!T), .Y(B));
  assign O = B;

endmodule
