// ============================================================================
// absorb.sv : block RAM reads with a plain register behind them
// ============================================================================
// expect: absorbed 3
// expect: skipped 0

module case_top (
  input  logic        clk,
  input  logic        write_clock,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,
  input  logic        read,
  input  logic        hold,
  input  logic [8:0]  read_address,
  output logic [17:0] plain_out,
  output logic [17:0] enabled_out,
  output logic [35:0] wide_out
);

  // Plain register
  logic [17:0] plain_memory [0:1023];
  logic [17:0] plain_read;

  always_ff @(posedge clk) begin
    if (read) plain_read <= plain_memory[{1'b0, read_address}];
    plain_out <= plain_read;
  end

  // Register with its own enable
  logic [17:0] enabled_memory [0:1023];
  logic [17:0] enabled_read;

  always_ff @(posedge clk) begin
    if (read) enabled_read <= enabled_memory[{1'b0, read_address}];
    if (!hold) enabled_out <= enabled_read;
  end

  // 36-bit words
  logic [35:0] wide_memory [0:511];
  logic [35:0] wide_read;

  always_ff @(posedge clk) begin
    if (read) wide_read <= wide_memory[{1'b0, read_address[7:0]}];
    if (hold) wide_out <= wide_read;
  end

  // Writes on their own clock, so that no read-during-write logic is added
  always_ff @(posedge write_clock) begin
    if (write) plain_memory[{1'b0, write_address}] <= write_data[17:0];
    if (write) enabled_memory[{1'b0, write_address}] <= write_data[35:18];
    if (write) wide_memory[{1'b0, write_address[7:0]}] <= write_data;
  end

endmodule
