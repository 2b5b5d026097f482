// ============================================================================
// writer_top.sv : trace writer with its resets and a read data register
// ============================================================================

module writer_top (
  input  logic         clk_sdram,
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         ent_valid,
  output logic         ent_ready,
  input  logic [15:0]  ent_tag,
  input  logic [127:0] ent_data,
  input  logic         fifo_idle,
  input  logic         fifo_urgent,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [23:0]  req_addr,
  output logic [31:0]  req_wdata,
  input  logic         rsp_valid,
  input  logic [31:0]  rsp_rdata,
  input  logic         ctrl_ready,
  output logic         sdram_ready,

  input  logic         restart,
  output logic         status_ready,
  output logic         status_wrapped,
  output logic         status_idle,
  output logic [23:0]  status_pointer,

  input  logic         read_start,
  input  logic [23:0]  read_address,
  input  logic [11:0]  read_length,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [31:0]  read_word
);

  // Domain resets
  logic rst_sdram_n;
  logic rst_core_n;

  link_reset_sync u_sdram_reset (.clk(clk_sdram), .rst_n(rst_n), .rst_sync_n(rst_sdram_n));
  link_reset_sync u_core_reset  (.clk(clk_core),  .rst_n(rst_n), .rst_sync_n(rst_core_n));

  // Writer
  logic [31:0] read_data;

  trace_writer #(.RING_WORDS(1 << 16)) u_trace_writer (.*);

  // Read data taken on the core clock
  always_ff @(posedge clk_core) begin
    if (read_valid && read_ready) read_word <= read_data;
  end

endmodule
