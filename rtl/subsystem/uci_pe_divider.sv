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

  // --------------------------------------------------------------------------
  // Alignment
  // --------------------------------------------------------------------------
  // The divisor starts aligned to the dividend, so a quotient of q bits
  // takes q cycles instead of WIDTH.
  function automatic logic [COUNT_BITS-1:0] top_bit(input logic [WIDTH-1:0] value);
    logic [COUNT_BITS-1:0] position;
    position = '0;
    for (int index = 0; index < WIDTH; index++) begin
      if (value[index]) position = COUNT_BITS'(index);
    end
    return position;
  endfunction

  logic [COUNT_BITS-1:0] dividend_top, divisor_top;
  logic [COUNT_BITS-1:0] shift;

  assign dividend_top = top_bit(dividend);
  assign divisor_top  = top_bit(divisor);
  assign shift        = dividend_top - divisor_top;

  // --------------------------------------------------------------------------
  // Shift and subtract
  // --------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] remaining;
  logic [WIDTH-1:0]      aligned;
  logic                  busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      aligned   <= '0;
      quotient  <= '0;
      remainder <= '0;
      busy      <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        quotient  <= '0;
        remainder <= dividend;
        if (dividend < divisor) begin
          done <= 1'b1;
        end else begin
          aligned   <= divisor << shift;
          remaining <= shift + 1'b1;
          busy      <= 1'b1;
        end
      end else if (busy) begin
        if (remainder >= aligned) begin
          remainder <= remainder - aligned;
          quotient  <= {quotient[WIDTH-2:0], 1'b1};
        end else begin
          quotient  <= {quotient[WIDTH-2:0], 1'b0};
        end
        aligned   <= aligned >> 1;
        remaining <= remaining - 1'b1;
        if (remaining == COUNT_BITS'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
