// ============================================================================
// bad_logic_sync.sv : gate ahead of the synchronizer's first flop
// ============================================================================

module bad_logic_sync (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic set,
  input  logic mask,
  output logic seen
);

  logic flag;
  logic [1:0] sync;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) flag <= 1'b0;
    else          flag <= flag | set;
  end

  always_ff @(posedge clk or negedge rst_b_n) begin
    if (!rst_b_n) sync <= '0;
    else          sync <= {sync[0], flag & mask};
  end

  assign seen = sync[1];

endmodule
