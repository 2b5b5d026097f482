// ============================================================================
// credit_rx.sv : serial credit message receiver, 8x oversampled
// ============================================================================

module credit_rx #(
  parameter int BIT_CYCLES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line,
  output logic        message_valid,
  output logic [1:0]  message_state,
  output logic [23:0] message_consumed
);

  import link_pkg::*;

  // --------------------------------------------------------------------------
  // Line synchronizer
  // --------------------------------------------------------------------------
  logic line_sync;
  logic line_last;

  link_sync #(.RESET(1'b1)) u_line (.clk(clk), .rst_n(rst_n), .d(line), .q(line_sync));

  // --------------------------------------------------------------------------
  // Byte receiver
  // --------------------------------------------------------------------------
  // Sampling restarts on every start-bit edge, so oscillator drift between
  // the two boards never accumulates past one byte.
  logic       busy;
  logic [3:0] timer;
  logic [3:0] bit_index;
  logic [7:0] shift;
  logic       byte_valid;
  logic [7:0] byte_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_last  <= 1'b1;
      busy       <= 1'b0;
      timer      <= '0;
      bit_index  <= '0;
      shift      <= '0;
      byte_valid <= 1'b0;
      byte_data  <= '0;
    end else begin
      line_last  <= line_sync;
      byte_valid <= 1'b0;
      if (!busy) begin
        if (line_last && !line_sync) begin
          busy      <= 1'b1;
          timer     <= 4'(BIT_CYCLES / 2 - 1);
          bit_index <= '0;
        end
      end else if (timer != 0) begin
        timer <= timer - 4'd1;
      end else begin
        timer     <= 4'(BIT_CYCLES - 1);
        bit_index <= bit_index + 4'd1;
        case (bit_index)
          4'd0:    if (line_sync) busy <= 1'b0;       // false start
          4'd9: begin
            busy <= 1'b0;
            if (line_sync) begin
              byte_valid <= 1'b1;
              byte_data  <= shift;
            end
          end
          default: shift <= {line_sync, shift[7:1]};
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Message assembly
  // --------------------------------------------------------------------------
  // A byte gap longer than two byte times drops a partial message, and a CRC
  // failure hunts for the next sync byte.
  logic [2:0]  byte_count;
  logic [39:0] message;
  logic [7:0]  gap_timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count       <= '0;
      message          <= '0;
      gap_timer        <= '0;
      message_valid    <= 1'b0;
      message_state    <= STATE_DOWN;
      message_consumed <= '0;
    end else begin
      message_valid <= 1'b0;
      if (byte_valid) begin
        gap_timer <= '0;
        if (byte_count == 3'd0) begin
          if (byte_data == CREDIT_SYNC) begin
            message[7:0] <= byte_data;
            byte_count   <= 3'd1;
          end
        end else if (byte_count == 3'd5) begin
          byte_count <= '0;
          if (credit_crc(message) == byte_data) begin
            message_valid    <= 1'b1;
            message_state    <= message[9:8];
            message_consumed <= message[39:16];
          end
        end else begin
          message[8*byte_count +: 8] <= byte_data;
          byte_count                 <= byte_count + 3'd1;
        end
      end else if (byte_count != 0) begin
        gap_timer <= gap_timer + 8'd1;
        if (gap_timer == 8'(BIT_CYCLES * 20)) byte_count <= '0;
      end
    end
  end

endmodule
