// ============================================================================
// bad_reset_data.sv : reset port of one domain used as data in another
// ============================================================================

module bad_reset_data (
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

  // Unreset write port on the clock of domain b
  always_ff @(posedge clk) begin
    if (rst_a_n) memory[address] <= value;
  end

  assign held = memory[0];

endmodule
