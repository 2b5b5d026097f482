// ============================================================================
// credit_tx.sv : serial credit message sender
// ============================================================================

module credit_tx #(
  parameter int BIT_CYCLES = 8    // 50 MHz / 8 = 6.25 Mb/s
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  state,
  input  logic [23:0] consumed,
  // The line register may sit in the I/O cell of its pin
  (* syn_useioff *)
  output logic        line,
  output logic        message_done,
  output logic [1:0]  message_state
);

  import link_pkg::*;

  // --------------------------------------------------------------------------
  // Bit timing
  // --------------------------------------------------------------------------
  logic [3:0] bit_timer;
  logic       bit_end;

  assign bit_end = (bit_timer == 4'(BIT_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)       bit_timer <= '0;
    else if (bit_end) bit_timer <= '0;
    else              bit_timer <= bit_timer + 4'd1;
  end

  // --------------------------------------------------------------------------
  // Message bytes
  // --------------------------------------------------------------------------
  // The state is sampled as byte 1 starts and CONSUMED as byte 2 starts, so
  // the count is as fresh as the CRC allows.
  logic [2:0]  byte_index;
  logic [3:0]  bit_index;
  logic [9:0]  frame;
  logic [7:0]  state_byte;
  logic [23:0] consumed_held;
  logic [7:0]  crc;
  logic [7:0]  next_byte;
  logic        started;

  assign crc = credit_crc({consumed_held, state_byte, CREDIT_SYNC});

  always_comb begin
    case (byte_index)
      3'd0:    next_byte = {6'd0, state};
      3'd1:    next_byte = consumed[7:0];
      3'd2:    next_byte = consumed_held[15:8];
      3'd3:    next_byte = consumed_held[23:16];
      3'd4:    next_byte = crc;
      default: next_byte = CREDIT_SYNC;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index    <= 3'd5;
      bit_index     <= 4'd9;
      frame         <= '1;
      state_byte    <= '0;
      consumed_held <= '0;
      line          <= 1'b1;
      message_done  <= 1'b0;
      message_state <= STATE_DOWN;
      started       <= 1'b0;
    end else begin
      message_done <= 1'b0;
      if (bit_end) begin
        if (bit_index == 4'd9) begin
          // Start the next byte: start bit, eight data bits, stop bit
          frame      <= {1'b1, next_byte, 1'b0};
          line       <= 1'b0;
          bit_index  <= 4'd0;
          byte_index <= (byte_index == 3'd5) ? 3'd0 : byte_index + 3'd1;
          if (byte_index == 3'd0) state_byte <= {6'd0, state};
          if (byte_index == 3'd1) consumed_held <= consumed;
          if (byte_index == 3'd5 && started) begin
            message_done  <= 1'b1;
            message_state <= state_byte[1:0];
          end
          if (byte_index == 3'd0) started <= 1'b1;
        end else begin
          line      <= frame[bit_index + 4'd1];
          bit_index <= bit_index + 4'd1;
        end
      end
    end
  end

endmodule
