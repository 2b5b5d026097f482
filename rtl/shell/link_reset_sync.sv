// ============================================================================
// link_reset_sync.sv : reset with asynchronous assert, synchronous release
// ============================================================================

module link_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  (* async_reg = "true" *) logic meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta       <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      meta       <= 1'b1;
      rst_sync_n <= meta;
    end
  end

endmodule
