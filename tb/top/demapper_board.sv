// ============================================================================
// demapper_board.sv : demapper board model driving the ingress pins
// ============================================================================

module demapper_board #(
  parameter int  WINDOW    = 1636,
  parameter real UI_PS     = 1666.667,
  parameter real CREDIT_PS = 160000.0
) (
  input  logic       credit_line,
  output logic [9:0] rx_data,
  output logic       rx_clock
);

  timeunit 1ps;
  timeprecision 1ps;

  import tb_top_pkg::*;

  // --------------------------------------------------------------------------
  // Settings, written by the bench before slots are released
  // --------------------------------------------------------------------------
  int  stall_permille   = 0;      // chance per payload beat of an idle gap
  int  stall_max_beats  = 40;
  real drift_ppm        = 200.0;  // peak of the forwarded clock drift
  real drift_period_ps  = 160.0e6;
  bit  release_slots    = 1'b0;
  int  slot_limit       = 256;    // slots that may start

  // Marked slot: 0 nothing, 1 clock stop, 2 lane slip, 3 clock stop by the
  // bench, 4 one framing bit flipped
  int  disrupt_mode     = 0;
  int  stop_beat        = 0;      // payload beat of the marked slot that stops the clock
  real stop_ps          = 4.0e6;
  int  slip_lane        = 4;
  int  slip_llrs        = 600;
  bit  hold_after_mark  = 1'b0;
  real hold_timeout_ps  = 60.0e6;

  // Bench hold: idle beats only, except payload_steps single payload beats
  bit  payload_hold     = 1'b0;
  int  payload_steps    = 0;

  // --------------------------------------------------------------------------
  // Slots of the case
  // --------------------------------------------------------------------------
  logic [7:0] stream [$];
  int slot_number [$];
  int slot_first  [$];
  int slot_length [$];
  int slot_marked [$];
  int slot_symbol [$];   // index of the first symbol size
  int slot_symbols[$];
  int symbol_size [$];

  task automatic load_case(input string path);
    int    file;
    int    line_number;
    string line;
    string fields [$];
    int    open_slot;
    int    symbol_bytes;
    bit    last_eosym;
    bit    closed;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("demapper: cannot open %s", path));
      return;
    end
    line_number  = 0;
    open_slot    = 0;
    symbol_bytes = 0;
    last_eosym   = 1'b1;
    closed       = 1'b0;
    while ($fgets(line, file) != 0) begin
      logic [127:0] flags;
      logic [127:0] slot;
      logic [127:0] count;
      logic [127:0] lanes;
      line_number++;
      line = strip_newline(line);
      if (line.len() > 0 && line[0] == "#") continue;
      if (!split_fields(line, 1'b1, fields) || fields.size() != 4 || fields[0].len() != 1
          || fields[1].len() != 2 || fields[2].len() != 2 || fields[3].len() != 32) begin
        fail($sformatf("demapper: %s:%0d: cannot parse '%s'", path, line_number, line));
        break;
      end
      flags = hex_value(fields[0]);
      slot  = hex_value(fields[1]);
      count = hex_value(fields[2]);
      lanes = hex_value(fields[3]);
      if (flags > 7 || count == 0 || count > 16) begin
        fail($sformatf("demapper: %s:%0d: field out of range '%s'", path, line_number, line));
        break;
      end
      if (closed && !flags[0]) begin
        fail($sformatf("demapper: %s:%0d: word after the last word of a marked slot", path,
                       line_number));
        break;
      end
      closed = 1'b0;

      // Slot start
      if (flags[0]) begin
        if (slot_number.size() != 0 && !last_eosym)
          fail($sformatf("demapper: %s:%0d: slot ends without eosym", path, line_number));
        slot_number.push_back(int'(slot));
        slot_first.push_back(stream.size());
        slot_length.push_back(0);
        slot_marked.push_back(0);
        slot_symbol.push_back(symbol_size.size());
        slot_symbols.push_back(0);
        open_slot    = slot_number.size() - 1;
        symbol_bytes = 0;
      end else if (slot_number.size() == 0 || int'(slot) != slot_number[open_slot]) begin
        fail($sformatf("demapper: %s:%0d: word outside its slot", path, line_number));
        break;
      end

      // Lanes 0 to count-1, lane 0 first in time
      for (int lane = 0; lane < int'(count); lane++)
        stream.push_back(lanes[8*lane +: 8]);
      slot_length[open_slot] += int'(count);
      symbol_bytes += int'(count);
      last_eosym = flags[1];
      if (flags[1]) begin
        symbol_size.push_back(symbol_bytes);
        slot_symbols[open_slot]++;
        symbol_bytes = 0;
      end

      // Only a whole slot can be marked, because the board sends it to the end
      if (flags[2]) begin
        if (!flags[1])
          fail($sformatf("demapper: %s:%0d: abort flag inside a symbol", path, line_number));
        slot_marked[open_slot] = 1;
        closed = 1'b1;
      end
    end
    $fclose(file);

    if (slot_number.size() == 0)
      fail($sformatf("demapper: %s has no slots", path));
    else if (!last_eosym)
      fail($sformatf("demapper: %s: last slot ends without eosym", path));
    note($sformatf("demapper: %0d slots, %0d LLRs from %s", slot_number.size(), stream.size(),
                   path));
  endtask

  // --------------------------------------------------------------------------
  // Credit channel
  // --------------------------------------------------------------------------
  bit          up;
  logic [23:0] sent;
  logic [23:0] consumed;
  int          messages;
  int          bad_messages;
  int          link_ups;
  real         first_up_time;
  real         last_up_time;
  real         last_down_time;
  int          current;         // index of the slot being sent, -1 between slots

  logic [7:0]  window_bytes [$];

  task automatic take_message(input logic [7:0] state, input logic [23:0] value);
    messages++;
    if (!up) begin
      if (state == STATE_UP) begin
        up           = 1'b1;
        sent         = '0;
        consumed     = value;
        last_up_time = $realtime;
        if (link_ups == 0) first_up_time = $realtime;
        link_ups++;
        if (24'(0 - value) > 24'(WINDOW))
          fail($sformatf("demapper: first UP announces %0d queued beats, above W = %0d",
                         24'(0 - value), WINDOW));
        note($sformatf("demapper: ingress UP (%0d), %0d beats queued", link_ups,
                       24'(0 - value)));
      end
    end else if (state == STATE_DOWN) begin
      up             = 1'b0;
      last_down_time = $realtime;
      if (disruptions == 0) fail("demapper: the receiver declared a loss with no disruption made");
      if (current >= 0) begin
        slot_cut[slot_number[current]] = 1'b1;
        note($sformatf("demapper: receiver reports DOWN, slot %02x abandoned",
                       slot_number[current]));
        current = -1;
      end else begin
        note("demapper: receiver reports DOWN between slots");
      end
    end else if (state == STATE_ALIGNING) begin
      fail("demapper: ALIGNING message while the sender is UP");
    end else begin
      consumed = value;
      if ((sent - consumed) > 24'(WINDOW))
        fail($sformatf("demapper: CONSUMED %0d is not within W of SENT %0d", consumed, sent));
    end
  endtask

  // UART at 6.25 Mb/s, sampled in the middle of each bit
  initial begin
    logic [7:0] value;
    messages     = 0;
    bad_messages = 0;
    forever begin
      @(negedge credit_line);
      #(CREDIT_PS / 2);
      if (credit_line !== 1'b0) continue;
      for (int b = 0; b < 8; b++) begin
        #(CREDIT_PS);
        value[b] = credit_line;
      end
      #(CREDIT_PS);
      if (credit_line !== 1'b1) begin
        bad_messages++;
        window_bytes = {};
        continue;
      end
      window_bytes.push_back(value);
      if (window_bytes.size() > 6) void'(window_bytes.pop_front());
      if (window_bytes.size() == 6 && window_bytes[0] == 8'hA5) begin
        logic [7:0] body [];
        body = new[5];
        for (int i = 0; i < 5; i++) body[i] = window_bytes[i];
        if (crc8_07(body, 5) == window_bytes[5] && window_bytes[1][7:2] == 0
            && window_bytes[1][1:0] != 2'd3) begin
          take_message(window_bytes[1], {window_bytes[4], window_bytes[3], window_bytes[2]});
          window_bytes = {};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat choice
  // --------------------------------------------------------------------------
  logic [7:0] train_count;
  logic       toggle;
  int         next_slot;
  int         position;
  int         symbol;
  int         symbol_left;
  int         slot_beat;
  int         gap_left;
  int         payload_beats;
  int         idle_beats;
  int         ends_slot;          // slot number whose last LLR is in this beat
  bit         clock_enable;
  bit         slipped [10];
  bit         previous_bit [10];
  int         mark_done;          // marked slot sent in full
  real        mark_done_time;
  int         ups_at_mark;
  real        disrupt_time;
  int         disruptions;
  bit         corrupt;

  function automatic bit may_start();
    if (!release_slots || next_slot >= slot_number.size() || next_slot >= slot_limit)
      return 1'b0;
    if (hold_after_mark && mark_done && link_ups == ups_at_mark
        && $realtime - mark_done_time < hold_timeout_ps) return 1'b0;
    return 1'b1;
  endfunction

  task automatic stop_clock();
    disruptions++;
    disrupt_time = $realtime;
    note($sformatf("demapper: forwarded clock stopped for %0.1f us", stop_ps / 1.0e6));
    fork
      begin
        clock_enable = 1'b0;
        #(stop_ps);
        clock_enable = 1'b1;
      end
    join_none
  endtask

  task automatic build_beat(output logic [9:0] header, output logic [79:0] payload);
    header    = '0;
    payload   = '0;
    ends_slot = -1;
    if (!up) begin
      header[2:1] = KIND_TRAINING;
      payload     = {10{train_count}};
      train_count = train_count + 8'd1;
    end else if (gap_left > 0) begin
      gap_left--;
      idle_beats++;
    end else if (payload_hold && payload_steps == 0) begin
      idle_beats++;
    end else if (current < 0) begin
      if (may_start()) begin
        logic [7:0] word [];
        logic [15:0] crc;
        current     = next_slot++;
        position    = 0;
        symbol      = 0;
        symbol_left = symbol_size[slot_symbol[current]];
        slot_beat   = 0;
        word = new[8];
        word[0] = 8'hC5;
        word[1] = 8'(slot_number[current]);
        word[2] = slot_length[current][7:0];
        word[3] = slot_length[current][15:8];
        word[4] = slot_length[current][23:16];
        word[5] = 8'(slot_symbols[current]);
        word[6] = 8'h00;
        word[7] = 8'h00;
        crc = crc16_ccitt(word, 8);
        for (int i = 0; i < 8; i++) payload[8*i +: 8] = word[i];
        payload[64 +: 16] = crc;
        header[2:1] = KIND_CONTROL;
        slot_sent[slot_number[current]] = 1'b1;
        if (stall_permille > 0 && $urandom_range(999) < stall_permille)
          gap_left = $urandom_range(stall_max_beats, 1);
      end else begin
        idle_beats++;
      end
    end else if ((sent - consumed) < 24'(WINDOW)) begin
      if (stall_permille > 0 && $urandom_range(999) < stall_permille) begin
        gap_left = $urandom_range(stall_max_beats - 1, 0);
        idle_beats++;
      end else begin
        // Disruptions of the marked slot
        if (slot_marked[current] != 0 && disrupt_mode == 1 && slot_beat == stop_beat)
          stop_clock();
        if (slot_marked[current] != 0 && disrupt_mode == 2 && !slipped[slip_lane]
            && slot_length[current] - position <= slip_llrs) begin
          slipped[slip_lane] = 1'b1;
          disruptions++;
          disrupt_time = $realtime;
          note($sformatf("demapper: lane %0d slips one bit, %0d LLRs before the end of slot %02x",
                         slip_lane, slot_length[current] - position, slot_number[current]));
        end

        header[2:1] = KIND_PAYLOAD;
        corrupt = slot_marked[current] != 0 && disrupt_mode == 4 && slot_beat == stop_beat;
        for (int lane = 0; lane < 10; lane++) begin
          payload[8*lane +: 8] = stream[slot_first[current] + position];
          position++;
          symbol_left--;
          if (symbol_left == 0) begin
            if (header[3]) fail("demapper: two symbol ends in one beat");
            header[3]   = 1'b1;
            header[7:4] = 4'(lane);
            symbol++;
            if (position == slot_length[current]) begin
              header[8] = 1'b1;
              break;
            end
            symbol_left = symbol_size[slot_symbol[current] + symbol];
          end
        end
        sent = sent + 24'd1;
        slot_beat++;
        payload_beats++;
        if (payload_hold) payload_steps--;
        if (header[8]) begin
          ends_slot = slot_number[current];
          if (slot_marked[current] != 0) begin
            mark_done      = 1;
            mark_done_time = $realtime;
            ups_at_mark    = link_ups;
          end
          current = -1;
          if (stall_permille > 0 && $urandom_range(999) < stall_permille)
            gap_left = $urandom_range(stall_max_beats, 1);
        end
      end
    end else begin
      idle_beats++;
    end
    header[0] = toggle;
    toggle    = ~toggle;
    header[9] = ~(^header[8:0]);
    if (corrupt) begin
      header[3]    = ~header[3];
      corrupt      = 1'b0;
      disruptions++;
      disrupt_time = $realtime;
      note($sformatf("demapper: BOUNDARY flipped in beat %0d of slot %02x", slot_beat,
                     slot_number[current >= 0 ? current : next_slot - 1]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Serializer, most significant bit first, clock edge in the middle of a bit
  // --------------------------------------------------------------------------
  logic [9:0] serial;
  real        edge_time;

  function automatic real unit_interval();
    real phase;
    real ppm;
    phase = $realtime / drift_period_ps;
    phase = phase - $floor(phase);
    ppm   = (phase < 0.5) ? drift_ppm * (4.0 * phase - 1.0) : drift_ppm * (3.0 - 4.0 * phase);
    return UI_PS * (1.0 + ppm * 1.0e-6);
  endfunction

  initial begin
    logic [9:0]  header;
    logic [79:0] payload;
    real         ui;
    up            = 1'b0;
    sent          = '0;
    consumed      = '0;
    link_ups      = 0;
    current       = -1;
    next_slot     = 0;
    gap_left      = 0;
    payload_beats = 0;
    idle_beats    = 0;
    train_count   = '0;
    toggle        = 1'b0;
    clock_enable  = 1'b1;
    mark_done     = 0;
    disruptions   = 0;
    corrupt       = 1'b0;
    serial        = '0;
    rx_clock      = 1'b0;
    for (int lane = 0; lane < 10; lane++) begin
      slipped[lane]      = 1'b0;
      previous_bit[lane] = 1'b0;
    end
    edge_time = $realtime;
    forever begin
      build_beat(header, payload);
      for (int bit_index = 8; bit_index >= 0; bit_index--) begin
        for (int lane = 0; lane < 10; lane++) begin
          logic value;
          value = (bit_index == 8) ? header[lane] : payload[8*lane + bit_index];
          serial[lane]       = slipped[lane] ? previous_bit[lane] : value;
          previous_bit[lane] = value;
        end
        ui = unit_interval();
        edge_time += ui / 2.0;
        #(edge_time - $realtime);
        if (clock_enable) rx_clock = ~rx_clock;
        edge_time += ui / 2.0;
        #(edge_time - $realtime);
      end
      if (ends_slot >= 0) slot_last_llr[ends_slot] = $realtime;
    end
  end

  // --------------------------------------------------------------------------
  // Board traces, a fixed skew per lane
  // --------------------------------------------------------------------------
  // Lane 0 in the low bits
  localparam logic [99:0] SKEW_PS = {10'd470, 10'd380, 10'd240, 10'd520, 10'd90,
                                     10'd430, 10'd150, 10'd620, 10'd310, 10'd0};

  for (genvar lane = 0; lane < 10; lane++) begin : g_skew
    logic pin = 1'b0;
    always @(serial[lane]) pin <= #(SKEW_PS[10*lane +: 10]) serial[lane];
    assign rx_data[lane] = pin;
  end

endmodule
