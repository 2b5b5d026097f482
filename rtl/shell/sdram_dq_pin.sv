// ============================================================================
// sdram_dq_pin.sv : one SDRAM data pin with its I/O-cell registers
// ============================================================================

// The hierarchy is kept so that synthesis cannot merge the 32 output-enable
// registers, which have the same input, into one register that no I/O cell
// can take. The buffer is instantiated because an inferred tristate gets an
// inverter in front of its enable. The three registers share the set/reset
// line of the I/O cell, so all of them take the controller reset.
(* keep_hierarchy *)
module sdram_dq_pin (
  input  logic clk,
  input  logic reset,
  input  logic release_next,
  input  logic out_next,
  output logic in_data,
  inout  wire  pad
);

  (* syn_useioff *) logic release_q;
  (* syn_useioff *) logic out_q;
  (* syn_useioff *) logic in_q;
  logic pad_in;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      release_q <= 1'b1;
      out_q     <= 1'b0;
      in_q      <= 1'b0;
    end else begin
      release_q <= release_next;
      out_q     <= out_next;
      in_q      <= pad_in;
    end
  end

  BB u_buffer (
    .I (out_q),
    .T (release_q),
    .O (pad_in),
    .B (pad)
  );

  assign in_data = in_q;

endmodule
