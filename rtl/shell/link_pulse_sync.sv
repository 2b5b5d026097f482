// ============================================================================
// link_pulse_sync.sv : pulse crossing through a toggle
// ============================================================================

// Pulses closer than three destination cycles merge into one.
module link_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic toggle;
  logic toggle_sync;
  logic toggle_last;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n)     toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;
  end

  link_sync u_sync (.clk(dst_clk), .rst_n(dst_rst_n), .d(toggle), .q(toggle_sync));

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      toggle_last <= 1'b0;
      dst_pulse   <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      dst_pulse   <= toggle_sync ^ toggle_last;
    end
  end

endmodule
