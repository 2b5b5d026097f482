// ============================================================================
// good_memory.sv : memory written from its own domain
// ============================================================================

module good_memory (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic [3:0] value,
  output logic [3:0] held
);

  logic [3:0] memory [4];
  logic [1:0] address;

  always_ff @(posedge clk or negedge rst_b_n) begin
    if (!rst_b_n) address <= '0;
    else          address <= address + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_b_n) memory[address] <= value;
  end

  assign held = memory[0];

endmodule
