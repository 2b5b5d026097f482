// ============================================================================
// decoder_board.sv : decoder board model on the egress pins
// ============================================================================

module decoder_board #(
  parameter int  WINDOW    = 1636,
  parameter real BEAT_PS   = 15000.0,
  parameter real CREDIT_PS = 160000.0,
  parameter real CREDIT_PPM = -80.0
) (
  input  logic        tx_clock,
  input  logic [10:0] tx_data,
  output logic        credit_line
);

  timeunit 1ps;
  timeprecision 1ps;

  import tb_top_pkg::*;

  // --------------------------------------------------------------------------
  // Settings, written by the bench
  // --------------------------------------------------------------------------
  int  stall_permille = 0;       // chance per consumed beat of withholding credits
  real stall_min_ps   = 1.0e6;
  real stall_max_ps   = 8.0e6;
  bit  hold_credits   = 1'b0;    // withhold until the bench clears it
  bit  full_at_up     = 1'b0;    // announce a full FIFO at the next UP
  int  good_beats     = 16;      // training beats checked before UP
  real hold_down_ps   = 20.0e6;
  real silence_ps     = 1.0e6;   // no forwarded clock edge for this long is a loss
  string out_path     = "";
  bit    debug        = 1'b0;
  int    corrupt_record = -1;    // flips one LLR bit of this record in the file
  bit    down_request = 1'b0;    // next message reports DOWN, its CRC byte waits for down_go
  bit    down_go      = 1'b0;
  bit    down_drop    = 1'b0;    // or sends a wrong CRC, so that the message is dropped

  // --------------------------------------------------------------------------
  // Board traces, a fixed skew per lane, well inside half a bit
  // --------------------------------------------------------------------------
  localparam logic [109:0] SKEW_PS = {10'd170, 10'd90, 10'd140, 10'd210, 10'd30, 10'd280,
                                      10'd190, 10'd60, 10'd250, 10'd0, 10'd120};

  logic [10:0] lane_pin;

  for (genvar lane = 0; lane < 11; lane++) begin : g_skew
    logic pin = 1'b0;
    always @(tx_data[lane]) pin <= #(SKEW_PS[10*lane +: 10]) tx_data[lane];
    assign lane_pin[lane] = pin;
  end

  // --------------------------------------------------------------------------
  // Receive FIFO and credits
  // --------------------------------------------------------------------------
  int          fifo_beats;
  int          fifo_peak;
  logic [23:0] consumed;
  int          state;            // reported on the credit line
  int          overflows;
  bit          stalled;

  // One ring of received bits per lane, because Verilator mishandles an
  // array of queues
  localparam int RING = 1024;
  bit          lane_ring [11][RING];
  int          lane_head [11];
  int          lane_tail [11];
  bit          locked [11];
  bit          aligned;
  int          training_seen;
  int          losses;
  real         loss_time;
  real         last_edge_time;
  int          frame_errors;
  int          link_ups;
  real         first_up_time;
  real         last_up_time;

  int          out_file;
  bit          have_toggle;
  bit          last_toggle;
  bit          have_counter;
  logic [7:0]  last_counter;
  bit          in_record;
  int          record_slot;
  int          record_type;
  int          record_length;
  logic [7:0]  record_bytes [$];
  int          records_cut;
  int          payload_beats;
  int          controls_seen;
  bit          down_reported;
  bit          down_waiting;
  real         down_crc_start;

  // Records begun per slot, in the order of Interface Specification 1.3
  bit          order_header  [SLOTS];
  bit          order_abort   [SLOTS];
  int          order_offset  [SLOTS];
  int          order_length  [SLOTS];
  bit [2:0]    order_present [SLOTS];
  bit [2:0]    order_begun   [SLOTS];
  int          order_field   [SLOTS][3];
  bit          order_exempt  [SLOTS];   // set by the bench for a flushed slot
  int          order_errors;

  // The FIFO drains at one beat per beat time unless credits are withheld
  initial begin
    fifo_beats = 0;
    fifo_peak  = 0;
    consumed   = '0;
    stalled    = 1'b0;
    forever begin
      #(BEAT_PS);
      if (hold_credits) begin
        if (!stalled) begin
          stalled = 1'b1;
          stall_start.push_back($realtime);
          stall_stop.push_back(1.0e30);
        end
        continue;
      end
      if (stalled) begin
        stalled = 1'b0;
        stall_stop[stall_stop.size() - 1] = $realtime;
      end
      if (fifo_beats > 0) begin
        fifo_beats--;
        consumed = consumed + 24'd1;
        if (stall_permille > 0 && $urandom_range(999) < stall_permille) begin
          real length;
          length = stall_min_ps + (stall_max_ps - stall_min_ps) * ($urandom_range(1000) / 1000.0);
          stall_start.push_back($realtime);
          stall_stop.push_back($realtime + length);
          #(length);
        end
      end
    end
  end

  // Messages back to back, state and CONSUMED taken as each message starts
  initial begin
    logic [7:0] message [];
    real bit_ps;
    credit_line = 1'b1;
    bit_ps  = CREDIT_PS * (1.0 + CREDIT_PPM * 1.0e-6);
    message = new[6];
    #(2 * bit_ps);
    forever begin
      bit down;
      down = down_request;
      if (down) begin
        state         = STATE_DOWN;
        training_seen = 0;
        down_reported = 1'b1;
        note("decoder: DOWN message started");
      end
      message[0] = 8'hA5;
      message[1] = 8'(state);
      message[2] = consumed[7:0];
      message[3] = consumed[15:8];
      message[4] = consumed[23:16];
      message[5] = crc8_07(message, 5);
      for (int i = 0; i < 6; i++) begin
        // The credit receiver drops a message whose next byte ends more
        // than two byte times after the last, so the hold is kept to 9 bits
        if (down && i == 5) begin
          real start;
          down_waiting = 1'b1;
          start = $realtime;
          while (!down_go && !down_drop && $realtime - start < 9.0 * bit_ps) #(1000);
          if (!down_go && !down_drop) fail("decoder: DOWN message CRC byte not released in time");
          if (down_drop) begin
            message[5]    = ~message[5];
            state         = STATE_UP;
            down_reported = 1'b0;
            note("decoder: DOWN message dropped by a wrong CRC");
          end
          down_waiting   = 1'b0;
          down_go        = 1'b0;
          down_drop      = 1'b0;
          down_request   = 1'b0;
          down_crc_start = $realtime;
        end
        credit_line = 1'b0;
        #(bit_ps);
        for (int b = 0; b < 8; b++) begin
          credit_line = message[i][b];
          #(bit_ps);
        end
        credit_line = 1'b1;
        #(bit_ps);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane alignment on training
  // --------------------------------------------------------------------------
  function automatic int lane_size(input int lane);
    return lane_tail[lane] - lane_head[lane];
  endfunction

  function automatic logic [8:0] peek_character(input int lane, input int start);
    logic [8:0] value;
    for (int b = 0; b < 9; b++)
      value = {value[7:0], lane_ring[lane][(lane_head[lane] + start + b) % RING]};
    return value;
  endfunction

  function automatic void drop_bits(input int lane, input int count);
    lane_head[lane] += count;
  endfunction

  // Framing bit of a training beat on each lane: TOGGLE on lane 0, KIND on
  // lanes 1 and 2, PARITY (the inverse of TOGGLE) on lane 10
  function automatic bit training_lane(input int lane, input int start);
    logic [8:0] first;
    logic [8:0] next;
    for (int k = 0; k < 3; k++) begin
      first = peek_character(lane, start + 9 * k);
      next  = peek_character(lane, start + 9 * k + 9);
      if (next[7:0] != first[7:0] + 8'd1) return 1'b0;
      if (lane == 0 || lane == 10) begin
        if (next[8] == first[8]) return 1'b0;
      end else if (first[8] != ((lane == 1 || lane == 2) ? 1'b1 : 1'b0)
                   || next[8] != first[8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic restart_alignment();
    for (int lane = 0; lane < 11; lane++) locked[lane] = 1'b0;
    aligned       = 1'b0;
    training_seen = 0;
  endtask

  task automatic align_step();
    bit all_locked;
    all_locked = 1'b1;
    for (int lane = 0; lane < 11; lane++) begin
      if (locked[lane]) continue;
      all_locked = 1'b0;
      if (lane_size(lane) < 54) continue;
      for (int phase = 0; phase < 9; phase++) begin
        if (training_lane(lane, phase)) begin
          drop_bits(lane, phase);
          locked[lane] = 1'b1;
          if (debug) note($sformatf("decoder: lane %0d locked at phase %0d", lane, phase));
          break;
        end
      end
      if (!locked[lane]) drop_bits(lane, 1);
    end
    if (!all_locked) return;

    // Deskew on the beat counter
    for (int lane = 0; lane < 11; lane++)
      if (lane_size(lane) < 9 * 8) return;
    begin
      logic [7:0] counter [11];
      logic [7:0] latest;
      latest = peek_character(0, 0);
      for (int lane = 0; lane < 11; lane++) begin
        counter[lane] = peek_character(lane, 0);
        if (8'(counter[lane] - latest) < 8'd8) latest = counter[lane];
      end
      for (int lane = 0; lane < 11; lane++) begin
        int behind;
        behind = int'(8'(latest - counter[lane]));
        if (behind > 6) begin
          restart_alignment();
          return;
        end
        drop_bits(lane, 9 * behind);
      end
    end
    aligned         = 1'b1;
    training_seen   = 0;
    have_toggle     = 1'b0;
    have_counter    = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Beats and records
  // --------------------------------------------------------------------------
  task automatic write_record();
    int words;
    words = (record_length + 15) / 16;
    for (int word = 0; word < words; word++) begin
      logic [127:0] lanes;
      int count;
      count = (word == words - 1) ? record_length - 16 * word : 16;
      lanes = '0;
      for (int lane = 0; lane < count; lane++) lanes[8*lane +: 8] = record_bytes[16*word + lane];
      if (records_received == corrupt_record + 1 && word == 0) lanes[0] = ~lanes[0];
      $fdisplay(out_file, "%0x %02x %0x %02x %032x", record_type, record_slot,
                word == words - 1, count, lanes);
    end
    $fflush(out_file);
  endtask

  task automatic close_record();
    records_received++;
    last_record_time = $realtime;
    if (record_length == 0) begin
      fail($sformatf("decoder: record of type %0d, slot %02x has length 0", record_type,
                     record_slot));
    end else begin
      write_record();
    end

    // Latency bookkeeping
    if (record_type == REC_HEADER && record_length == 16) begin
      slot_header[record_slot] = 1'b1;
      slot_fields[record_slot] = (record_bytes[6][2:0] != 0) + (record_bytes[9][2:0] != 0)
                               + (record_bytes[12][2:0] != 0);
      slot_data_length[record_slot] = int'({record_bytes[2], record_bytes[1], record_bytes[0]});
    end
    if (record_type == REC_DATA) slot_data_seen[record_slot] += record_length;
    if (record_type >= REC_ACK && record_type <= REC_CSI2) begin
      slot_uci_seen[record_slot]++;
      slot_last_uci[record_slot] = $realtime;
    end
    if (record_type == REC_ABORT) slot_aborted[record_slot] = 1'b1;
    if (record_type == REC_HEADER && record_length == 16) begin
      order_length[record_slot] = slot_data_length[record_slot];
      for (int field = 0; field < 3; field++) begin
        int count;
        count = int'(record_bytes[6 + 3 * field][4:3]);
        order_present[record_slot][field] = record_bytes[6 + 3 * field][2:0] != 0;
        order_field[record_slot][field]   = (count == 0 ? 1 : count)
                                          * int'({record_bytes[5 + 3 * field], record_bytes[4 + 3 * field]});
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Record order per slot
  // --------------------------------------------------------------------------
  // DATA records carry no offset, so each is placed by counting the records
  // that began on the pins, a cut one included. A short DATA record that is
  // not the last of the data stream is allowed only ahead of an ABORT, which
  // the end check finds.
  function automatic void order_fail(input string message);
    order_errors++;
    fail($sformatf("decoder: slot %02x: %s", record_slot, message));
  endfunction

  function automatic void order_begin();
    int slot;
    slot = record_slot;
    if (order_abort[slot]) begin
      order_fail($sformatf("record type %0d after ABORT", record_type));
      return;
    end
    case (record_type)
      REC_HEADER: begin
        if (order_header[slot]) order_fail("second HEADER");
        order_header[slot] = 1'b1;
      end
      REC_ABORT: order_abort[slot] = 1'b1;
      default: begin
        if (!order_header[slot]) begin
          order_fail($sformatf("record type %0d before the HEADER", record_type));
        end else if (record_type == REC_DATA) begin
          if (order_offset[slot] + record_length > order_length[slot])
            order_fail($sformatf("DATA record of %0d LLRs at offset %0d, data length %0d",
                                 record_length, order_offset[slot], order_length[slot]));
          else if (order_offset[slot] % 1024 != 0)
            order_fail($sformatf("DATA record at offset %0d, after a short one",
                                 order_offset[slot]));
          order_offset[slot] += record_length;
        end else begin
          int field;
          field = record_type - REC_ACK;
          if (!order_present[slot][field])
            order_fail($sformatf("record type %0d, which the HEADER does not announce",
                                 record_type));
          else if (order_begun[slot][field])
            order_fail($sformatf("second record of type %0d", record_type));
          else if (record_length != order_field[slot][field])
            order_fail($sformatf("record type %0d of %0d LLRs, the HEADER gives %0d",
                                 record_type, record_length, order_field[slot][field]));
          order_begun[slot][field] = 1'b1;
        end
      end
    endcase
  endfunction

  // Every slot with a HEADER and no ABORT has begun all its records
  function automatic void order_report();
    int complete;
    complete = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!order_header[slot] || order_abort[slot] || order_exempt[slot]) continue;
      if (order_offset[slot] != order_length[slot] || order_begun[slot] != order_present[slot]) begin
        order_errors++;
        fail($sformatf("decoder: slot %02x incomplete, DATA to offset %0d of %0d, fields %03b of %03b",
                       slot, order_offset[slot], order_length[slot], order_begun[slot],
                       order_present[slot]));
      end else begin
        complete++;
      end
    end
    note($sformatf("decoder: %0d slots with every record begun in order, %0d order errors",
                   complete, order_errors));
  endfunction

  task automatic declare_loss(input string reason);
    losses++;
    loss_time = $realtime;
    note($sformatf("decoder: loss declared, %s", reason));
    if (in_record) records_cut++;
    in_record = 1'b0;
    state     = STATE_DOWN;
    restart_alignment();
  endtask

  // Receiver reset by the bench. The FIFO keeps what it holds.
  task automatic receiver_reset();
    note($sformatf("decoder: receiver reset with %0d beats held", fifo_beats));
    declare_loss("receiver reset");
  endtask

  // Before UP a bad beat only means that alignment has to start again
  task automatic framing_error(input string reason);
    if (state != STATE_UP) begin
      note($sformatf("decoder: alignment restarted, %s", reason));
      restart_alignment();
      return;
    end
    frame_errors++;
    fail($sformatf("decoder: framing error, %s", reason));
    declare_loss(reason);
  endtask

  task automatic take_beat(input logic [10:0] header, input logic [87:0] payload);
    int kind;

    // Header checks
    if (^header != 1'b1) begin
      framing_error("header parity");
      return;
    end
    if (header[9]) begin
      framing_error("header bit 9 set");
      return;
    end
    if (have_toggle && header[0] == last_toggle) begin
      framing_error("TOGGLE did not invert");
      return;
    end
    have_toggle = 1'b1;
    last_toggle = header[0];
    kind = int'(header[2:1]);

    if (kind != KIND_TRAINING) have_counter = 1'b0;
    if (kind != KIND_PAYLOAD && header[8:3] != 0) begin
      framing_error($sformatf("kind %0d with header bits 8:3 set", kind));
      return;
    end

    case (kind)
      KIND_TRAINING: begin
        for (int lane = 1; lane < 11; lane++)
          if (payload[8*lane +: 8] != payload[7:0]) begin
            framing_error("training lanes differ");
            return;
          end
        if (have_counter && payload[7:0] != last_counter + 8'd1) begin
          framing_error("training counter skipped");
          return;
        end
        have_counter = 1'b1;
        last_counter = payload[7:0];
        if (in_record && down_reported) begin
          note($sformatf("decoder: record type %0d, slot %02x cut by the DOWN message",
                         record_type, record_slot));
          records_cut++;
          in_record = 1'b0;
        end else if (in_record) begin
          fail($sformatf("decoder: training inside record type %0d, slot %02x",
                         record_type, record_slot));
          records_cut++;
          in_record = 1'b0;
        end
        training_seen++;
        if (state != STATE_UP && training_seen >= good_beats) begin
          // First UP announces the beats still held, so credit equals free space.
          // A board told to start full announces a full FIFO.
          if (full_at_up) fifo_beats = WINDOW;
          full_at_up = 1'b0;
          consumed = 24'(0 - fifo_beats);
          state    = STATE_UP;
          down_reported = 1'b0;
          last_up_time = $realtime;
          if (link_ups == 0) first_up_time = $realtime;
          link_ups++;
          note($sformatf("decoder: egress UP (%0d), %0d beats held", link_ups, fifo_beats));
        end
      end

      KIND_IDLE: begin
        if (payload != 0) framing_error("idle beat with payload");
      end

      KIND_CONTROL: begin
        logic [7:0] word [];
        word = new[8];
        for (int i = 0; i < 8; i++) word[i] = payload[8*i +: 8];
        if (in_record) begin
          framing_error("control beat inside a record");
          return;
        end
        if (crc16_ccitt(word, 8) != payload[64 +: 16]) begin
          framing_error("control word CRC");
          return;
        end
        if (word[0] != 8'hC6 || word[6] != 0 || word[7] != 0 || payload[80 +: 8] != 0
            || word[5] > 6) begin
          framing_error($sformatf("control word %022x", payload));
          return;
        end
        in_record     = 1'b1;
        record_slot   = int'(word[1]);
        record_length = int'({word[4], word[3], word[2]});
        record_type   = int'(word[5]);
        record_bytes  = {};
        controls_seen++;
        order_begin();
      end

      default: begin
        int offset;
        if (!in_record) begin
          framing_error("payload beat outside a record");
          return;
        end
        payload_beats++;
        fifo_beats++;
        if (fifo_beats > fifo_peak) fifo_peak = fifo_beats;
        if (fifo_beats > WINDOW) begin
          overflows++;
          fail($sformatf("decoder: receive FIFO holds %0d beats, above W = %0d", fifo_beats,
                         WINDOW));
        end
        offset = header[3] ? int'(header[7:4]) : 10;
        if (offset > 10) begin
          framing_error($sformatf("OFFSET %0d", offset));
          return;
        end
        for (int lane = 0; lane <= offset; lane++) record_bytes.push_back(payload[8*lane +: 8]);
        for (int lane = offset + 1; lane < 11; lane++)
          if (payload[8*lane +: 8] != 0) fail("decoder: filler byte is not 0");
        if (record_bytes.size() > record_length) begin
          framing_error($sformatf("record longer than its control word (%0d)", record_length));
          return;
        end
        if (header[3]) begin
          if (record_bytes.size() != record_length) begin
            framing_error($sformatf("record of %0d LLRs against %0d in its control word",
                                    record_bytes.size(), record_length));
            return;
          end
          close_record();
          in_record = 1'b0;
        end
      end
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Sampler, both clock edges
  // --------------------------------------------------------------------------
  initial begin
    state           = STATE_DOWN;
    losses          = 0;
    loss_time       = -1.0e30;
    last_edge_time  = 0.0;
    frame_errors    = 0;
    link_ups        = 0;
    overflows       = 0;
    records_cut     = 0;
    payload_beats   = 0;
    controls_seen   = 0;
    order_errors    = 0;
    down_reported   = 1'b0;
    down_waiting    = 1'b0;
    in_record       = 1'b0;
    for (int lane = 0; lane < 11; lane++) begin
      lane_head[lane] = 0;
      lane_tail[lane] = 0;
    end
    restart_alignment();
    wait (out_path.len() != 0);
    out_file = $fopen(out_path, "w");
    if (out_file == 0) fail($sformatf("decoder: cannot write %s", out_path));
    $fdisplay(out_file, "# records received by tb/top/decoder_board.sv");
  end

  task automatic sample_edge();
    logic [10:0] header;
    logic [87:0] payload;
    for (int lane = 0; lane < 11; lane++) begin
      lane_ring[lane][lane_tail[lane] % RING] = lane_pin[lane];
      lane_tail[lane]++;
      if (lane_size(lane) > RING - 16) drop_bits(lane, 1);
    end
    if (!aligned) begin
      if ($realtime - loss_time > hold_down_ps) begin
        if (state == STATE_DOWN) state = STATE_ALIGNING;
        align_step();
      end else begin
        for (int lane = 0; lane < 11; lane++) drop_bits(lane, lane_size(lane));
      end
      return;
    end
    for (int lane = 0; lane < 11; lane++)
      if (lane_size(lane) < 9) return;
    for (int lane = 0; lane < 11; lane++) begin
      logic [8:0] character;
      character = peek_character(lane, 0);
      drop_bits(lane, 9);
      header[lane]         = character[8];
      payload[8*lane +: 8] = character[7:0];
    end
    take_beat(header, payload);
  endtask

  always @(tx_clock) begin
    last_edge_time = $realtime;
    sample_edge();
  end

  // Silence on the forwarded clock, which the sender uses to retrain
  initial begin
    forever begin
      #(silence_ps / 4);
      if (aligned && $realtime - last_edge_time > silence_ps)
        declare_loss("forwarded clock silent");
    end
  end

endmodule
