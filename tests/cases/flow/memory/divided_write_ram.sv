// ============================================================================
// divided_write_ram.sv : 1024 x 32 RAM written on the divided clock
// ============================================================================
// expect: 2 DP16KD

module case_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  output logic        phase
);

  logic div_clk;

  uci_clock_divider divider (
    .clk_in  (clk),
    .rst_n   (rst_n),
    .clk_out (div_clk),
    .phase   (phase)
  );

  uci_sram_1r1w #(
    .DEPTH (1024),
    .WIDTH (32)
  ) ram (
    .wr_clk  (div_clk),
    .wr_en   (write),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_clk  (clk),
    .rd_en   (read),
    .rd_addr (read_address),
    .rd_data (read_data)
  );

endmodule
