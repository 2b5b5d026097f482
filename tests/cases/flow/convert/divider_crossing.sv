// ============================================================================
// divider_crossing.sv : divided domain with RAM and core crossings
// ============================================================================

module case_top (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write,
  input  logic [3:0] address,
  input  logic [7:0] data,
  output logic       phase,
  output logic [7:0] divided_count,
  output logic [7:0] divided_sample,
  output logic [7:0] core_sample,
  output logic [7:0] read_data
);

  logic div_clk;
  logic [7:0] core_count;

  uci_clock_divider divider (
    .clk_in  (clk),
    .rst_n   (rst_n),
    .clk_out (div_clk),
    .phase   (phase)
  );

  // Core domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_count  <= '0;
      core_sample <= '0;
    end else begin
      core_count  <= core_count + 8'd3;
      core_sample <= divided_count;
    end
  end

  // Divided domain
  always_ff @(posedge div_clk or negedge rst_n) begin
    if (!rst_n) begin
      divided_count  <= '0;
      divided_sample <= '0;
    end else begin
      divided_count  <= divided_count + 8'd1;
      divided_sample <= core_count;
    end
  end

  // Write on the divided clock, read on the core clock at the next address
  uci_sram_1r1w #(
    .DEPTH (16),
    .WIDTH (8)
  ) ram (
    .wr_clk  (div_clk),
    .wr_en   (write),
    .wr_addr (address),
    .wr_data (data),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (address + 4'd1),
    .rd_data (read_data)
  );

endmodule
