// ============================================================================
// link_sender_model.sv : demapper board model driving the ingress pins
// ============================================================================

module link_sender_model #(
  parameter int WINDOW = 1280,
  parameter int UI_PS  = 1666
) (
  input  logic       credit_clk,
  input  logic       credit_rst_n,
  input  logic       credit_line,
  output logic [9:0] lanes,
  output logic       forwarded_clock
);

  timeunit 1ps;
  timeprecision 1ps;

  import link_pkg::*;

  // --------------------------------------------------------------------------
  // Credit messages from the receiver
  // --------------------------------------------------------------------------
  logic        message_valid;
  logic [1:0]  message_state;
  logic [23:0] message_consumed;

  credit_rx u_credit (
    .clk              (credit_clk),
    .rst_n            (credit_rst_n),
    .line             (credit_line),
    .message_valid    (message_valid),
    .message_state    (message_state),
    .message_consumed (message_consumed)
  );

  bit          up;
  logic [23:0] sent;
  logic [23:0] consumed;
  int          messages;
  realtime     up_time;

  link_slot    pending[$];
  link_slot    current;
  int          position;
  int          symbol;
  int          symbol_left;

  // Controls from the testbench
  bit          clock_enable  = 1'b1;
  int          corrupt_lane  = 0;
  int          corrupt_bits  = 0;
  int          payload_beats = 0;
  bit          tail_beat;
  bit          header_flip   = 1'b0;

  initial begin
    up          = 1'b0;
    sent        = '0;
    consumed    = '0;
    messages    = 0;
    current     = null;
  end

  always @(posedge credit_clk) begin
    if (message_valid) begin
      messages++;
      if (!up) begin
        if (message_state == STATE_UP) begin
          up       = 1'b1;
          sent     = '0;
          consumed = message_consumed;
          up_time  = $realtime;
        end
      end else if (message_state != STATE_UP) begin
        up          = 1'b0;
        if (current != null) begin
          current.dropped = 1'b1;
          current         = null;
        end
      end else begin
        consumed = message_consumed;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat choice
  // --------------------------------------------------------------------------
  logic [7:0] train_count = 8'd0;
  logic       toggle      = 1'b0;

  function automatic logic [15:0] crc_of(input logic [63:0] bytes);
    return control_crc(bytes);
  endfunction

  task automatic build_beat(output logic [9:0] header, output logic [79:0] bytes);
    header = '0;
    bytes  = '0;
    if (!up) begin
      header[2:1] = KIND_TRAINING;
      bytes       = {10{train_count}};
      train_count = train_count + 8'd1;
    end else if (current == null && pending.size() != 0) begin
      logic [63:0] control;
      logic [15:0] crc;
      current     = pending.pop_front();
      position    = 0;
      symbol      = 0;
      symbol_left = current.sizes[0];
      control     = {16'd0, 8'(current.sizes.size()), 24'(current.total()),
                     8'(current.number), 8'hC5};
      crc         = crc_of(control);
      bytes       = {crc, control};
      header[2:1] = KIND_CONTROL;
      current.started    = 1'b1;
      current.first_time = $realtime;
    end else if (current != null && (sent - consumed) < 24'(WINDOW)) begin
      header[2:1] = KIND_PAYLOAD;
      for (int lane = 0; lane < 10; lane++) begin
        bytes[8*lane +: 8] = current.data[position];
        position++;
        symbol_left--;
        if (symbol_left == 0) begin
          if (header[3]) $fatal(1, "sender: two symbol ends in one beat");
          header[3]   = 1'b1;
          header[7:4] = 4'(lane);
          symbol++;
          if (position == current.total()) begin
            header[8] = 1'b1;
            break;
          end
          symbol_left = current.sizes[symbol];
        end
      end
      sent = sent + 24'd1;
      payload_beats++;
      if (header[8]) begin
        tail_beat         = current.slip_tail;
        current.completed = 1'b1;
        current.last_time = $realtime;
        current           = null;
      end
    end else begin
      header[2:1] = KIND_IDLE;
    end
    header[0] = toggle;
    toggle    = ~toggle;
    header[9] = ~(^header[8:0]);
  endtask

  // --------------------------------------------------------------------------
  // Serializer, MSB first, clock edges in the middle of each bit
  // --------------------------------------------------------------------------
  initial begin
    logic [9:0]  header;
    logic [79:0] bytes;
    lanes           = '0;
    forwarded_clock = 1'b0;
    forever begin
      tail_beat = 1'b0;
      build_beat(header, bytes);

      // A slipped tail: wrong payload in the last beat of the slot, and the
      // framing error that reveals it one beat later
      if (tail_beat) begin
        bytes[8*3 +: 8] = ~bytes[8*3 +: 8];
        header_flip     = 1'b1;
      end else if (header_flip) begin
        header[3]   = ~header[3];
        header_flip = 1'b0;
      end
      for (int bit_index = 8; bit_index >= 0; bit_index--) begin
        for (int lane = 0; lane < 10; lane++)
          lanes[lane] = (bit_index == 8) ? header[lane] : bytes[8*lane + bit_index];
        if (corrupt_bits > 0) begin
          lanes[corrupt_lane] = ~lanes[corrupt_lane];
          corrupt_bits--;
        end
        #(UI_PS / 2);
        if (clock_enable) forwarded_clock = ~forwarded_clock;
        #(UI_PS - UI_PS / 2);
      end
    end
  end

endmodule
