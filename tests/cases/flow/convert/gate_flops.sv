// ============================================================================
// gate_flops.sv : flop kinds behind one clock gate
// ============================================================================

module case_top (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       gate_enable,
  input  logic       load,
  input  logic       clear,
  input  logic [7:0] data,
  output logic [7:0] plain,
  output logic [7:0] reset_async,
  output logic [7:0] loaded,
  output logic [7:0] cleared,
  output logic [7:0] counter
);

  logic gated_clk;

  uci_clock_gate gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .scan_enable (1'b0),
    .clk_out     (gated_clk)
  );

  always_ff @(posedge gated_clk)
    plain <= data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      reset_async <= 8'h5A;
    else
      reset_async <= data ^ reset_async;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      loaded <= '0;
    else if (!load)
      loaded <= data;
  end

  // Synchronous clear over load, which opt turns into $sdffe
  always_ff @(posedge gated_clk) begin
    if (clear)
      cleared <= '0;
    else if (load)
      cleared <= data + 8'd1;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      counter <= '0;
    else
      counter <= counter + 8'd1;
  end

endmodule
