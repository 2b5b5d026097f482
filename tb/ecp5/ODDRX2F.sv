// ============================================================================
// ODDRX2F.sv : simulation model of the ECP5 4:1 output DDR cell
// ============================================================================

module ODDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output wire Q
);

  // D0 leaves first. A word sampled on a rising SCLK edge is sent from the
  // next rising ECLK edge onwards, one bit per ECLK phase, and words follow
  // without a gap. SCLK must be ECLK / 2 from a CLKDIVF, with its edges on
  // rising edges of the ECLK that drives the cell or of a clock up to 90
  // degrees ahead of it.
  reg [3:0] word_q;
  reg [3:1] shift_q;
  reg       high_q;
  reg       low_q;
  reg       second_q;

  initial begin
    word_q   = 4'd0;
    shift_q  = 3'd0;
    high_q   = 1'b0;
    low_q    = 1'b0;
    second_q = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST)
      word_q <= 4'd0;
    else
      word_q <= {D3, D2, D1, D0};
  end

  // Each ECLK phase is loaded while the other phase drives Q.
  always @(negedge ECLK or posedge RST) begin
    if (RST) begin
      shift_q  <= 3'd0;
      high_q   <= 1'b0;
      second_q <= 1'b0;
    end else if (SCLK) begin
      shift_q  <= word_q[3:1];
      high_q   <= word_q[0];
      second_q <= 1'b1;
    end else begin
      high_q   <= shift_q[2];
      second_q <= 1'b0;
    end
  end

  always @(posedge ECLK or posedge RST) begin
    if (RST)
      low_q <= 1'b0;
    else
      low_q <= second_q ? shift_q[1] : shift_q[3];
  end

  assign Q = ECLK ? high_q : low_q;

endmodule
