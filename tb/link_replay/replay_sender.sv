// ============================================================================
// replay_sender.sv : scripted demapper board for the link replay
// ============================================================================

module replay_sender #(
  parameter int WINDOW    = 1636,
  parameter int UI_PS     = 1666,
  parameter int CREDIT_PS = 160000
) (
  input  logic       credit_line,
  output logic [9:0] lanes,
  output logic       forwarded_clock
);

  timeunit 1ps;
  timeprecision 1ps;

  import link_pkg::*;

  // Same retrain rule as our own egress: 3 us of silence, and UP messages
  // ignored for 22 us from its start
  localparam real SILENCE_PS   = 3.0e6;
  localparam real IGNORE_UP_PS = 22.0e6;

  localparam int REQUEST_CONTROL  = 0;
  localparam int REQUEST_PAYLOAD  = 1;
  localparam int REQUEST_TRAINING = 2;

  localparam int EFFECT_NONE    = 0;
  localparam int EFFECT_UP      = 1;
  localparam int EFFECT_CREDIT  = 2;
  localparam int EFFECT_TRAIN   = 3;
  localparam int EFFECT_IGNORED = 4;
  localparam int EFFECT_ERROR   = 5;

  // --------------------------------------------------------------------------
  // Slot content, shared with the bench
  // --------------------------------------------------------------------------
  // Even slots carry one payload beat and odd slots two, as in both models.
  // Every beat is one symbol of 10 LLRs, so it becomes one FIFO word.
  function automatic int slot_beats(input int slot);
    return (slot % 2 == 0) ? 1 : 2;
  endfunction

  function automatic logic [7:0] llr_value(input int slot, input int index, input int lane);
    return 8'((slot * 53 + index * 17 + lane * 5 + 3) % 251 + 1);
  endfunction

  function automatic int beat_key(input int slot, input int index);
    return slot * 16 + index;
  endfunction

  // --------------------------------------------------------------------------
  // Sender state
  // --------------------------------------------------------------------------
  bit          up            = 1'b0;
  logic [23:0] sent          = '0;
  logic [23:0] consumed      = '0;
  int          link_ups      = 0;
  real         up_times [$];
  real         ignore_up_until = 0.0;
  real         silent_until    = 0.0;
  bit          clock_stopped   = 1'b0;
  int          window_errors   = 0;
  int          protocol_errors = 0;

  // Slot numbering, consecutive modulo 256
  int          next_slot     = 0;
  int          open_slot     = -1;
  int          open_sent     = 0;
  int          abandoned [$];

  // Beats asked for by the bench, each with its fate (1 sent, 2 flushed)
  int          request_kind  [$];
  int          request_slot  [$];
  int          request_index [$];
  int          request_id    [$];
  int          request_fate  [int];
  int          requests_made = 0;

  // Beat records
  bit          control_sent   [int];
  real         beat_time      [int];
  bit          beat_corrupted [int];
  real         data_beat_time [$];
  real         last_payload_time = -1.0e12;
  int          payload_beats = 0;

  // Framing break: payload bytes of lane 3 inverted from the break on, and
  // one beat with a bad PARITY at reveal_at
  bit          broken       = 1'b0;
  real         reveal_at    = 0.0;
  real         break_time   = 0.0;
  real         reveal_time  = 0.0;
  int          break_slot   = -1;
  int          break_index  = -1;
  real         break_delay  = 0.0;
  bit          break_done   = 1'b0;

  // Loss events made by the board, for the relock check
  real         loss_events [$];

  // --------------------------------------------------------------------------
  // Controls used by the bench
  // --------------------------------------------------------------------------
  function automatic int request(input int kind, input int slot, input int index);
    request_kind.push_back(kind);
    request_slot.push_back(slot);
    request_index.push_back(index);
    request_id.push_back(requests_made);
    request_fate[requests_made] = 0;
    requests_made++;
    return requests_made - 1;
  endfunction

  function automatic void flush_requests();
    foreach (request_id[i]) request_fate[request_id[i]] = 2;
    request_kind  = {};
    request_slot  = {};
    request_index = {};
    request_id    = {};
  endfunction

  // The slot being sent is abandoned, and numbering goes on after it
  function automatic void abandon_slot();
    flush_requests();
    if (open_slot >= 0) begin
      abandoned.push_back(open_slot);
      next_slot = open_slot + 1;
      open_slot = -1;
    end
  endfunction

  function automatic void retrain();
    up              = 1'b0;
    silent_until    = $realtime + SILENCE_PS;
    ignore_up_until = $realtime + IGNORE_UP_PS;
    loss_events.push_back($realtime);
    abandon_slot();
  endfunction

  function automatic void start_break(input real delay);
    broken      = 1'b1;
    break_time  = $realtime;
    reveal_at   = $realtime + delay;
    break_done  = 1'b1;
    loss_events.push_back($realtime);
  endfunction

  function automatic bit clock_running();
    return !clock_stopped && $realtime >= silent_until;
  endfunction

  // --------------------------------------------------------------------------
  // Credit messages at the pin
  // --------------------------------------------------------------------------
  // One record per message that starts with 0xA5 in byte alignment
  real         message_start    [$];
  int          message_state    [$];
  int          message_consumed [$];
  bit          message_good     [$];
  bit          message_dropped  [$];
  int          message_effect   [$];
  real         message_end      [$];
  int          bad_bytes        = 0;

  // State byte of the message on the line, as soon as it has arrived
  int          state_bytes      = 0;
  int          state_byte_value = -1;
  real         state_byte_time  = 0.0;

  // Drop control: the next drop_count messages whose state is drop_state
  // have bit 0 of their CRC byte inverted on the way into the board
  int          drop_count = 0;
  int          drop_state = 0;

  task automatic take_message(input int state, input logic [23:0] value, output int effect);
    effect = EFFECT_NONE;
    if (!up) begin
      if (state == STATE_UP) begin
        if ($realtime < ignore_up_until) begin
          effect = EFFECT_IGNORED;
        end else begin
          up       = 1'b1;
          sent     = '0;
          consumed = value;
          link_ups++;
          up_times.push_back($realtime);
          effect   = EFFECT_UP;
        end
      end
    end else if (state == STATE_DOWN) begin
      up = 1'b0;
      abandon_slot();
      effect = EFFECT_TRAIN;
    end else if (state == STATE_ALIGNING) begin
      protocol_errors++;
      effect = EFFECT_ERROR;
      $display("NOTE  %0.3f us: sender: ALIGNING message while UP", $realtime / 1.0e6);
    end else begin
      consumed = value;
      effect   = EFFECT_CREDIT;
      if (24'(sent - consumed) > 24'(WINDOW)) window_errors++;
    end
  endtask

  initial begin
    logic [7:0] bytes [6];
    real        byte_times [6];
    int         position;
    logic [7:0] value;
    real        start;
    bit         drop_this;
    position  = -1;
    drop_this = 1'b0;
    forever begin
      @(negedge credit_line);
      start = $realtime;
      #(CREDIT_PS / 2);
      if (credit_line !== 1'b0) continue;
      for (int b = 0; b < 8; b++) begin
        #(CREDIT_PS);
        value[b] = credit_line;
        if (b == 0 && position == 5 && drop_this) value[b] = ~value[b];
      end
      #(CREDIT_PS);
      if (credit_line !== 1'b1) begin
        bad_bytes++;
        position = -1;
        continue;
      end

      // Byte alignment: hunt for 0xA5 until one good message has been seen
      if (position <= 0) begin
        if (value != CREDIT_SYNC) begin
          position = -1;
          continue;
        end
        position = 0;
      end
      bytes[position]      = value;
      byte_times[position] = start;
      position++;

      if (position == 2) begin
        state_bytes++;
        state_byte_value = int'(value[1:0]);
        state_byte_time  = $realtime;
        drop_this        = (drop_count > 0 && int'(value[1:0]) == drop_state);
        if (drop_this) drop_count--;
      end

      if (position == 6) begin
        logic [7:0] body [];
        int effect;
        body = new[5];
        for (int i = 0; i < 5; i++) body[i] = bytes[i];
        message_start.push_back(byte_times[0]);
        message_state.push_back(int'(bytes[1][1:0]));
        message_consumed.push_back(int'({bytes[4], bytes[3], bytes[2]}));
        message_dropped.push_back(drop_this);
        message_end.push_back($realtime);
        if (tb_crc8(body) == bytes[5] && bytes[1][7:2] == 0 && bytes[1][1:0] != 2'd3) begin
          take_message(int'(bytes[1][1:0]), {bytes[4], bytes[3], bytes[2]}, effect);
          message_good.push_back(1'b1);
          message_effect.push_back(effect);
        end else begin
          message_good.push_back(1'b0);
          message_effect.push_back(EFFECT_NONE);
        end
        $display("NOTE  %0.3f us: credit message from %0.3f us, state %0d, CONSUMED %0d%s",
                 $realtime / 1.0e6, byte_times[0] / 1.0e6, bytes[1][1:0],
                 $signed({bytes[4], bytes[3], bytes[2]}), drop_this ? ", dropped" : "");
        drop_this = 1'b0;
        position  = 0;
      end
    end
  end

  function automatic logic [7:0] tb_crc8(input logic [7:0] data []);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 0; i < 5; i++) crc = crc8_byte(crc, data[i]);
    return crc;
  endfunction

  // --------------------------------------------------------------------------
  // Beat choice
  // --------------------------------------------------------------------------
  logic [7:0] train_count = 8'd0;
  logic       toggle      = 1'b0;

  task automatic build_beat(output logic [9:0] header, output logic [79:0] bytes,
                            output int key, output bit data_beat);
    header    = '0;
    bytes     = '0;
    key       = -1;
    data_beat = 1'b0;
    if (!up || !clock_running()) begin
      header[2:1] = KIND_TRAINING;
      bytes       = {10{train_count}};
      train_count = train_count + 8'd1;
    end else if (request_kind.size() != 0) begin
      int kind;
      int slot;
      int index;
      kind  = request_kind[0];
      slot  = request_slot[0];
      index = request_index[0];
      if (kind == REQUEST_PAYLOAD && 24'(sent - consumed) >= 24'(WINDOW)) begin
        header[2:1] = KIND_IDLE;
      end else begin
        request_fate[request_id[0]] = 1;
        void'(request_kind.pop_front());
        void'(request_slot.pop_front());
        void'(request_index.pop_front());
        void'(request_id.pop_front());
        case (kind)
          REQUEST_TRAINING: begin
            header[2:1] = KIND_TRAINING;
            bytes       = {10{train_count}};
            train_count = train_count + 8'd1;
          end
          REQUEST_CONTROL: begin
            logic [63:0] control;
            control     = {16'd0, 8'(slot_beats(slot)), 24'(10 * slot_beats(slot)), 8'(slot), 8'hC5};
            bytes       = {control_crc(control), control};
            header[2:1] = KIND_CONTROL;
            data_beat   = 1'b1;
            control_sent[slot] = 1'b1;
          end
          default: begin
            header[2:1] = KIND_PAYLOAD;
            header[3]   = 1'b1;
            header[7:4] = 4'd9;
            header[8]   = (index == slot_beats(slot) - 1);
            for (int lane = 0; lane < 10; lane++) bytes[8*lane +: 8] = llr_value(slot, index, lane);
            sent = sent + 24'd1;
            payload_beats++;
            last_payload_time = $realtime;
            key       = beat_key(slot, index);
            data_beat = 1'b1;
            if (slot == break_slot && index == break_index) start_break(break_delay);
            beat_corrupted[key] = broken;
          end
        endcase
        if (broken && kind != REQUEST_TRAINING) bytes[8*3 +: 8] = ~bytes[8*3 +: 8];
      end
    end else begin
      header[2:1] = KIND_IDLE;
    end
    header[0] = toggle;
    toggle    = ~toggle;
    header[9] = ~(^header[8:0]);
    if (broken && $realtime >= reveal_at && clock_running()) begin
      header[9]   = ~header[9];
      broken      = 1'b0;
      reveal_time = $realtime;
    end
  endtask

  // --------------------------------------------------------------------------
  // Serializer, most significant bit first, clock edge in the middle of a bit
  // --------------------------------------------------------------------------
  initial begin
    logic [9:0]  header;
    logic [79:0] bytes;
    int          key;
    bit          data_beat;
    lanes           = '0;
    forwarded_clock = 1'b0;
    forever begin
      build_beat(header, bytes, key, data_beat);
      for (int bit_index = 8; bit_index >= 0; bit_index--) begin
        for (int lane = 0; lane < 10; lane++)
          lanes[lane] = (bit_index == 8) ? header[lane] : bytes[8*lane + bit_index];
        #(UI_PS / 2);
        if (clock_running()) forwarded_clock = ~forwarded_clock;
        #(UI_PS - UI_PS / 2);
      end
      if (key >= 0) beat_time[key] = $realtime;
      if (data_beat) data_beat_time.push_back($realtime);
    end
  end

endmodule
