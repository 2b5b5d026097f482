// ============================================================================
// link_handshake.sv : bundled-data crossing with toggle request and acknowledge
// ============================================================================

// A value offered while a transfer is in flight waits in a pending register,
// and a newer one replaces it, so the destination sees the latest value.
module link_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------
  logic             request;
  logic             ack_sync;
  logic             pending;
  logic [WIDTH-1:0] pending_data;
  logic [WIDTH-1:0] held_data;
  logic             idle;

  assign idle = (request == ack_sync);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request      <= 1'b0;
      pending      <= 1'b0;
      pending_data <= '0;
      held_data    <= '0;
    end else begin
      if (src_valid) begin
        pending      <= 1'b1;
        pending_data <= src_data;
      end
      if (idle && (pending || src_valid)) begin
        held_data <= src_valid ? src_data : pending_data;
        request   <= ~request;
        pending   <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Destination side
  // --------------------------------------------------------------------------
  logic request_sync;
  logic acknowledge;

  link_sync u_request (.clk(dst_clk), .rst_n(dst_rst_n), .d(request), .q(request_sync));
  link_sync u_ack     (.clk(src_clk), .rst_n(src_rst_n), .d(acknowledge), .q(ack_sync));

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid   <= 1'b0;
      dst_data    <= '0;
    end else begin
      dst_valid <= 1'b0;
      if (request_sync != acknowledge) begin
        dst_data    <= held_data;
        dst_valid   <= 1'b1;
        acknowledge <= request_sync;
      end
    end
  end

endmodule
