// ============================================================================
// tb_link_egress.sv : egress framer decoded by the deframer, beats and pins
// ============================================================================

module tb_link_egress;

  timeunit 1ps;
  timeprecision 1ps;

  import link_pkg::*;

  localparam int WINDOW   = 48;
  localparam int CORE_PS  = 20000;
  localparam int EDGE_PS  = 3334;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic remote_clk = 1'b0;
  logic tx_eclk = 1'b0;
  logic tx_eclk90 = 1'b0;
  logic tx_sclk;
  logic rst_core_n = 1'b0;
  logic rst_tx_pin_n = 1'b0;
  logic rst_tx_n;
  logic remote_rst_n = 1'b0;

  always #(CORE_PS / 2) clk = ~clk;
  always #(20004 / 2) remote_clk = ~remote_clk;
  always #(EDGE_PS / 2) tx_eclk = ~tx_eclk;
  always @(tx_eclk) tx_eclk90 <= #(EDGE_PS / 4) tx_eclk;

  CLKDIVF #(.DIV("2.0")) u_tx_divider (.CLKI(tx_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(tx_sclk));
  link_reset_sync u_tx_reset (.clk(tx_sclk), .rst_n(rst_tx_pin_n), .rst_sync_n(rst_tx_n));

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [127:0] rec_llr;
  logic [4:0]   rec_count;
  logic         rec_last;
  logic [2:0]   rec_type;
  logic [7:0]   rec_slot;
  logic [10:0]  tx_data;
  logic         tx_clock;
  logic         tx_credit;
  logic         retrain = 1'b0;
  logic [1:0]   link_state;
  logic [31:0]  retrains;

  link_tx #(.WINDOW(WINDOW)) u_dut (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .tx_eclk    (tx_eclk),
    .tx_sclk    (tx_sclk),
    .tx_eclk90  (tx_eclk90),
    .rst_tx_n   (rst_tx_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_llr    (rec_llr),
    .rec_count  (rec_count),
    .rec_last   (rec_last),
    .rec_type   (rec_type),
    .rec_slot   (rec_slot),
    .tx_data    (tx_data),
    .tx_clock   (tx_clock),
    .tx_credit  (tx_credit),
    .retrain    (retrain),
    .link_state (link_state),
    .retrains   (retrains)
  );

  // --------------------------------------------------------------------------
  // Beat-level decoder, fed with the beats that leave the pins
  // --------------------------------------------------------------------------
  logic        remote_run = 1'b0;
  logic        remote_restart = 1'b1;
  logic        beat_valid;
  logic [98:0] beat_data;
  logic        trained;
  logic        frame_error;
  logic        out_valid;
  logic [87:0] out_llr;
  logic        out_first;
  logic [7:0]  out_slot;
  logic [7:0]  out_type;
  logic        out_boundary;
  logic [3:0]  out_offset;
  logic        out_end;

  // A beat is what the gearbox takes, blank when the framer blanks it. It
  // counts only once its last bit has left: the forwarded clock must still
  // run three cycles after the take, and the output cells must stay out of
  // reset for a cycle more.
  logic [98:0] leaving_data [5];
  logic [4:0]  leaving_valid = '0;

  always_ff @(posedge tx_sclk) begin
    for (int lane = 0; lane < 11; lane++)
      leaving_data[0][9*lane +: 9] <= (u_dut.silent || u_dut.mute) ? 9'd0 :
                                      {u_dut.beat_header[lane], u_dut.beat_payload[8*lane +: 8]};
    for (int stage = 1; stage < 5; stage++) leaving_data[stage] <= leaving_data[stage-1];
    leaving_valid <= {leaving_valid[3] && rst_tx_n,
                      leaving_valid[2] && rst_tx_n && !u_dut.silent,
                      leaving_valid[1:0] & {2{rst_tx_n}},
                      u_dut.take && rst_tx_n};
    beat_valid <= leaving_valid[4];
    beat_data  <= leaving_data[4];
  end

  link_rx_decode #(.LANES(11)) u_beats (
    .rx_sclk      (tx_sclk),
    .rst_n        (rst_core_n),
    .restart      (remote_restart),
    .run          (remote_run),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .trained      (trained),
    .retry        (),
    .frame_error  (frame_error),
    .out_valid    (out_valid),
    .out_llr      (out_llr),
    .out_first    (out_first),
    .out_slot     (out_slot),
    .out_type     (out_type),
    .out_boundary (out_boundary),
    .out_offset   (out_offset),
    .out_slot_end (out_end)
  );

  // --------------------------------------------------------------------------
  // Decoder board: state and credits
  // --------------------------------------------------------------------------
  logic [1:0]  remote_state = STATE_DOWN;
  logic [23:0] remote_consumed = '0;
  int          beats_waiting = 0;
  bit          remote_stall = 1'b0;
  int          remote_losses = 0;
  realtime     down_since;
  logic        message_done;
  logic [1:0]  message_state;

  credit_tx u_remote_credit (
    .clk           (remote_clk),
    .rst_n         (remote_rst_n),
    .state         (remote_state),
    .consumed      (remote_consumed),
    .line          (tx_credit),
    .message_done  (message_done),
    .message_state (message_state)
  );

  // DOWN lasts the 20 us hold-down, then training is judged. A link quiet
  // for 1 us is a loss.
  int      quiet_cycles = 0;
  bit      down_sent = 1'b0;
  realtime down_time = 0;
  always @(posedge remote_clk) begin
    if (message_done && message_state == STATE_DOWN && $realtime - down_time > 20_000_000.0)
      down_sent = 1'b1;
    if (!remote_stall && beats_waiting > 0) begin
      beats_waiting--;
      remote_consumed = remote_consumed + 24'd1;
    end
  end

  always @(posedge tx_sclk) begin
    remote_restart <= 1'b0;
    case (remote_state)
      STATE_DOWN: begin
        remote_run     <= 1'b0;
        remote_restart <= 1'b1;
        if (down_sent) remote_state <= STATE_ALIGNING;
      end
      STATE_ALIGNING: begin
        if (trained) begin
          remote_state    <= STATE_UP;
          remote_run      <= 1'b1;
          remote_consumed <= '0;
          beats_waiting    = 0;
        end
      end
      default: begin
        if (frame_error || quiet_cycles > 150) begin
          remote_state <= STATE_DOWN;
          down_sent     = 1'b0;
          down_time     = $realtime;
          remote_losses++;
        end
      end
    endcase
    if (out_valid) beats_waiting++;
    quiet_cycles = beat_valid ? 0 : quiet_cycles + 1;
  end

  // --------------------------------------------------------------------------
  // Record source and checker
  // --------------------------------------------------------------------------
  int       errors = 0;
  link_slot sent_records[$];
  link_slot queued[$];
  link_slot open_record;
  int       open_position;
  int       next_record = 0;

  task automatic fail(input string message);
    if (errors < 20) $display("FAIL %0t ps: %s", $realtime, message);
    errors++;
  endtask

  // One record is queued as a link_slot with a single "symbol"
  function automatic link_slot new_record(input int slot, input int record_type, input int length);
    int       sizes[$];
    link_slot record;
    sizes.push_back(length);
    record = new(slot, sizes, record_type);
    sent_records.push_back(record);
    queued.push_back(record);
    return record;
  endfunction

  // Source: words of 16 LLRs, the last one shorter, random gaps
  initial begin
    link_slot record;
    rec_llr   = '0;
    rec_count = '0;
    rec_last  = 1'b0;
    rec_type  = '0;
    rec_slot  = '0;
    forever begin
      @(posedge clk);
      if (queued.size() == 0) continue;
      record = queued.pop_front();
      for (int start = 0; start < record.total(); start += 16) begin
        int count;
        count = (record.total() - start < 16) ? record.total() - start : 16;
        while ($urandom_range(99) < 20) @(posedge clk);
        rec_valid = 1'b1;
        rec_count = 5'(count);
        rec_last  = (start + 16 >= record.total());
        rec_type  = 3'(record.record_type);
        rec_slot  = 8'(record.number);
        rec_llr   = '0;
        for (int lane = 0; lane < count; lane++) rec_llr[8*lane +: 8] = record.data[start + lane];
        do @(posedge clk); while (!rec_ready);
        #1;
        rec_valid = 1'b0;
      end
    end
  end

  // A record whose control beat the decoder board saw counts as begun, even
  // when the link is lost before its first payload beat.
  link_slot announced;

  function automatic link_slot find_record(input int number, input int record_type,
                                           input int length);
    for (int i = next_record; i < sent_records.size(); i++)
      if (sent_records[i].number == number && sent_records[i].record_type == record_type &&
          sent_records[i].total() == length)
        return sent_records[i];
    return null;
  endfunction

  // Checker on the decoded beats
  always @(posedge tx_sclk) begin
    if (remote_state == STATE_UP && beat_valid && beat_data[9*2 + 8] && !beat_data[9*1 + 8])
      announced = find_record(int'(beat_data[9*1 +: 8]), int'(beat_data[9*5 +: 8]),
                              int'({beat_data[9*4 +: 8], beat_data[9*3 +: 8], beat_data[9*2 +: 8]}));
    if (out_valid && out_first) announced = null;
    if (remote_state == STATE_DOWN && announced != null) begin
      announced.aborted = 1'b1;
      announced         = null;
    end
    if ((frame_error || remote_state == STATE_DOWN) && open_record != null) begin
      open_record.aborted = 1'b1;
      open_record         = null;
    end
    if (out_valid) begin
      if (out_first) begin
        while (next_record < sent_records.size() &&
               (sent_records[next_record].number != out_slot ||
                sent_records[next_record].record_type != out_type))
          next_record++;
        if (next_record == sent_records.size()) begin
          fail($sformatf("unexpected record slot %0d type %0d", out_slot, out_type));
          open_record = null;
        end else begin
          open_record   = sent_records[next_record];
          open_position = 0;
          next_record++;
        end
      end
      if (open_record != null) begin
        int count;
        count = out_end ? out_offset + 1 : 11;
        for (int lane = 0; lane < count; lane++) begin
          if (open_position >= open_record.total() ||
              out_llr[8*lane +: 8] != open_record.data[open_position])
            fail($sformatf("record %0d/%0d byte %0d", open_record.number,
                           open_record.record_type, open_position));
          open_position++;
        end
        for (int lane = count; lane < 11; lane++)
          if (out_llr[8*lane +: 8] != 8'h00) fail("filler after a record end is not 0x00");
        if (out_end) begin
          if (open_position != open_record.total()) fail("record length mismatch");
          else open_record.delivered = 1'b1;
          open_record = null;
        end
      end
    end
  end

  // The sender never exceeds the decoder board window
  always @(posedge tx_sclk)
    if (remote_state == STATE_UP && u_dut.link_up_tx &&
        (u_dut.sent - remote_consumed) > 24'(WINDOW) && (u_dut.sent - remote_consumed) < 24'h800000)
      fail("egress exceeded the decoder window");

  // --------------------------------------------------------------------------
  // Pin-level receiver on the forwarded clock
  // --------------------------------------------------------------------------
  logic        pin_sclk;
  logic [10:0] pin_valid;
  logic [98:0] pin_chars;
  logic [10:0] pin_locked;
  logic        pin_restart = 1'b1;
  logic        pin_beat_valid;
  logic [98:0] pin_beat;
  logic        pin_aligned;
  logic        pin_trained;
  logic        pin_out_valid;
  logic [87:0] pin_out_llr;
  int          pin_payload_beats = 0;
  int          pin_mismatches = 0;
  logic [87:0] beat_llr_queue[$];

  CLKDIVF #(.DIV("2.0")) u_pin_divider (.CLKI(tx_clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(pin_sclk));

  for (genvar lane = 0; lane < 11; lane++) begin : g_pin
    localparam int MODE = (lane == 0 || lane == 10) ? 2 : (lane == 1 || lane == 2) ? 1 : 0;
    link_rx_lane #(.FRAME_MODE(MODE), .TAP_START(20)) u_lane (
      .rx_eclk    (tx_clock),
      .rx_sclk    (pin_sclk),
      .rst_n      (rst_core_n),
      .pad        (tx_data[lane]),
      .restart    (pin_restart),
      .char_valid (pin_valid[lane]),
      .char_data  (pin_chars[9*lane +: 9]),
      .locked     (pin_locked[lane])
    );
  end

  link_rx_deskew #(.LANES(11)) u_pin_deskew (
    .rx_sclk    (pin_sclk),
    .rst_n      (rst_core_n),
    .restart    (pin_restart),
    .enable     (&pin_locked),
    .char_valid (pin_valid),
    .char_data  (pin_chars),
    .beat_valid (pin_beat_valid),
    .beat_data  (pin_beat),
    .aligned    (pin_aligned),
    .overflow   ()
  );

  link_rx_decode #(.LANES(11)) u_pin_decode (
    .rx_sclk      (pin_sclk),
    .rst_n        (rst_core_n),
    .restart      (pin_restart),
    .run          (1'b0),
    .beat_valid   (pin_beat_valid),
    .beat_data    (pin_beat),
    .trained      (pin_trained),
    .retry        (),
    .frame_error  (),
    .out_valid    (),
    .out_llr      (),
    .out_first    (),
    .out_slot     (),
    .out_type     (),
    .out_boundary (),
    .out_offset   (),
    .out_slot_end ()
  );

  // After training, every deskewed pin beat must equal a framer beat
  logic [98:0] framer_beats[$];
  bit          pin_following = 1'b0;
  bit          pin_started   = 1'b0;
  bit          pin_stop      = 1'b0;
  always @(posedge pin_sclk) if (pin_trained) pin_started = 1'b1;
  always @(posedge tx_sclk)
    if (u_dut.take && !pin_stop) begin
      framer_beats.push_back(beat_data_now());
      if (!pin_following && framer_beats.size() > 64) void'(framer_beats.pop_front());
    end
  function automatic logic [98:0] beat_data_now();
    logic [98:0] value;
    for (int lane = 0; lane < 11; lane++)
      value[9*lane +: 9] = {u_dut.beat_header[lane], u_dut.beat_payload[8*lane +: 8]};
    return value;
  endfunction
  always @(posedge pin_sclk) begin
    if (pin_started && !pin_stop && pin_beat_valid) begin
      if (!pin_following) begin
        while (framer_beats.size() != 0 && framer_beats[0] != pin_beat) void'(framer_beats.pop_front());
        if (framer_beats.size() != 0) pin_following = 1'b1;
      end
      if (pin_following) begin
        logic [98:0] expected;
        expected = (framer_beats.size() == 0) ? '0 : framer_beats.pop_front();
        if (expected != pin_beat) begin
          if (pin_mismatches < 5 && $test$plusargs("verbose"))
            $display("%0t pin beat %h expected %h diff %h", $realtime, pin_beat, expected, pin_beat ^ expected);
          pin_mismatches++;
        end
        else if (pin_beat[2*9 + 8] != 1'b1 || pin_beat[9 + 8] != 1'b1) pin_payload_beats++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------
  task automatic wait_up(input string what);
    realtime start;
    start = $realtime;
    while (!(remote_state == STATE_UP && u_dut.link_up_tx)) begin
      @(posedge clk);
      if ($realtime - start > 300_000_000.0) begin
        fail({"egress did not come up: ", what});
        return;
      end
    end
    $display("egress up after %s: %0.1f us", what, ($realtime - start) / 1_000_000.0);
  endtask

  task automatic drain();
    while (queued.size() != 0 || rec_valid) @(posedge clk);
    repeat (2000) @(posedge clk);
  endtask

  int slot = 1;

  task automatic queue_slot();
    void'(new_record(slot, REC_HEADER_TYPE, 16));
    void'(new_record(slot, 1, $urandom_range(1024, 1)));
    void'(new_record(slot, 1, $urandom_range(300, 1)));
    void'(new_record(slot, 2 + $urandom_range(2), $urandom_range(64, 1)));
    slot++;
  endtask

  localparam int REC_HEADER_TYPE = 0;

  // Cut around the control beat of one record, by a retrain of our own or
  // by a tx reset, offset cycles after the beat is built. The record must
  // either be cut after its control beat has left, or be sent whole later.
  int resent_whole = 0;
  int cut_after_control = 0;

  task automatic cut_at_control(input int offset, input bit by_reset);
    link_slot target;
    int       length;
    int       build_cycle;
    int       cycle;
    bit       built;
    bit       cut_seen;
    string    what;

    what = $sformatf("%0d cycles after the control beat", offset);
    what = by_reset ? {"tx reset ", what} : {"retrain ", what};
    length = 400 + 10 * offset + (by_reset ? 5 : 0);
    // A long record ahead, so the target's control word waits ready
    void'(new_record(slot, REC_HEADER_TYPE, 16));
    void'(new_record(slot, 1, 1024));
    target = new_record(slot, 1, length);
    void'(new_record(slot, 3, 32));
    slot++;

    // The control beat is built in the cycle after the gearbox takes the
    // beat before it, so the build cycle is known a cycle ahead.
    do begin
      @(posedge tx_sclk);
      #1;
    end while (!(u_dut.take && u_dut.beat_ready && u_dut.send_control &&
                 u_dut.control_word[15:8] == 8'(target.number) &&
                 u_dut.control_word[27:16] == 12'(length)));

    built    = 1'b0;
    cut_seen = 1'b0;
    for (cycle = -1; cycle <= offset; cycle++) begin
      if (cycle == offset - 1 && !by_reset) force u_dut.retrain_tx = 1'b1;
      if (cycle == offset && by_reset) begin
        rst_tx_pin_n = 1'b0;
        built        = built || (offset == 0 && u_dut.control_build);
        break;
      end
      if (cycle >= 0) begin
        if (cycle == 0) built = u_dut.control_build;
        if (cycle == offset) cut_seen = u_dut.cut && u_dut.retrain_held;
      end
      @(posedge tx_sclk);
      #1;
      if (cycle == offset - 1 && !by_reset) release u_dut.retrain_tx;
    end
    if (!built) fail({what, ": control beat not built in the cycle expected"});
    if (!by_reset && !cut_seen) fail({what, ": cut not in the cycle expected"});

    if (by_reset) begin
      #20000;
      rst_tx_pin_n = 1'b1;
    end
    wait_up(what);
    drain();
    if (target.delivered && !target.aborted) resent_whole++;
    if (target.aborted && !target.delivered) cut_after_control++;
    if (target.delivered)    $display("%s: record sent whole", what);
    else if (target.aborted) $display("%s: record cut after its control beat", what);
    else                     $display("%s: record lost", what);
  endtask

  // A DOWN message in the cycle before a control beat is built, with the
  // decoder board gone down. The link is not silenced, so the beat must go
  // out blank, and the record must be sent whole after the retrain.
  task automatic down_at_control();
    link_slot target;
    string    what;
    bit       cut_seen;

    what = "DOWN message as the control beat is built";
    void'(new_record(slot, REC_HEADER_TYPE, 16));
    void'(new_record(slot, 1, 1024));
    target = new_record(slot, 1, 395);
    void'(new_record(slot, 3, 32));
    slot++;

    do begin
      @(posedge tx_sclk);
      #1;
    end while (!(u_dut.take && u_dut.beat_ready && u_dut.send_control &&
                 u_dut.control_word[15:8] == 8'(target.number) &&
                 u_dut.control_word[27:16] == 12'd395));
    force u_dut.message_valid_tx = 1'b1;
    force u_dut.message_tx       = {STATE_DOWN, 24'd0};
    remote_state <= STATE_DOWN;
    down_sent     = 1'b0;
    down_time     = $realtime;
    @(posedge tx_sclk);
    #1;
    release u_dut.message_valid_tx;
    release u_dut.message_tx;
    cut_seen = u_dut.control_build && u_dut.cut && !u_dut.retrain_held;
    if (!cut_seen) fail({what, ": cut not in the cycle of the build"});
    do begin
      @(posedge tx_sclk);
      #1;
    end while (!u_dut.take);
    if (u_dut.g_lane[1].u_lane.char_data != 9'd0 || u_dut.g_lane[5].u_lane.char_data != 9'd0)
      fail({what, ": the beat built at the cut left the gearbox unblanked"});

    wait_up(what);
    drain();
    if (target.delivered && !target.aborted) $display("%s: record sent whole", what);
    else fail({what, ": record not sent whole"});
  endtask

  initial begin
    link_slot cut_record;

    // +no_credit ignores the decoder window, which must fail
    if ($test$plusargs("no_credit")) force u_dut.credit_ready = 1'b1;

    repeat (5) @(posedge clk);
    rst_core_n   = 1'b1;
    rst_tx_pin_n = 1'b1;
    remote_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    pin_restart  = 1'b0;

    wait_up("power-up");
    repeat (6) queue_slot();
    drain();

    // Decoder board full: the framer must stop at the window
    remote_stall = 1'b1;
    repeat (3) queue_slot();
    repeat (3000) @(posedge clk);
    if (u_dut.sent - remote_consumed != 24'(WINDOW))
      fail($sformatf("framer held %0d beats outstanding, window %0d",
                     u_dut.sent - remote_consumed, WINDOW));
    remote_stall = 1'b0;
    drain();

    // tx reset in the middle of a long record, which ends the pin-level
    // comparison because the observer does not retrain
    pin_stop = 1'b1;
    cut_record = new_record(slot, 1, 1024);
    slot++;
    repeat (3) queue_slot();
    while (!(open_record == cut_record)) @(posedge tx_sclk);
    repeat (20) @(posedge tx_sclk);
    rst_tx_pin_n = 1'b0;
    #20000;
    rst_tx_pin_n = 1'b1;
    wait_up("tx reset");
    drain();
    if (cut_record.delivered) fail("record cut by a tx reset was delivered whole");

    // Retrain requested by the decoder board in the middle of a record
    cut_record = new_record(slot, 1, 1024);
    slot++;
    repeat (3) queue_slot();
    while (!(open_record == cut_record)) @(posedge tx_sclk);
    repeat (20) @(posedge tx_sclk);
    @(posedge tx_sclk) remote_state <= STATE_DOWN;
    down_sent = 1'b0;
    down_time = $realtime;
    wait_up("decoder retrain");
    drain();

    // Cuts swept across the control beat of a record
    for (int offset = 0; offset <= 6; offset++) cut_at_control(offset, 1'b0);
    for (int offset = 0; offset <= 8; offset++) cut_at_control(offset, 1'b1);
    down_at_control();
    if (resent_whole == 0 || cut_after_control == 0)
      fail($sformatf("control beat sweep one-sided: %0d sent whole, %0d cut", resent_whole,
                     cut_after_control));

    // Every record arrives whole and in order, or was cut after the
    // decoder board saw it begin
    foreach (sent_records[i])
      if (!sent_records[i].delivered && !sent_records[i].aborted)
        fail($sformatf("record %0d/%0d (%0d LLRs) lost", sent_records[i].number,
                       sent_records[i].record_type, sent_records[i].total()));

    $display("records %0d, retrains %0d, pin beats matched %0d, pin mismatches %0d",
             sent_records.size(), retrains, pin_payload_beats, pin_mismatches);
    if (pin_payload_beats == 0) fail("pin-level receiver never followed the framer");
    if (pin_mismatches != 0)    fail("pin-level beats differ from framer beats");
    if (errors == 0) $display("PASS tb_link_egress");
    else             $display("FAIL tb_link_egress: %0d errors", errors);
    $finish;
  end

  initial begin
    #3_000_000_000;
    $display("FAIL tb_link_egress: time-out");
    $finish;
  end

endmodule
