// ============================================================================
// ECLKSYNCB.sv : simulation model of the ECP5 edge clock gate
// ============================================================================

module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  // STOP is retimed on two falling edges, so the gate opens and closes
  // only while ECLKI is low and ECLKO never carries a runt pulse.
  reg stop_meta;
  reg stop_gate;

  initial begin
    stop_meta = 1'b0;
    stop_gate = 1'b0;
  end

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_gate <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_gate;

endmodule
