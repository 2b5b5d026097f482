// ============================================================================
// uci_pe_descrambler.sv : Gold sequence bits for each input word
// ============================================================================

module uci_pe_descrambler
  import uci_pe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,        // first word of a slot
  input  logic [30:0] x2_start,    // x2 at offset 1600, steady for a cycle before load
  input  logic        take,        // word consumed
  input  logic [4:0]  count,

  output logic [15:0] bits,        // c(i) per lane
  output logic [15:0] bits_before  // c(i-1) per lane
);

  logic [30:0] window;
  logic [4:0]  held;
  logic [30:0] x1, x2;
  logic        last_bit;

  // --------------------------------------------------------------------------
  // Start state of the next slot
  // --------------------------------------------------------------------------
  // Registered ahead of the load, because load arrives late through in_ready.
  logic [15:0] start_window;
  logic [30:0] start_x1, start_x2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_window <= '0;
      start_x1     <= '0;
      start_x2     <= '0;
    end else begin
      start_window         <= X1_START[15:0] ^ x2_start[15:0];
      {start_x1, start_x2} <= gold_advance16(X1_START, x2_start);
    end
  end

  // --------------------------------------------------------------------------
  // Window seen by this word
  // --------------------------------------------------------------------------
  logic [30:0] window_now;
  logic [4:0]  held_now;
  logic [30:0] x1_now, x2_now;

  always_comb begin
    if (load) begin
      window_now = {15'd0, start_window};
      held_now   = 5'd16;
      x1_now     = start_x1;
      x2_now     = start_x2;
    end else begin
      window_now = window;
      held_now   = held;
      x1_now     = x1;
      x2_now     = x2;
    end
    bits        = window_now[15:0];
    bits_before = {window_now[14:0], last_bit};
  end

  // --------------------------------------------------------------------------
  // Consume, then refill by 16 when under 16 bits are left
  // --------------------------------------------------------------------------
  logic [30:0] window_left;
  logic [4:0]  held_left;

  assign window_left = window_now >> count;
  assign held_left   = held_now - count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window   <= '0;
      held     <= '0;
      x1       <= '0;
      x2       <= '0;
      last_bit <= 1'b0;
    end else if (take) begin
      last_bit <= window_now[count - 5'd1];
      if (held_left < 5'd16) begin
        window     <= window_left | (31'(x1_now[15:0] ^ x2_now[15:0]) << held_left);
        held       <= held_left + 5'd16;
        {x1, x2}   <= gold_advance16(x1_now, x2_now);
      end else begin
        window <= window_left;
        held   <= held_left;
        x1     <= x1_now;
        x2     <= x2_now;
      end
    end
  end

endmodule
