// ============================================================================
// sdram_timer.sv : minimum spacing counter for SDRAM commands
// ============================================================================

// done is low from the cycle after start until CYCLES cycles after it, so a
// command decided in the cycle that done returns high is exactly CYCLES
// cycles after the one that started the timer. done is a register.
module sdram_timer #(
  parameter int CYCLES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic done
);

  localparam int WIDTH = $clog2(CYCLES + 1);

  logic [WIDTH-1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      done  <= 1'b1;
    end else if (start) begin
      count <= WIDTH'(CYCLES - 1);
      done  <= CYCLES <= 1;
    end else if (count != '0) begin
      count <= count - 1'b1;
      done  <= count == WIDTH'(1);
    end
  end

endmodule
