// ============================================================================
// gate_chain.sv : gate behind gate, scan enable, gated RAM read
// ============================================================================

module case_top (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       outer_enable,
  input  logic       inner_enable,
  input  logic       scan,
  input  logic       read_enable,
  input  logic [3:0] address,
  input  logic [7:0] data,
  output logic [7:0] outer_count,
  output logic [7:0] inner_count,
  output logic [7:0] read_data
);

  logic outer_clk;
  logic inner_clk;

  uci_clock_gate outer_gate (
    .clk_in      (clk),
    .enable      (outer_enable),
    .scan_enable (1'b0),
    .clk_out     (outer_clk)
  );

  uci_clock_gate inner_gate (
    .clk_in      (outer_clk),
    .enable      (inner_enable),
    .scan_enable (scan),
    .clk_out     (inner_clk)
  );

  always_ff @(posedge outer_clk or negedge rst_n) begin
    if (!rst_n)
      outer_count <= '0;
    else
      outer_count <= outer_count + 8'd1;
  end

  always_ff @(posedge inner_clk or negedge rst_n) begin
    if (!rst_n)
      inner_count <= '0;
    else
      inner_count <= inner_count + 8'd1;
  end

  // Write on the source clock, registered read on the inner gated clock
  uci_sram_1r1w #(
    .DEPTH (16),
    .WIDTH (8)
  ) ram (
    .wr_clk  (clk),
    .wr_en   (1'b1),
    .wr_addr (address),
    .wr_data (data),
    .rd_clk  (inner_clk),
    .rd_en   (read_enable),
    .rd_addr (address - 4'd1),
    .rd_data (read_data)
  );

endmodule
