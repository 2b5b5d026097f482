// ============================================================================
// tb_cell_equivalence.sv : RTL against synthesized RAM and multiplier
// ============================================================================

// The netlist copies (ram_net, multiply_net) are written by netlist.mk from
// synth_ecp5 runs and simulated with the same cell models as the image.

// ----------------------------------------------------------------------------
// RAM wrapper against its EBR netlist
// ----------------------------------------------------------------------------
module tb_ram_equivalence #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 72
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic                 clock = 1'b0;
  logic                 write_enable, read_enable;
  logic [ADDR_BITS-1:0] write_address, read_address;
  logic [WIDTH-1:0]     write_data;
  wire  [WIDTH-1:0]     read_rtl, read_netlist;
  int                   errors = 0;

  always #5 clock = ~clock;

  uci_sram_1r1w #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_rtl (
    .wr_clk(clock), .wr_en(write_enable), .wr_addr(write_address), .wr_data(write_data),
    .rd_clk(clock), .rd_en(read_enable), .rd_addr(read_address), .rd_data(read_rtl));

  ram_net u_netlist (
    .wr_clk(clock), .wr_en(write_enable), .wr_addr(write_address), .wr_data(write_data),
    .rd_clk(clock), .rd_en(read_enable), .rd_addr(read_address), .rd_data(read_netlist));

  // A read of the address being written is left out, as the wrapper forbids it
  initial begin
    for (int operation = 0; operation < 20000; operation++) begin
      @(negedge clock);
      write_enable  = 1'($urandom_range(1));
      read_enable   = ($urandom_range(3) != 0);
      write_address = ADDR_BITS'($urandom);
      read_address  = ADDR_BITS'($urandom);
      if (read_address == write_address) read_address++;
      for (int i = 0; i < WIDTH; i++) write_data[i] = 1'($urandom_range(1));
      @(posedge clock);
      #1;
      if (read_rtl !== read_netlist) begin
        errors++;
        if (errors <= 3)
          $display("ERROR ram %0d x %0d: operation %0d, RTL %h, netlist %h", DEPTH, WIDTH,
                   operation, read_rtl, read_netlist);
      end
    end
    $display("ram %0d x %0d: %0d mismatches in 20000 cycles", DEPTH, WIDTH, errors);
    if (errors == 0) $display("PASS tb_ram_equivalence");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Multiplier, unsigned and signed
// ----------------------------------------------------------------------------
module multiply_rtl (
  input  logic [11:0]        a,
  input  logic [17:0]        b,
  input  logic signed [15:0] c,
  input  logic signed [17:0] d,
  output logic [29:0]        p,
  output logic signed [33:0] q
);

  assign p = a * b;
  assign q = c * d;

endmodule

module tb_multiply_equivalence;

  logic [11:0]        a;
  logic [17:0]        b;
  logic signed [15:0] c;
  logic signed [17:0] d;
  wire  [29:0]        p_rtl, p_netlist;
  wire  signed [33:0] q_rtl, q_netlist;
  int                 errors = 0;

  multiply_rtl u_rtl     (.a(a), .b(b), .c(c), .d(d), .p(p_rtl), .q(q_rtl));
  multiply_net u_netlist (.a(a), .b(b), .c(c), .d(d), .p(p_netlist), .q(q_netlist));

  initial begin
    for (int operation = 0; operation < 100000; operation++) begin
      a = 12'($urandom);
      b = 18'($urandom);
      c = 16'($urandom);
      d = 18'($urandom);
      #1;
      if (p_rtl !== p_netlist || q_rtl !== q_netlist) begin
        errors++;
        if (errors <= 3)
          $display("ERROR multiply: %h x %h = %h, netlist %h; %h x %h = %h, netlist %h", a, b,
                   p_rtl, p_netlist, c, d, q_rtl, q_netlist);
      end
    end
    $display("multiply: %0d mismatches in 100000 operand sets", errors);
    if (errors == 0) $display("PASS tb_multiply_equivalence");
    $finish;
  end

endmodule
