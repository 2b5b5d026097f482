// ============================================================================
// skip.sv : block RAM reads the output register cannot take
// ============================================================================
// expect: absorbed 0
// expect: skipped 3
// expect: flop synchronous reset in use
// expect: flop asynchronous reset in use
// expect: DO bit with 2 loads

module case_top (
  input  logic        clk,
  input  logic        write_clock,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [17:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [17:0] reset_out,
  output logic [17:0] clear_out,
  output logic [17:0] shared_out,
  output logic        shared_raw
);

  // Register with a synchronous reset
  logic [17:0] reset_memory [0:1023];
  logic [17:0] reset_read;

  always_ff @(posedge clk) begin
    if (read) reset_read <= reset_memory[{1'b0, read_address}];
    if (rst) reset_out <= '0;
    else     reset_out <= reset_read;
  end

  // Register with an asynchronous reset
  logic [17:0] clear_memory [0:1023];
  logic [17:0] clear_read;

  always_ff @(posedge clk) begin
    if (read) clear_read <= clear_memory[{1'b0, read_address}];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) clear_out <= '0;
    else        clear_out <= clear_read;

  // One read bit also leaves the block unregistered
  logic [17:0] shared_memory [0:1023];
  logic [17:0] shared_read;

  always_ff @(posedge clk) begin
    if (read) shared_read <= shared_memory[{1'b0, read_address}];
    shared_out <= shared_read;
  end

  assign shared_raw = shared_read[5];

  // Writes on their own clock, so that no read-during-write logic is added
  always_ff @(posedge write_clock) begin
    if (write) reset_memory[{1'b0, write_address}] <= write_data;
    if (write) clear_memory[{1'b0, write_address}] <= write_data;
    if (write) shared_memory[{1'b0, write_address}] <= write_data;
  end

endmodule
