// ============================================================================
// tb_link_replay.sv : Murphi counterexample scenarios replayed on link_rx
// ============================================================================

// ----------------------------------------------------------------------------
// Step interpretation
// ----------------------------------------------------------------------------
// One scenario file runs per process, from a reset of every domain. The
// receiver is the RTL of the ingress (link_rx with its lanes, deskew,
// decoder, speed bridge and credit sender) at its pins. The sender is the
// demapper board model (replay_sender.sv), which follows the sender rules of
// the Specification, sections 5.3 and 3.6, and acts on every credit message
// as it arrives. The core is this bench, which drives in_ready and reads only
// where a step says so. Slot s carries one payload beat when s is even and
// two when s is odd, as in both models. Each beat is one symbol of 10 LLRs,
// so a beat is one FIFO word and one credit, and the RTL announces H held
// words as H + floor(5H/8) beats. A bridge_pipe scenario starts with the link
// up and the FIFO empty, a link_msg scenario straight after the reset.
//
// Step                           Action at the pins or port
// -----------------------------  ---------------------------------------------
// sender train                   Sender in TRAIN goes on training. A sender in
//                                UP waits up to 25 us for a DOWN message. If
//                                none comes it retrains on its own and waits
//                                for the receiver to declare the loss.
// sender retrain                 Own retrain: forwarded clock stopped for 3 us,
//                                open slot abandoned, UP ignored for 22 us.
// sender slot s control          Control beat of slot s. Numbers skipped since
//                                the last slot are slots lost on the line.
// sender slot s payload k        Control beat if not yet sent, then payload
// [of n] [corrupted]             beats up to k, each at least 3 us after the
//                                previous payload beat so that the hold stage
//                                releases them one at a time.
// sender expect UP|TRAIN         Sender state checked at once.
// receiver expect S              link_state must reach S within 200 us.
// receiver fallback ALIGNING     Not in the RTL. 128 training beats are sent to
//                                the UP receiver, which must stay UP.
// credit send|snapshot S ...     Waits until the state byte S of a message has
//                                reached the board, so the message is still on
//                                the line during the next step.
// credit deliver S [consumed v]  Waits for a message with state S that the
//                                sender acts on (200 us for UP, 25 us else).
//                                The value v is the counterexample's and is
//                                printed beside the RTL's, not checked here.
// credit drop n                  The next n messages carrying the receiver's
//                                present state have bit 0 of their CRC byte
//                                inverted on the line into the board.
// link loss clock                Forwarded clock stopped until link restore.
// link loss framing              Lane 3 payload bytes inverted from here, and
//                                PARITY inverted in the beat 1.8 us later, so
//                                the loss is declared about 2 us after it.
// ... at arrival of slot s       The break happens at payload beat w (counted
// word w                         from 0) of slot s.
// link restore                   Forwarded clock running again.
// detect loss 1 cycle after      PARITY inverted in the first beat after the
// the loss                       break. The RTL declares about 0.2 us later.
// detect loss 2 us after the     PARITY inverted 1.8 us after the break.
// loss
// core stall | resume            in_ready low | high. It is low at the start.
// core read n                    in_ready high until n words are taken since
//                                the last stall (10 us at most), then as before.
// core read 1 in the link-up     in_ready high only in the cycle of link_up,
// cycle                          the cycle in which the RTL takes Q.
// core read every cycle          in_ready high.
// release n                      Waits until n words have left the hold stage.
// wait t us                      Simulation time passes.
//
// Before a link loss or sender retrain that is not tied to a word, the bench
// waits until every word sent has left the hold stage, unless a release step
// came after the last payload beat, because the counterexamples lose the
// link with their complete slots queued.
//
// After the last step the clock runs, the core reads, the link relocks, the
// sender finishes its open slot and sends one closing slot, and the FIFO
// drains. A slot that never reached the core is flagged by the RTL only at
// the next slot start, which the closing slot provides. Every run also
// checks the content and order of every word at the port, that the closing
// slot arrives whole, that the speed bridge never overflows and that the
// sender sees no protocol error.
//
// Switches: +plant_announce_empty, +plant_no_hold and +plant_no_first_open
// force a fault into the speed bridge for the self-test. +prior_slot sets the speed bridge as if
// slot 255 had reached the core, which is the start state of the models.

