// ============================================================================
// uci_sram_1r1w.sv : two-port RAM inferred as EBR or LUT RAM
// ============================================================================

module uci_sram_1r1w #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 72,
  // Read by Yosys only, through the attribute below
  /* verilator lint_off UNUSEDPARAM */
  parameter string FPGA_RAM_STYLE = "auto",
  /* verilator lint_on UNUSEDPARAM */
  localparam int ADDR_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                 wr_clk,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 rd_clk,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data
);

  // Read-write collisions are not allowed and are flagged below, so Yosys is
  // told not to emulate read-before-write. On one clock it would otherwise
  // add a write-data register, an address compare and a bypass per port.
  // FPGA_RAM_STYLE "block" puts a shallow but wide memory into EBR, where
  // Yosys would otherwise choose LUT RAM.
  (* no_rw_check, ram_style = FPGA_RAM_STYLE *)
  logic [WIDTH-1:0] array [DEPTH];

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  always_ff @(posedge wr_clk) begin
    if (wr_en)
      array[wr_addr] <= wr_data;
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  always_ff @(posedge rd_clk) begin
    if (rd_en)
      rd_data <= array[rd_addr];
  end

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Collision check
  // --------------------------------------------------------------------------
  // The ports may sit on different clocks, so a collision is a write and a
  // read of one address at the same simulation time. Blocking updates let
  // either block see the other at that time, whichever runs first.
  /* verilator lint_off BLKSEQ */
  time                  last_write_time;
  time                  last_read_time;
  logic [ADDR_BITS-1:0] last_write_addr;
  logic [ADDR_BITS-1:0] last_read_addr;
  logic                 wrote;
  logic                 read;

  initial begin
    wrote = 1'b0;
    read  = 1'b0;
  end

  always @(posedge wr_clk) begin
    if (wr_en) begin
      wrote           = 1'b1;
      last_write_time = $time;
      last_write_addr = wr_addr;
      if (read && last_read_time == $time && last_read_addr == wr_addr)
        $error("%m: read and write of address %0d in one cycle", wr_addr);
    end
  end

  always @(posedge rd_clk) begin
    if (rd_en) begin
      read           = 1'b1;
      last_read_time = $time;
      last_read_addr = rd_addr;
      if (wrote && last_write_time == $time && last_write_addr == rd_addr)
        $error("%m: read and write of address %0d in one cycle", rd_addr);
    end
  end
  /* verilator lint_on BLKSEQ */
`endif

endmodule
