// ============================================================================
// uci_pe_divider.sv : serial unsigned divider for the planner
// ============================================================================

module uci_pe_divider #(
  parameter int WIDTH = 18
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] dividend,
  input  logic [WIDTH-1:0] divisor,
  output logic             done,
  output logic [WIDTH-1:0] quotient,
  output logic [WIDTH-1:0] remainder
);

  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  logic [COUNT_BITS-1:0] remaining;
  logic                  busy;
  logic [WIDTH-1:0]      divisor_held;
  logic [WIDTH:0]        trial;

  assign trial = {remainder, quotient[WIDTH-1]} - {1'b0, divisor_held};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining    <= '0;
      divisor_held <= '0;
      quotient     <= '0;
      remainder    <= '0;
      busy         <= 1'b0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        remaining    <= COUNT_BITS'(WIDTH);
        divisor_held <= divisor;
        quotient     <= dividend;
        remainder    <= '0;
        busy         <= 1'b1;
      end else if (busy) begin
        if (trial[WIDTH]) begin
          remainder <= {remainder[WIDTH-2:0], quotient[WIDTH-1]};
          quotient  <= {quotient[WIDTH-2:0], 1'b0};
        end else begin
          remainder <= trial[WIDTH-1:0];
          quotient  <= {quotient[WIDTH-2:0], 1'b1};
        end
        remaining <= remaining - 1'b1;
        if (remaining == COUNT_BITS'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