module tb_link_replay;

  timeunit 1ps;
  timeprecision 1ps;

  import link_pkg::*;

  localparam int  WINDOW     = 1636;
  localparam int  DEPTH      = 2048;
  localparam real CORE_PS    = 20000.0;
  localparam real MESSAGE_PS = 9.6e6;
  localparam real HOLD_PS    = 2.0e6;
  localparam real PACE_PS    = 3.0e6;
  localparam real REVEAL_PS  = 0.2e6;   // framing error at the pins to declaration
  localparam real RELOCK_PS  = 100.0e6;
  localparam real WAIT_PS    = 200.0e6;

  // Codes of replay_sender
  localparam int REQUEST_CONTROL  = 0;
  localparam int REQUEST_PAYLOAD  = 1;
  localparam int REQUEST_TRAINING = 2;
  localparam int EFFECT_IGNORED   = 4;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk          = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_rx_pin_n = 1'b0;
  logic rst_rx_n;

  always #(CORE_PS / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Board and pins, a fixed skew per lane
  // --------------------------------------------------------------------------
  logic [9:0] lanes;
  logic [9:0] rx_data;
  logic       forwarded_clock;
  logic       rx_credit;
  logic       rx_eclk;
  logic       rx_sclk;

  replay_sender #(.WINDOW(WINDOW)) u_sender (
    .credit_line     (rx_credit),
    .lanes           (lanes),
    .forwarded_clock (forwarded_clock)
  );

  localparam logic [99:0] SKEW_PS = {10'd540, 10'd240, 10'd700, 10'd90, 10'd460,
                                     10'd830, 10'd150, 10'd620, 10'd310, 10'd0};

  // One process per lane, because delayed assignments into one vector lose
  // edges in Verilator
  for (genvar lane = 0; lane < 10; lane++) begin : g_skew
    logic pin = 1'b0;
    always @(lanes[lane]) pin <= #(SKEW_PS[10*lane +: 10]) lanes[lane];
    assign rx_data[lane] = pin;
  end

  assign rx_eclk = forwarded_clock;

  CLKDIVF #(.DIV("2.0")) u_divider (.CLKI(rx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  link_reset_sync u_rx_reset (.clk(rx_sclk), .rst_n(rst_rx_pin_n), .rst_sync_n(rst_rx_n));

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_llr;
  logic [4:0]   in_count;
  logic         in_sos;
  logic [7:0]   in_slot;
  logic         in_eosym;
  logic         in_abort;
  logic [1:0]   link_state;
  logic         clock_active;
  logic [31:0]  losses;
  logic [31:0]  frame_errors;

  link_rx u_dut (
    .rx_eclk      (rx_eclk),
    .rx_sclk      (rx_sclk),
    .rst_rx_n     (rst_rx_n),
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .rx_data      (rx_data),
    .rx_credit    (rx_credit),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_llr       (in_llr),
    .in_count     (in_count),
    .in_sos       (in_sos),
    .in_slot      (in_slot),
    .in_eosym     (in_eosym),
    .in_abort     (in_abort),
    .retrain      (1'b0),
    .link_state   (link_state),
    .clock_active (clock_active),
    .losses       (losses),
    .frame_errors (frame_errors)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  string scenario_name;
  string failures [$];
  string remarks  [$];

  function automatic void fail_check(input string reason);
    failures.push_back(reason);
    $display("ERROR %0.3f us: %s", $realtime / 1.0e6, reason);
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0.3f us: %s", $realtime / 1.0e6, message);
  endfunction

  // Departures from the abstract step, printed in the result line
  function automatic void remark(input string message);
    remarks.push_back(message);
    note(message);
  endfunction

  function automatic string us(input real time_ps);
    return $sformatf("%0.2f us", time_ps / 1.0e6);
  endfunction

  function automatic string state_name(input int state);
    case (state)
      STATE_DOWN:     return "DOWN";
      STATE_ALIGNING: return "ALIGNING";
      STATE_UP:       return "UP";
      default:        return "?";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Core side and port monitor
  // --------------------------------------------------------------------------
  logic core_ready        = 1'b0;
  bit   core_stalled      = 1'b1;
  bit   linkup_read_armed = 1'b0;

  assign in_ready = rst_core_n && (core_ready || (linkup_read_armed && u_dut.link_up));

  int  cycle            = 0;
  int  words_read       = 0;
  int  linkup_read_words = 0;
  int  port_open        = -1;
  int  port_words       = 0;
  bit  port_flag        = 1'b0;
  int  last_port_slot   = -1;
  int  violations       = 0;

  // Slot ends at the port in order: whole, or aborted after a prefix
  int  end_slot  [$];
  bit  end_whole [$];
  int  end_words [$];
  bit  end_flag  [$];

  // Words delivered
  int  word_slot  [$];
  int  word_index [$];
  int  word_cycle [$];
  real word_time  [$];
  real word_pin   [$];

  // Link-up cycles of the RTL
  int  linkup_cycle [$];
  real linkup_time  [$];

  function automatic void violation(input string message);
    violations++;
    if (violations <= 10) fail_check(message);
  endfunction

  function automatic void slot_end(input int slot, input bit whole, input int words,
                                   input bit flag);
    end_slot.push_back(slot);
    end_whole.push_back(whole);
    end_words.push_back(words);
    end_flag.push_back(flag);
    note($sformatf("port: slot %0d %s", slot, whole ? "whole" :
                   flag ? "flagged and aborted" : $sformatf("aborted after %0d words", words)));
  endfunction

  // A slot the sender opened that the port skips is an RTL miss, so its
  // cycle is printed for the record
  function automatic void port_start(input int slot, input bit flag);
    for (int skipped = last_port_slot + 1; skipped < slot; skipped++)
      if (u_sender.control_sent.exists(skipped))
        note($sformatf("port: slot %0d starts in core cycle %0d with slot %0d neither delivered nor flagged",
                       slot, cycle, skipped));
    if (port_open >= 0) violation($sformatf("port: slot %0d starts while slot %0d is open", slot,
                                            port_open));
    if (slot <= last_port_slot)
      violation($sformatf("port: slot %0d starts after slot %0d, out of order", slot,
                          last_port_slot));
    last_port_slot = slot;
    port_open      = slot;
    port_flag      = flag;
    port_words     = 0;
  endfunction

  function automatic void port_word();
    logic [127:0] expected;
    int           key;
    for (int lane = 0; lane < 16; lane++)
      expected[8*lane +: 8] = (lane < 10) ? u_sender.llr_value(port_open, port_words, lane) : 8'h00;
    if (in_llr !== expected || in_count != 5'd10 || !in_eosym || in_sos != (port_words == 0))
      violation($sformatf("port: slot %0d word %0d differs from the beat sent (%h/%0d/%b%b)",
                          port_open, port_words, in_llr, in_count, in_sos, in_eosym));
    key = u_sender.beat_key(port_open, port_words);
    word_slot.push_back(port_open);
    word_index.push_back(port_words);
    word_cycle.push_back(cycle);
    word_time.push_back($realtime);
    if (u_sender.beat_time.exists(key)) begin
      word_pin.push_back(u_sender.beat_time[key]);
    end else begin
      word_pin.push_back($realtime);
      violation($sformatf("port: slot %0d word %0d was never sent", port_open, port_words));
    end
    port_words++;
  endfunction

  always @(posedge clk) begin
    if (rst_core_n) begin
      cycle++;
      if (in_valid && in_ready) begin
        words_read++;
        if (linkup_read_armed && u_dut.link_up) linkup_read_words++;
        if (in_sos && in_count == 5'd1 && in_llr == '0 && !in_eosym) begin
          port_start(int'(in_slot), 1'b1);
        end else begin
          if (in_sos) port_start(int'(in_slot), 1'b0);
          else if (port_open < 0) violation("port: word outside a slot");
          if (port_open >= 0 && port_flag) begin
            violation($sformatf("port: word after the flag of slot %0d", port_open));
          end else if (port_open >= 0) begin
            port_word();
            if (port_words == u_sender.slot_beats(port_open) && !in_abort) begin
              slot_end(port_open, 1'b1, port_words, 1'b0);
              port_open = -1;
            end
          end
        end
      end
      if (in_abort) begin
        if (port_open < 0) begin
          violation("port: in_abort with no slot open");
        end else begin
          slot_end(port_open, 1'b0, port_words, port_flag);
          port_open = -1;
        end
      end
      if (u_dut.link_up) begin
        linkup_cycle.push_back(cycle);
        linkup_time.push_back($realtime);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Receiver monitors
  // --------------------------------------------------------------------------
  // link_state timeline, DOWN from the reset
  int  state_value [$];
  real state_time  [$];

  initial begin
    state_value.push_back(STATE_DOWN);
    state_time.push_back(0.0);
  end

  always @(posedge clk)
    if (rst_core_n && int'(link_state) != state_value[state_value.size() - 1]) begin
      state_value.push_back(int'(link_state));
      state_time.push_back($realtime);
      note($sformatf("receiver: %s", state_name(int'(link_state))));
    end

  function automatic int state_at(input real time_ps);
    int state;
    state = STATE_DOWN;
    foreach (state_time[i]) begin
      if (state_time[i] > time_ps) break;
      state = state_value[i];
    end
    return state;
  endfunction

  // Hold stage: released words, and no release at the edge of a declaration
  int          released_total    = 0;
  logic [11:0] released_previous = '0;
  bit          declared_last     = 1'b0;
  logic [11:0] released_at_loss  = '0;
  int          hold_declarations = 0;
  int          hold_violations   = 0;
  real         hold_loss_time [$];
  int          fifo_peak         = 0;
  int          training_in_hold  = 0;

  always @(posedge clk) begin
    if (rst_core_n) begin
      if (declared_last && u_dut.u_bridge.released != released_at_loss) begin
        hold_violations++;
        fail_check("hold stage released a word at the edge of a declaration");
      end
      declared_last = u_dut.u_bridge.loss && u_dut.u_bridge.flush_state == 0;
      if (declared_last) begin
        released_at_loss = u_dut.u_bridge.released;
        hold_declarations++;
        hold_loss_time.push_back($realtime);
      end
      if (u_dut.u_bridge.released != released_previous)
        released_total += int'(12'(u_dut.u_bridge.released - released_previous));
      released_previous = u_dut.u_bridge.released;
      if (int'(12'(u_dut.u_bridge.write_ptr_core - u_dut.u_bridge.accept_ptr)) > fifo_peak)
        fifo_peak = int'(12'(u_dut.u_bridge.write_ptr_core - u_dut.u_bridge.accept_ptr));

      // The rx side must not train while the core side holds DOWN
      if (link_state == STATE_DOWN && state_time.size() > 1
          && $realtime - state_time[state_time.size() - 1] > 0.5e6
          && (u_dut.rx_state == 2'd2 || u_dut.rx_state == 2'd3))
        training_in_hold++;
    end
  end

  int overflows = 0;

  always @(posedge rx_sclk) if (u_dut.rx_overflow) overflows++;

  // Slots opened by the decoder, to see which control beats were accepted
  int  decoder_open_slot [$];
  real decoder_open_time [$];
  bit  decoder_was_open = 1'b0;

  always @(posedge rx_sclk) begin
    if (u_dut.u_decode.slot_open && !decoder_was_open) begin
      decoder_open_slot.push_back(int'(u_dut.u_decode.slot));
      decoder_open_time.push_back($realtime);
    end
    decoder_was_open = u_dut.u_decode.slot_open;
  end

  // ==========================================================================
  // Scenario file
  // ==========================================================================
  localparam int OP_SENDER_TRAIN     = 1;
  localparam int OP_SENDER_RETRAIN   = 2;
  localparam int OP_SLOT_CONTROL     = 3;
  localparam int OP_SLOT_PAYLOAD     = 4;
  localparam int OP_SENDER_EXPECT    = 5;
  localparam int OP_RECEIVER_EXPECT  = 6;
  localparam int OP_FALLBACK         = 7;
  localparam int OP_CREDIT_SEND      = 8;
  localparam int OP_CREDIT_DELIVER   = 9;
  localparam int OP_CREDIT_DROP      = 10;
  localparam int OP_LOSS_CLOCK       = 11;
  localparam int OP_LOSS_FRAMING     = 12;
  localparam int OP_LOSS_AT          = 13;
  localparam int OP_RESTORE          = 14;
  localparam int OP_DETECT           = 15;
  localparam int OP_CORE_STALL       = 16;
  localparam int OP_CORE_RESUME      = 17;
  localparam int OP_CORE_READ        = 18;
  localparam int OP_CORE_READ_LINKUP = 19;
  localparam int OP_RELEASE          = 20;
  localparam int OP_WAIT             = 21;

  localparam int EX_WHOLE         = 1;
  localparam int EX_ABORTED       = 2;
  localparam int EX_ORDER         = 3;
  localparam int EX_FIFO_DEPTH    = 4;
  localparam int EX_CREDIT        = 5;
  localparam int EX_FIRST_UP      = 6;
  localparam int EX_AGE           = 7;
  localparam int EX_HOLD_CYCLE    = 8;
  localparam int EX_DOWN_MESSAGES = 9;
  localparam int EX_HOLD_DOWN     = 10;
  localparam int EX_NO_ALIGNING   = 11;
  localparam int EX_RELOCK        = 12;
  localparam int EX_BACK_TO_BACK  = 13;
  localparam int EX_CONTROL_GONE  = 14;

  string model_name = "";
  string parse_error = "";

  int    step_op    [$];
  int    step_a     [$];
  int    step_b     [$];
  int    step_c     [$];
  bit    step_flag  [$];
  int    step_line  [$];
  string step_text  [$];

  int    expect_op    [$];
  int    expect_a     [$];
  int    expect_b     [$];
  int    expect_first [$];   // into expect_list
  int    expect_count [$];
  string expect_text  [$];
  int    expect_list  [$];

  // A function call with an output argument is evaluated even where && would
  // skip it (seen in Verilator 5.046), so the parsers below call only pure
  // functions in their conditions.
  function automatic bit is_int(input string text);
    int start;
    if (text.len() == 0) return 0;
    start = (text[0] == "-") ? 1 : 0;
    if (start >= text.len()) return 0;
    for (int i = start; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9") return 0;
    return 1;
  endfunction

  function automatic int to_int(input string text);
    int value;
    int start;
    value = 0;
    start = (text.len() != 0 && text[0] == "-") ? 1 : 0;
    for (int i = start; i < text.len(); i++)
      if (text[i] >= "0" && text[i] <= "9") value = value * 10 + int'(text[i] - "0");
    return (start == 1) ? -value : value;
  endfunction

  function automatic int to_state(input string text);
    if (text == "DOWN")     return STATE_DOWN;
    if (text == "ALIGNING") return STATE_ALIGNING;
    if (text == "UP")       return STATE_UP;
    return -1;
  endfunction

  function automatic void split(input string line, output string tokens [$]);
    string current;
    tokens  = {};
    current = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\r" || line[i] == "\n") begin
        if (current.len() != 0) tokens.push_back(current);
        current = "";
      end else begin
        current = {current, string'(line[i])};
      end
    end
    if (current.len() != 0) tokens.push_back(current);
  endfunction

  function automatic string join_tokens(input string tokens [$], input int from);
    string text;
    text = "";
    for (int i = from; i < tokens.size(); i++)
      text = (text.len() == 0) ? tokens[i] : {text, " ", tokens[i]};
    return text;
  endfunction

  function automatic bit parse_step(input string t [$], input int line);
    int    op, a, b, c;
    bit    flag;
    int    size;
    string w [12];
    size = t.size();
    for (int i = 0; i < 12; i++) w[i] = (i < size) ? t[i] : "";
    op = 0; a = 0; b = 0; c = 0; flag = 1'b0;

    if (size == 2 && w[0] == "sender" && w[1] == "train") op = OP_SENDER_TRAIN;
    else if (size == 2 && w[0] == "sender" && w[1] == "retrain") op = OP_SENDER_RETRAIN;
    else if (size == 3 && w[0] == "sender" && w[1] == "expect" && (w[2] == "UP" || w[2] == "TRAIN")) begin
      op = OP_SENDER_EXPECT;
      a  = (w[2] == "UP");
    end else if (size >= 4 && w[0] == "sender" && w[1] == "slot" && is_int(w[2])
                 && to_int(w[2]) >= 0 && to_int(w[2]) < 250) begin
      a = to_int(w[2]);
      if (size == 4 && w[3] == "control") begin
        op = OP_SLOT_CONTROL;
      end else if (size >= 5 && w[3] == "payload" && is_int(w[4]) && to_int(w[4]) >= 1) begin
        int rest;
        b    = to_int(w[4]);
        c    = b;
        rest = 5;
        if (w[5] == "of" && is_int(w[6])) begin
          c    = to_int(w[6]);
          rest = 7;
        end
        if (w[rest] == "corrupted") begin
          flag = 1'b1;
          rest++;
        end
        if (size == rest && b <= c && c == u_sender.slot_beats(a)) op = OP_SLOT_PAYLOAD;
      end
    end else if (size == 3 && w[0] == "receiver" && w[1] == "expect" && to_state(w[2]) >= 0) begin
      op = OP_RECEIVER_EXPECT;
      a  = to_state(w[2]);
    end else if (size == 3 && w[0] == "receiver" && w[1] == "fallback" && w[2] == "ALIGNING") begin
      op = OP_FALLBACK;
    end else if (size == 5 && w[0] == "credit" && (w[1] == "send" || w[1] == "snapshot")
                 && to_state(w[2]) >= 0 && w[3] == "consumed" && is_int(w[4])) begin
      op = OP_CREDIT_SEND;
      a  = to_state(w[2]);
      b  = to_int(w[4]);
    end else if (size == 3 && w[0] == "credit" && w[1] == "deliver" && to_state(w[2]) >= 0) begin
      op = OP_CREDIT_DELIVER;
      a  = to_state(w[2]);
    end else if (size == 5 && w[0] == "credit" && w[1] == "deliver" && to_state(w[2]) >= 0
                 && w[3] == "consumed" && is_int(w[4])) begin
      op   = OP_CREDIT_DELIVER;
      a    = to_state(w[2]);
      b    = to_int(w[4]);
      flag = 1'b1;
    end else if (size == 3 && w[0] == "credit" && w[1] == "drop" && is_int(w[2]) && to_int(w[2]) > 0) begin
      op = OP_CREDIT_DROP;
      a  = to_int(w[2]);
    end else if (size == 3 && w[0] == "link" && w[1] == "loss" && w[2] == "clock") begin
      op = OP_LOSS_CLOCK;
    end else if (size == 3 && w[0] == "link" && w[1] == "loss" && w[2] == "framing") begin
      op = OP_LOSS_FRAMING;
    end else if (size == 10 && w[0] == "link" && w[1] == "loss" && w[2] == "framing" && w[3] == "at"
                 && w[4] == "arrival" && w[5] == "of" && w[6] == "slot" && is_int(w[7])
                 && to_int(w[7]) >= 0 && to_int(w[7]) < 250 && w[8] == "word" && is_int(w[9])
                 && to_int(w[9]) >= 0 && to_int(w[9]) < u_sender.slot_beats(to_int(w[7]))) begin
      // Words are counted from 0, as in the models
      op = OP_LOSS_AT;
      a  = to_int(w[7]);
      b  = to_int(w[9]);
    end else if (size == 2 && w[0] == "link" && w[1] == "restore") begin
      op = OP_RESTORE;
    end else if (size == 7 && w[0] == "detect" && w[1] == "loss" && is_int(w[2]) && to_int(w[2]) > 0
                 && (w[3] == "cycle" || w[3] == "cycles" || w[3] == "us") && w[4] == "after"
                 && w[5] == "the" && w[6] == "loss") begin
      op = OP_DETECT;
      a  = to_int(w[2]);
      b  = (w[3] == "us");
    end else if (size == 2 && w[0] == "core" && w[1] == "stall") begin
      op = OP_CORE_STALL;
    end else if (size == 2 && w[0] == "core" && w[1] == "resume") begin
      op = OP_CORE_RESUME;
    end else if (size == 4 && w[0] == "core" && w[1] == "read" && w[2] == "every" && w[3] == "cycle") begin
      op = OP_CORE_RESUME;
    end else if (size == 3 && w[0] == "core" && w[1] == "read" && is_int(w[2]) && to_int(w[2]) > 0) begin
      op = OP_CORE_READ;
      a  = to_int(w[2]);
    end else if (size == 7 && w[0] == "core" && w[1] == "read" && w[2] == "1" && w[3] == "in"
                 && w[4] == "the" && w[5] == "link-up" && w[6] == "cycle") begin
      op = OP_CORE_READ_LINKUP;
      a  = 1;
    end else if (size == 2 && w[0] == "release" && is_int(w[1]) && to_int(w[1]) > 0) begin
      op = OP_RELEASE;
      a  = to_int(w[1]);
    end else if (size == 3 && w[0] == "wait" && is_int(w[1]) && to_int(w[1]) > 0 && w[2] == "us") begin
      op = OP_WAIT;
      a  = to_int(w[1]);
    end

    if (op == 0) return 0;
    step_op.push_back(op);
    step_a.push_back(a);
    step_b.push_back(b);
    step_c.push_back(c);
    step_flag.push_back(flag);
    step_line.push_back(line);
    step_text.push_back(join_tokens(t, 0));
    return 1;
  endfunction

  function automatic bit parse_clause(input string t [$], input string text);
    int    op, a, b, first, count;
    int    size;
    string w [12];
    size = t.size();
    for (int i = 0; i < 12; i++) w[i] = (i < size) ? t[i] : "";
    op = 0; a = 0; b = -1; first = expect_list.size(); count = 0;

    if (size == 3 && w[0] == "slot" && is_int(w[1]) && w[2] == "whole") begin
      op = EX_WHOLE;
      a  = to_int(w[1]);
    end else if (size == 4 && w[0] == "slot" && is_int(w[1]) && w[2] == "aborted" && w[3] == "LINK") begin
      op = EX_ABORTED;
      a  = to_int(w[1]);
    end else if (size == 7 && w[0] == "slot" && is_int(w[1]) && w[2] == "aborted" && w[3] == "LINK"
                 && w[4] == "after" && w[5] == "slot" && is_int(w[6])) begin
      op = EX_ABORTED;
      a  = to_int(w[1]);
      b  = to_int(w[6]);
    end else if (size >= 9 && size <= 12 && w[0] == "slots") begin
      int position;
      position = 1;
      while (position < size && is_int(w[position])) position++;
      count = position - 1;
      if (count >= 2 && size == position + 7 && w[position] == "aborted" && w[position + 1] == "LINK"
          && w[position + 2] == "in" && w[position + 3] == "order" && w[position + 4] == "after"
          && w[position + 5] == "slot" && is_int(w[position + 6])) begin
        op = EX_ORDER;
        b  = to_int(w[position + 6]);
        for (int i = 1; i < position; i++) expect_list.push_back(to_int(w[i]));
      end
    end else if (text == "receive FIFO never exceeds its depth") begin
      op = EX_FIFO_DEPTH;
    end else if (text == "sender credit equals receiver free space") begin
      op = EX_CREDIT;
    end else if (size == 7 && join_tokens(t, 0) == {"first UP after relock carries consumed ", w[6]}
                 && is_int(w[6]) && to_int(w[6]) <= 0) begin
      op = EX_FIRST_UP;
      a  = to_int(w[6]);
    end else if (text == "no word is released before it is 2 us old") begin
      op = EX_AGE;
    end else if (text == "no word leaves the hold stage in the declaration cycle") begin
      op = EX_HOLD_CYCLE;
    end else if (text == "receiver stays DOWN for two credit messages after each loss") begin
      op = EX_DOWN_MESSAGES;
    end else if (text == "receiver ignores link until hold-down ends") begin
      op = EX_HOLD_DOWN;
    end else if (text == "no data beat reaches a receiver in ALIGNING") begin
      op = EX_NO_ALIGNING;
    end else if (text == "sender retrains within the relock limit of 100 us") begin
      op = EX_RELOCK;
    end else if (text == "credit messages are sent back to back in every state") begin
      op = EX_BACK_TO_BACK;
    end else if (size == 10 && w[0] == "control" && w[1] == "beat" && w[2] == "of" && w[3] == "slot"
                 && is_int(w[4]) && join_tokens(t, 5) == "is not accepted after relock") begin
      op = EX_CONTROL_GONE;
      a  = to_int(w[4]);
    end

    if (op == 0) return 0;
    expect_op.push_back(op);
    expect_a.push_back(a);
    expect_b.push_back(b);
    expect_first.push_back(first);
    expect_count.push_back(count);
    expect_text.push_back(text);
    return 1;
  endfunction

  task automatic read_scenario(input string path);
    int    file;
    int    line_number;
    int    models;
    string line;
    string tokens [$];
    file = $fopen(path, "r");
    if (file == 0) begin
      parse_error = $sformatf("cannot open %s", path);
      return;
    end
    line_number = 0;
    models      = 0;
    while ($fgets(line, file) != 0) begin
      string body;
      line_number++;
      split(line, tokens);
      if (tokens.size() == 0 || tokens[0][0] == "#") continue;
      body = join_tokens(tokens, 1);
      if (tokens[0] == "model" && tokens.size() == 2
          && (tokens[1] == "link_msg" || tokens[1] == "bridge_pipe")) begin
        model_name = tokens[1];
        models++;
      end else if (tokens[0] == "variant" && tokens.size() >= 2) begin
        note($sformatf("variant %s", body));
      end else if (tokens[0] == "step" && tokens.size() >= 3) begin
        string rest [$];
        for (int i = 1; i < tokens.size(); i++) rest.push_back(tokens[i]);
        if (!parse_step(rest, line_number)) begin
          parse_error = $sformatf("line %0d: cannot interpret 'step %s'", line_number, body);
          break;
        end
      end else if (tokens[0] == "expect" && tokens.size() >= 3) begin
        string clause;
        string clauses [$];
        clause = "";
        for (int i = 0; i < body.len(); i++) begin
          if (body[i] == ",") begin
            clauses.push_back(clause);
            clause = "";
          end else begin
            clause = {clause, string'(body[i])};
          end
        end
        clauses.push_back(clause);
        foreach (clauses[i]) begin
          string words [$];
          split(clauses[i], words);
          if (!parse_clause(words, join_tokens(words, 0))) begin
            parse_error = $sformatf("line %0d: cannot interpret 'expect %s'", line_number, body);
            break;
          end
        end
        if (parse_error.len() != 0) break;
      end else begin
        parse_error = $sformatf("line %0d: cannot parse '%s'", line_number, join_tokens(tokens, 0));
        break;
      end
    end
    $fclose(file);
    if (parse_error.len() == 0 && models != 1) parse_error = "needs exactly one model line";
    if (parse_error.len() == 0 && step_op.size() == 0) parse_error = "has no steps";
    if (parse_error.len() == 0 && expect_op.size() == 0) parse_error = "has no expects";
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================
  bit  release_fixed = 1'b0;
  int  read_base     = 0;
  bit  stopped_run   = 1'b0;   // a step could not be applied

  // Every word sent has left the hold stage, so a loss finds complete slots
  task automatic settle_release();
    real start;
    if (release_fixed) return;
    start = $realtime;
    while (($realtime < u_sender.last_payload_time + 2.6e6
            || u_dut.u_bridge.released != u_dut.u_bridge.write_ptr_core)
           && $realtime - start < 10.0e6)
      #(CORE_PS);
  endtask

  task automatic wait_sender_up(input string what, output bit ok);
    real start;
    start = $realtime;
    while (!u_sender.up && $realtime - start < WAIT_PS) #(100000);
    ok = u_sender.up;
    if (!ok) begin
      fail_check($sformatf("%s: sender not UP within %s", what, us(WAIT_PS)));
      stopped_run = 1'b1;
    end
  endtask

  // One beat through the sender's queue; returns 0 when it was flushed
  task automatic send_beat(input int kind, input int slot, input int index, output bit sent);
    int id;
    if (kind == REQUEST_PAYLOAD) begin
      while ($realtime < u_sender.last_payload_time + PACE_PS && !u_sender.broken) #(100000);
      release_fixed = 1'b0;
    end
    id = u_sender.request(kind, slot, index);
    while (u_sender.request_fate[id] == 0) #(15000);
    sent = (u_sender.request_fate[id] == 1);
  endtask

  // Slot s up to payload beat count, control beat first if needed
  task automatic send_slot(input int slot, input int count, input string what);
    bit ok;
    bit sent;
    wait_sender_up(what, ok);
    if (!ok) return;
    if (u_sender.open_slot >= 0 && u_sender.open_slot != slot) begin
      fail_check($sformatf("%s: slot %0d is still open at the sender", what, u_sender.open_slot));
      stopped_run = 1'b1;
      return;
    end
    if (u_sender.open_slot < 0) begin
      if (slot < u_sender.next_slot) begin
        fail_check($sformatf("%s: slot %0d was already sent", what, slot));
        stopped_run = 1'b1;
        return;
      end
      if (slot > u_sender.next_slot) begin
        if (slot - u_sender.next_slot == 1)
          remark($sformatf("slot %0d taken as lost on the line", u_sender.next_slot));
        else
          remark($sformatf("slots %0d to %0d taken as lost on the line", u_sender.next_slot,
                           slot - 1));
        u_sender.next_slot = slot;
      end
      send_beat(REQUEST_CONTROL, slot, 0, sent);
      if (!sent) begin
        remark($sformatf("slot %0d abandoned by the sender before its control beat", slot));
        u_sender.next_slot = slot + 1;
        return;
      end
      u_sender.open_slot = slot;
      u_sender.open_sent = 0;
    end
    while (u_sender.open_sent < count) begin
      send_beat(REQUEST_PAYLOAD, slot, u_sender.open_sent, sent);
      if (!sent) begin
        remark($sformatf("slot %0d abandoned by the sender after %0d payload beats", slot,
                         u_sender.open_sent));
        return;
      end
      u_sender.open_sent++;
    end
    if (u_sender.open_sent == u_sender.slot_beats(slot)) begin
      u_sender.open_slot = -1;
      u_sender.next_slot = slot + 1;
    end
  endtask

  // Reveal delay of a framing loss, from the detect step that follows it
  function automatic real reveal_delay(input int index, input bit at_beat);
    for (int i = index + 1; i < step_op.size(); i++) begin
      if (step_op[i] == OP_DETECT) begin
        if (step_b[i]) return real'(step_a[i]) * 1.0e6 - REVEAL_PS;
        return (at_beat ? 1.0 : 0.0) + real'(step_a[i] - 1) * 15000.0;
      end
      if (step_op[i] == OP_LOSS_CLOCK || step_op[i] == OP_LOSS_FRAMING
          || step_op[i] == OP_LOSS_AT || step_op[i] == OP_SENDER_RETRAIN) break;
    end
    return HOLD_PS - REVEAL_PS;
  endfunction

  task automatic run_step(input int index);
    int    op;
    int    a;
    int    b;
    string what;
    real   start;
    op    = step_op[index];
    a     = step_a[index];
    b     = step_b[index];
    what  = $sformatf("step %0d '%s'", index + 1, step_text[index]);
    start = $realtime;
    note(what);
    case (op)
      OP_SENDER_TRAIN: begin
        if (u_sender.up) begin
          while (u_sender.up && $realtime - start < 25.0e6) #(100000);
          if (u_sender.up) begin
            u_sender.retrain();
            remark($sformatf("step %0d: sender UP with the receiver UP, so it retrained on its own",
                             index + 1));
            while (link_state == STATE_UP && $realtime - start < 35.0e6) #(CORE_PS);
          end
        end
      end

      OP_SENDER_RETRAIN: begin
        settle_release();
        u_sender.retrain();
      end

      OP_SLOT_CONTROL: send_slot(a, 0, what);

      OP_SLOT_PAYLOAD: begin
        send_slot(a, b, what);
        if (step_flag[index] && !u_sender.beat_corrupted[u_sender.beat_key(a, b - 1)])
          remark($sformatf("step %0d: beat sent on a good link", index + 1));
      end

      OP_SENDER_EXPECT: begin
        if (u_sender.up != a)
          fail_check($sformatf("%s: sender is %s", what, u_sender.up ? "UP" : "TRAIN"));
      end

      OP_RECEIVER_EXPECT: begin
        while (int'(link_state) != a && $realtime - start < WAIT_PS) #(CORE_PS);
        if (int'(link_state) != a)
          fail_check($sformatf("%s: receiver is %s after %s", what, state_name(int'(link_state)),
                               us(WAIT_PS)));
      end

      OP_FALLBACK: begin
        int  changes;
        int  errors_before;
        bit  ok;
        bit  sent;
        wait_sender_up(what, ok);
        if (ok) begin
          changes       = state_value.size();
          errors_before = frame_errors;
          for (int i = 0; i < 128; i++) send_beat(REQUEST_TRAINING, 0, 0, sent);
          repeat (100) @(posedge clk);
          if (state_value.size() != changes || link_state != STATE_UP)
            fail_check($sformatf("%s: receiver left UP on training beats", what));
          else if (frame_errors != errors_before)
            fail_check($sformatf("%s: training beats counted as framing errors", what));
          else
            remark($sformatf("step %0d: no fallback in the RTL, 128 training beats left the receiver UP",
                             index + 1));
        end
      end

      OP_CREDIT_SEND: begin
        int seen;
        seen = u_sender.state_bytes;
        while (!(u_sender.state_bytes > seen && u_sender.state_byte_value == a)
               && $realtime - start < WAIT_PS) begin
          if (u_sender.state_bytes > seen) seen = u_sender.state_bytes;
          #(20000);
        end
        if (!(u_sender.state_bytes > seen && u_sender.state_byte_value == a)) begin
          fail_check($sformatf("%s: no %s message within %s", what, state_name(a), us(WAIT_PS)));
          stopped_run = 1'b1;
        end
      end

      OP_CREDIT_DELIVER: begin
        int  next;
        int  found;
        int  hits;
        bit  done;
        real limit;
        next    = u_sender.message_start.size();
        found   = -1;
        hits = 0;
        done    = 1'b0;
        limit   = (a == STATE_UP) ? WAIT_PS : 25.0e6;
        while (!done && $realtime - start < limit) begin
          while (!done && next < u_sender.message_start.size()) begin
            if (u_sender.message_good[next] && !u_sender.message_dropped[next]
                && u_sender.message_state[next] == a
                && u_sender.message_effect[next] != EFFECT_IGNORED) begin
              hits++;
              if (found < 0) found = next;
              if (!step_flag[index] || signed24(u_sender.message_consumed[next]) == b) begin
                found = next;
                done  = 1'b1;
              end
              if (hits >= 3) done = 1'b1;
            end
            next++;
          end
          if (!done) #(100000);
        end
        if (found < 0) begin
          remark($sformatf("step %0d: no %s message in %s, the receiver is %s", index + 1,
                           state_name(a), us(limit), state_name(int'(link_state))));
        end else if (step_flag[index] && signed24(u_sender.message_consumed[found]) != b) begin
          remark($sformatf("step %0d: CONSUMED %0d in the counterexample, %0d from the RTL",
                           index + 1, b, signed24(u_sender.message_consumed[found])));
        end
      end

      OP_CREDIT_DROP: begin
        u_sender.drop_state = int'(link_state);
        u_sender.drop_count = a;
        note($sformatf("next %0d %s messages dropped at the board", a, state_name(int'(link_state))));
      end

      OP_LOSS_CLOCK: begin
        settle_release();
        u_sender.clock_stopped = 1'b1;
        u_sender.loss_events.push_back($realtime);
      end

      OP_LOSS_FRAMING: begin
        settle_release();
        u_sender.start_break(reveal_delay(index, 1'b0));
      end

      OP_LOSS_AT: begin
        if (!u_sender.break_done)
          fail_check($sformatf("%s: slot %0d word %0d was never sent", what, a, b));
      end

      OP_RESTORE: begin
        u_sender.clock_stopped = 1'b0;
      end

      OP_DETECT: begin
        real loss_time;
        loss_time = u_sender.loss_events.size() != 0
                  ? u_sender.loss_events[u_sender.loss_events.size() - 1] : 0.0;
        while (link_state != STATE_DOWN && $realtime - start < 5.0e6) #(CORE_PS);
        if (link_state != STATE_DOWN) begin
          fail_check($sformatf("%s: no declaration within 5 us", what));
        end else begin
          remark($sformatf("step %0d: declared %s after the break", index + 1,
                           us($realtime - loss_time)));
        end
      end

      OP_CORE_STALL: begin
        core_ready   = 1'b0;
        core_stalled = 1'b1;
        read_base    = words_read;
      end

      OP_CORE_RESUME: begin
        core_ready   = 1'b1;
        core_stalled = 1'b0;
      end

      OP_CORE_READ: begin
        core_ready = 1'b1;
        while (words_read - read_base < a && $realtime - start < 10.0e6) #(CORE_PS);
        if (words_read - read_base < a)
          remark($sformatf("step %0d: %0d of %0d words readable", index + 1,
                           words_read - read_base, a));
        if (core_stalled) begin
          @(negedge clk);
          core_ready = 1'b0;
          read_base  = words_read;
        end
      end

      OP_CORE_READ_LINKUP: begin
        int ups;
        int reads_before;
        ups    = linkup_cycle.size();
        reads_before = linkup_read_words;
        if (!core_stalled) remark($sformatf("step %0d: core was not stalled", index + 1));
        linkup_read_armed = 1'b1;
        while (linkup_cycle.size() == ups && $realtime - start < WAIT_PS) #(CORE_PS);
        @(negedge clk);
        linkup_read_armed = 1'b0;
        if (linkup_cycle.size() == ups) begin
          fail_check($sformatf("%s: no link-up within %s", what, us(WAIT_PS)));
          stopped_run = 1'b1;
        end else if (linkup_read_words == reads_before) begin
          remark($sformatf("step %0d: no word readable in the link-up cycle", index + 1));
        end
      end

      OP_RELEASE: begin
        while (released_total < a && $realtime - start < 20.0e6) #(CORE_PS);
        if (released_total != a)
          remark($sformatf("step %0d: %0d words released, not %0d", index + 1, released_total, a));
        release_fixed = 1'b1;
      end

      OP_WAIT: #(real'(a) * 1.0e6);

      default: ;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // After the last step
  // --------------------------------------------------------------------------
  int  closing_slot = -1;
  real drained_time = 0.0;

  task automatic finish_run();
    real start;
    real steady;
    u_sender.clock_stopped = 1'b0;
    core_ready             = 1'b1;
    core_stalled           = 1'b0;
    linkup_read_armed      = 1'b0;

    // Both sides up for a whole credit message
    start  = $realtime;
    steady = -1.0;
    while ($realtime - start < 300.0e6) begin
      if (u_sender.up && link_state == STATE_UP) begin
        if (steady < 0.0) steady = $realtime;
        if ($realtime - steady > 12.0e6) break;
      end else begin
        steady = -1.0;
      end
      #(100000);
    end
    if (!(u_sender.up && link_state == STATE_UP)) begin
      fail_check("link not UP again for the closing slot within 300 us");
      return;
    end

    if (u_sender.open_slot >= 0) begin
      note($sformatf("sender finishes slot %0d", u_sender.open_slot));
      send_slot(u_sender.open_slot, u_sender.slot_beats(u_sender.open_slot), "finish");
    end
    closing_slot = u_sender.next_slot;
    note($sformatf("closing slot %0d", closing_slot));
    send_slot(closing_slot, u_sender.slot_beats(closing_slot), "closing slot");

    // Drained: the closing slot ended and nothing left in the speed bridge
    start = $realtime;
    while ($realtime - start < 50.0e6) begin
      bit ended;
      ended = 1'b0;
      foreach (end_slot[i]) if (end_slot[i] == closing_slot) ended = 1'b1;
      if (ended && u_dut.u_bridge.read_ptr == u_dut.u_bridge.released
          && u_dut.u_bridge.write_ptr_core == u_dut.u_bridge.accept_ptr && !in_valid) break;
      #(CORE_PS);
    end
    drained_time = $realtime;
    #(2.2 * MESSAGE_PS);
  endtask

  // ==========================================================================
  // Expects
  // ==========================================================================
  function automatic int end_position(input int slot);
    foreach (end_slot[i]) if (end_slot[i] == slot) return i;
    return -1;
  endfunction

  function automatic string slot_outcome(input int slot);
    int position;
    position = end_position(slot);
    if (position < 0) return "never reached the core";
    if (end_whole[position]) return "arrived whole";
    if (end_flag[position]) return "was flagged and aborted";
    return $sformatf("was aborted after %0d words", end_words[position]);
  endfunction

  function automatic bit is_aborted(input int slot);
    int position;
    position = end_position(slot);
    return position >= 0 && !end_whole[position];
  endfunction

  // Words taken at the port after link-up k that were sent before it
  function automatic int held_at_linkup(input int k);
    int count;
    count = 0;
    foreach (word_cycle[i])
      if (word_cycle[i] > linkup_cycle[k] && word_pin[i] < linkup_time[k]) count++;
    return count;
  endfunction

  function automatic int first_up_message(input int k);
    foreach (u_sender.message_start[i])
      if (u_sender.message_state[i] == STATE_UP && u_sender.message_good[i]
          && u_sender.message_start[i] > linkup_time[k] - 1.6e6)
        return i;
    return -1;
  endfunction

  function automatic int announce(input int held);
    int q;
    q = held + (5 * held) / 8;
    return (q > WINDOW) ? WINDOW : q;
  endfunction

  function automatic int signed24(input int value);
    return int'($signed(24'(value)));
  endfunction

  // DOWN intervals after a declaration, as start and end times
  real down_start [$];
  real down_end   [$];

  function automatic void find_declarations();
    down_start = {};
    down_end   = {};
    for (int i = 1; i < state_value.size(); i++)
      if (state_value[i] == STATE_DOWN) begin
        down_start.push_back(state_time[i]);
        down_end.push_back(i + 1 < state_value.size() ? state_time[i + 1] : $realtime);
      end
  endfunction

  function automatic string check_credit();
    string reason;
    reason = "";
    for (int k = 0; k < linkup_cycle.size(); k++) begin
      int message;
      int held;
      held    = held_at_linkup(k);
      message = first_up_message(k);
      if (message < 0) begin
        reason = $sformatf("no UP message after link-up %0d", k + 1);
      end else if (signed24(u_sender.message_consumed[message]) != -announce(held)) begin
        reason = $sformatf("link-up %0d announced CONSUMED %0d with %0d words held (%0d expected)",
                           k + 1, signed24(u_sender.message_consumed[message]), held,
                           -announce(held));
      end
      if (reason.len() != 0) break;
    end
    if (reason.len() == 0) begin
      int last;
      last = -1;
      foreach (u_sender.message_start[i])
        if (u_sender.message_start[i] > drained_time && u_sender.message_good[i]
            && u_sender.message_state[i] == STATE_UP && u_sender.message_effect[i] != EFFECT_IGNORED)
          last = i;
      if (drained_time == 0.0 || last < 0)
        reason = "no UP message after the FIFO drained";
      else if (u_dut.u_bridge.write_ptr_core != u_dut.u_bridge.accept_ptr)
        reason = "FIFO not empty at the end";
      else if (24'(u_sender.sent - u_sender.consumed) != 24'd0)
        reason = $sformatf("sender credit %0d with the FIFO empty, window %0d",
                           WINDOW - int'(24'(u_sender.sent - u_sender.consumed)), WINDOW);
    end
    return reason;
  endfunction

  function automatic string check_expect(input int e);
    int    a;
    int    b;
    string reason;
    a      = expect_a[e];
    b      = expect_b[e];
    reason = "";
    case (expect_op[e])
      EX_WHOLE: begin
        if (end_position(a) < 0 || !end_whole[end_position(a)])
          reason = $sformatf("slot %0d %s", a, slot_outcome(a));
      end

      EX_ABORTED: begin
        if (!is_aborted(a))
          reason = $sformatf("slot %0d %s", a, slot_outcome(a));
        else if (b >= 0 && !(end_position(b) >= 0 && end_position(b) < end_position(a)))
          reason = $sformatf("slot %0d ended before slot %0d", a, b);
      end

      EX_ORDER: begin
        int previous;
        previous = end_position(b);
        if (previous < 0) reason = $sformatf("slot %0d %s", b, slot_outcome(b));
        for (int i = 0; i < expect_count[e] && reason.len() == 0; i++) begin
          int slot;
          slot = expect_list[expect_first[e] + i];
          if (!is_aborted(slot)) reason = $sformatf("slot %0d %s", slot, slot_outcome(slot));
          else if (end_position(slot) <= previous) reason = $sformatf("slot %0d out of order", slot);
          previous = end_position(slot);
        end
      end

      EX_FIFO_DEPTH: begin
        if (overflows != 0) reason = "speed bridge overflow";
        else if (fifo_peak > DEPTH) reason = $sformatf("%0d words in the FIFO", fifo_peak);
        else if (u_sender.window_errors != 0) reason = "sender beyond its window";
        else begin
          for (int k = 0; k < linkup_cycle.size(); k++) begin
            int message;
            message = first_up_message(k);
            if (message >= 0 && -signed24(u_sender.message_consumed[message]) > WINDOW)
              reason = $sformatf("link-up %0d announced more than W", k + 1);
          end
        end
        if (reason.len() == 0)
          note($sformatf("FIFO peak %0d words of %0d", fifo_peak, DEPTH));
      end

      EX_CREDIT: reason = check_credit();

      EX_FIRST_UP: begin
        int k;
        int message;
        int held;
        k = -1;
        find_declarations();
        foreach (linkup_time[i])
          if (k < 0 && down_start.size() != 0 && linkup_time[i] > down_start[0]) k = i;
        if (k < 0) begin
          reason = "no relock after a loss";
        end else begin
          held    = held_at_linkup(k);
          message = first_up_message(k);
          if (message < 0)
            reason = "no UP message after the relock";
          else if (signed24(u_sender.message_consumed[message]) != -announce(-a))
            reason = $sformatf("first UP carries CONSUMED %0d, %0d expected",
                               signed24(u_sender.message_consumed[message]), -announce(-a));
          else if (held != -a)
            reason = $sformatf("%0d words were held at the relock, not %0d", held, -a);
        end
      end

      EX_AGE: begin
        real youngest;
        youngest = 1.0e30;
        foreach (word_time[i])
          if (word_time[i] - word_pin[i] < youngest) youngest = word_time[i] - word_pin[i];
        if (youngest < HOLD_PS) reason = $sformatf("a word left %s after its beat", us(youngest));
        else if (word_time.size() != 0) note($sformatf("youngest word released %s after its beat",
                                                       us(youngest)));
      end

      EX_HOLD_CYCLE: begin
        if (hold_declarations == 0) reason = "no declaration was made";
        else if (hold_violations != 0) reason = "a word left the hold stage in a declaration cycle";
        else if (u_sender.break_slot >= 0) begin
          int key;
          key = u_sender.beat_key(u_sender.break_slot, u_sender.break_index);
          if (u_sender.beat_time.exists(key))
            remark($sformatf("bad word %s old at the declaration",
                             us(hold_loss_time[hold_loss_time.size() - 1] - u_sender.beat_time[key])));
        end
      end

      EX_DOWN_MESSAGES, EX_HOLD_DOWN: begin
        find_declarations();
        if (down_start.size() == 0) reason = "no loss was declared";
        foreach (down_start[i]) begin
          real minimum;
          int  messages;
          minimum = (expect_op[e] == EX_HOLD_DOWN) ? 1000.0 * CORE_PS : 2.0 * MESSAGE_PS;
          if (down_end[i] - down_start[i] < minimum - CORE_PS)
            reason = $sformatf("DOWN for %s after the declaration at %s",
                               us(down_end[i] - down_start[i]), us(down_start[i]));
          // The state byte is sampled as byte 1 starts, 1.6 us into the message
          messages = 0;
          foreach (u_sender.message_start[m]) begin
            if (u_sender.message_start[m] + 1.6e6 < down_start[i]) continue;
            if (u_sender.message_state[m] != STATE_DOWN) break;
            messages++;
          end
          if (expect_op[e] == EX_DOWN_MESSAGES && messages < 2 && reason.len() == 0)
            reason = $sformatf("%0d DOWN messages after the declaration at %s", messages,
                               us(down_start[i]));
        end
        if (expect_op[e] == EX_HOLD_DOWN && training_in_hold != 0 && reason.len() == 0)
          reason = "rx side training during the hold-down";
      end

      EX_NO_ALIGNING: begin
        foreach (u_sender.data_beat_time[i])
          if (state_at(u_sender.data_beat_time[i]) == STATE_ALIGNING && reason.len() == 0)
            reason = $sformatf("data beat at %s reached a receiver in ALIGNING",
                               us(u_sender.data_beat_time[i]));
      end

      EX_RELOCK: begin
        if (u_sender.loss_events.size() == 0) reason = "no loss was made";
        foreach (u_sender.loss_events[i]) begin
          real next_up;
          next_up = -1.0;
          foreach (u_sender.up_times[j])
            if (next_up < 0.0 && u_sender.up_times[j] > u_sender.loss_events[i])
              next_up = u_sender.up_times[j];
          if (next_up < 0.0 && reason.len() == 0)
            reason = $sformatf("sender never UP again after the loss at %s",
                               us(u_sender.loss_events[i]));
          else if (next_up - u_sender.loss_events[i] > RELOCK_PS && reason.len() == 0)
            reason = $sformatf("sender UP again %s after the loss", us(next_up - u_sender.loss_events[i]));
          else if (reason.len() == 0)
            note($sformatf("sender UP again %s after the loss", us(next_up - u_sender.loss_events[i])));
        end
      end

      EX_BACK_TO_BACK: begin
        bit seen [3];
        for (int i = 1; i < u_sender.message_start.size(); i++) begin
          real gap;
          gap = u_sender.message_start[i] - u_sender.message_start[i - 1];
          if ((gap < MESSAGE_PS - 0.2e6 || gap > MESSAGE_PS + 0.2e6) && reason.len() == 0)
            reason = $sformatf("credit message at %s starts %s after the previous one",
                               us(u_sender.message_start[i]), us(gap));
        end
        foreach (u_sender.message_state[i])
          if (u_sender.message_state[i] < 3) seen[u_sender.message_state[i]] = 1'b1;
        for (int i = 1; i < state_value.size(); i++)
          if (!seen[state_value[i]] && reason.len() == 0)
            reason = $sformatf("no credit message sent in %s", state_name(state_value[i]));
        if (u_sender.message_start.size() < 10 && reason.len() == 0)
          reason = $sformatf("only %0d credit messages", u_sender.message_start.size());
      end

      EX_CONTROL_GONE: begin
        int relock;
        relock = linkup_time.size() != 0 ? linkup_time.size() - 1 : -1;
        foreach (word_slot[i])
          if (word_slot[i] == a && reason.len() == 0)
            reason = $sformatf("word %0d of slot %0d reached the core", word_index[i], a);
        foreach (decoder_open_slot[i])
          if (relock >= 0 && decoder_open_slot[i] == a && decoder_open_time[i] > linkup_time[relock]
              && reason.len() == 0)
            reason = $sformatf("decoder opened slot %0d after the relock", a);
        if (relock < 0) reason = "no relock";
      end

      default: reason = "unknown expect";
    endcase
    return reason;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string path;
    string line;
    if (!$value$plusargs("scenario=%s", path)) path = "";
    scenario_name = path;
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == "/") begin
        scenario_name = path.substr(i + 1, path.len() - 1);
        break;
      end
    if (scenario_name.len() > 4 && scenario_name.substr(scenario_name.len() - 4,
                                                        scenario_name.len() - 1) == ".txt")
      scenario_name = scenario_name.substr(0, scenario_name.len() - 5);
    if (path.len() == 0) parse_error = "no +scenario given";
    else read_scenario(path);
    if (parse_error.len() != 0) begin
      $display("FAIL %s: %s", scenario_name, parse_error);
      $finish;
    end

    // Planted faults for the self-test
    if ($test$plusargs("plant_announce_empty")) begin
      note("planted: link-up announces an empty FIFO");
      force u_dut.u_bridge.held_q = '0;
    end
    if ($test$plusargs("plant_no_hold")) begin
      note("planted: words released without the 2 us hold");
      force u_dut.u_bridge.released = u_dut.u_bridge.write_ptr_core;
    end
    if ($test$plusargs("plant_no_first_open")) begin
      note("planted: first slot opened after the reset never reaches the core side");
      force u_dut.u_bridge.first_open_core = 1'b0;
    end

    // Loss tied to a word, armed before the steps run
    foreach (step_op[i])
      if (step_op[i] == OP_LOSS_AT) begin
        u_sender.break_slot  = step_a[i];
        u_sender.break_index = step_b[i];
        u_sender.break_delay = reveal_delay(i, 1'b1);
      end

    #(100000);
    rst_core_n   = 1'b1;
    rst_rx_pin_n = 1'b1;

    // Diagnostic start state of the models, in which the receiver already
    // expects slot 0: the speed bridge is set as if slot 255 had reached the
    // core. make link-replay never sets it.
    if ($test$plusargs("prior_slot")) begin
      remark("speed bridge set as if slot 255 had reached the core");
      force u_dut.u_bridge.seen_valid = 1'b1;
      force u_dut.u_bridge.last_slot  = 8'd255;
      repeat (2) @(posedge clk);
      release u_dut.u_bridge.seen_valid;
      release u_dut.u_bridge.last_slot;
    end

    if (model_name == "bridge_pipe") begin
      real start;
      start = $realtime;
      while (!(u_sender.up && link_state == STATE_UP) && $realtime - start < WAIT_PS) #(100000);
      if (!(u_sender.up && link_state == STATE_UP)) begin
        fail_check("link not UP from power-up");
        stopped_run = 1'b1;
      end
      #(MESSAGE_PS);
      note("link up, FIFO empty");
    end

    for (int i = 0; i < step_op.size() && !stopped_run; i++) run_step(i);
    if (stopped_run) fail_check("scenario stopped at a step it could not apply");
    else finish_run();

    // Checks of every run
    if (violations != 0) fail_check($sformatf("%0d port violations", violations));
    if (closing_slot >= 0 && (end_position(closing_slot) < 0 || !end_whole[end_position(closing_slot)]))
      fail_check($sformatf("closing slot %0d %s", closing_slot, slot_outcome(closing_slot)));
    if (overflows != 0) fail_check("speed bridge overflow");
    if (u_sender.protocol_errors != 0) fail_check("ALIGNING message reached an UP sender");
    if (u_sender.window_errors != 0) fail_check("CONSUMED not within W of SENT");
    for (int slot = 0; slot < u_sender.next_slot; slot++)
      if (end_position(slot) < 0)
        note($sformatf("slot %0d neither delivered nor flagged", slot));

    foreach (expect_op[e]) begin
      string reason;
      reason = check_expect(e);
      if (reason.len() != 0) fail_check($sformatf("expect '%s': %s", expect_text[e], reason));
      else note($sformatf("expect '%s': met", expect_text[e]));
    end

    line = "";
    foreach (remarks[i]) line = (line.len() == 0) ? remarks[i] : {line, "; ", remarks[i]};
    if (line.len() != 0) line = {" (", line, ")"};
    if (failures.size() == 0) begin
      $display("PASS %s%s", scenario_name, line);
    end else begin
      string reasons;
      reasons = "";
      foreach (failures[i]) reasons = (reasons.len() == 0) ? failures[i] : {reasons, "; ", failures[i]};
      $display("FAIL %s: %s%s", scenario_name, reasons, line);
    end
    $finish;
  end

  initial begin
    #(3.0e9);
    $display("FAIL %s: time-out at 3 ms", scenario_name);
    $finish;
  end

endmodule
