// ============================================================================
// link_scenarios.svh : relock with a full speed bridge, retrain windows
// ============================================================================

  string link_rule [SLOTS];    // empty for an exact slot
  bit    link_scenario;
  bit    link_thread_done;

  // ==========================================================================
  // Speed bridge probes
  // ==========================================================================
  localparam int BRIDGE_POINTER = 4096;

  function automatic int bridge_write();
    return int'(dut.u_link_rx.u_bridge.write_ptr);
  endfunction

  function automatic int bridge_read();
    return int'(dut.u_link_rx.u_bridge.read_ptr);
  endfunction

  function automatic int pointer_distance(input int from, input int to);
    return (to - from + BRIDGE_POINTER) % BRIDGE_POINTER;
  endfunction

  // First pass of the read side over the cut after the relock
  bit relock_watch;
  int relock_cut;
  bit relock_passed;
  int relock_queued;
  int relock_released;

  always @(posedge dut.clk_core) begin
    if (relock_watch && !relock_passed && bridge_read() == relock_cut) begin
      relock_passed   <= 1'b1;
      relock_queued   <= int'(dut.u_link_rx.u_bridge.queue_count)
                       + int'(dut.u_link_rx.u_bridge.read_pending);
      relock_released <= pointer_distance(relock_cut, int'(dut.u_link_rx.u_bridge.released));
    end
  end

  // ==========================================================================
  // relock_full
  // ==========================================================================
  // The decoder board withholds credits until the ingress window is used up
  // and the sender is held. RX_CLK then stops for 5 us, and the link relocks
  // with about 1,000 words held. The decoder board drains slowly until the
  // read side has passed the cut with words queued behind new, released
  // words. The sender later pauses mid-slot with the write pointer exactly
  // two FIFO turns past the cut, so the read side waits at the cut with its
  // queue empty.
  // Self-test: the sender pauses this many words past the cut instead
  int relock_pause_words = 2 * 2048;

  task automatic setup_relock_full();
    if (u_demapper.slot_number.size() < 8) begin
      fail("relock_full: the case needs eight slots");
      return;
    end
    if ($value$plusargs("relock_pause_words=%d", relock_pause_words))
      note($sformatf("relock_full: pause set to %0d words past the cut", relock_pause_words));
    link_scenario          = 1'b1;
    u_decoder.hold_credits = 1'b1;
    u_decoder.stall_min_ps = 1.0e6;
    u_decoder.stall_max_ps = 4.0e6;
    fork
      relock_full_thread();
    join_none
  endtask

  task automatic relock_full_thread();
    real start;
    int  open_slot;
    int  written;
    int  previous;
    int  pause_slot;

    // Window used up with a slot open at the sender
    start = $realtime;
    while (!(u_demapper.current >= 0
             && (u_demapper.sent - u_demapper.consumed) >= 24'(INGRESS_WINDOW))
           && $realtime - start < 1.0e9)
      #(100000);
    if (u_demapper.current < 0) begin
      fail("relock_full: the ingress window was never used up inside a slot");
      link_thread_done = 1'b1;
      return;
    end

    // Every word is older than the release hold when the clock stops
    #(3.0e6);
    open_slot = u_demapper.slot_number[u_demapper.current];
    link_rule[open_slot] = $sformatf("abort %02x 1", open_slot);
    note($sformatf("relock_full: sender held in slot %02x, %0d words in the speed bridge",
                   open_slot, pointer_distance(bridge_read(), bridge_write())));
    u_demapper.stop_ps = 5.0e6;
    u_demapper.stop_clock();

    // The rewind sets the write pointer to the cut
    while (!dut.u_link_rx.u_bridge.flush_busy && $realtime - start < 2.0e9) #(20000);
    while (dut.u_link_rx.u_bridge.flush_busy && $realtime - start < 2.0e9) #(20000);
    relock_cut = int'(dut.u_link_rx.u_bridge.cut_ptr);
    while (u_demapper.link_ups < 2 && $realtime - start < 2.0e9) #(100000);
    note($sformatf("relock_full: ingress UP again, cut pointer %0d, read pointer %0d, %0d words held",
                   relock_cut, bridge_read(), pointer_distance(bridge_read(), relock_cut)));

    // Slow drain until the read side passes the cut
    relock_watch             = 1'b1;
    u_decoder.stall_permille = 25;
    u_decoder.hold_credits   = 1'b0;
    while (!relock_passed && $realtime - start < 2.0e9) #(100000);
    u_decoder.stall_permille = 0;
    if (!relock_passed) begin
      fail("relock_full: the read side never reached the cut");
      link_thread_done = 1'b1;
      return;
    end
    note($sformatf("relock_full: read side at the cut with %0d words queued and %0d new words released",
                   relock_queued, relock_released));
    if (relock_queued == 0 || relock_released == 0)
      fail("relock_full: the read side reached the cut with nothing behind it, the case missed its window");

    // Words written since the rewind, polled faster than the link can wrap
    written  = pointer_distance(relock_cut, bridge_write());
    previous = bridge_write();
    while (written < relock_pause_words - 48 && $realtime - start < 3.0e9) begin
      #(100000);
      written  += pointer_distance(previous, bridge_write());
      previous  = bridge_write();
    end
    u_demapper.payload_hold = 1'b1;
    #(1.0e6);
    written  += pointer_distance(previous, bridge_write());
    previous  = bridge_write();
    while (written < relock_pause_words && $realtime - start < 3.0e9) begin
      u_demapper.payload_steps = 1;
      #(400000);
      written  += pointer_distance(previous, bridge_write());
      previous  = bridge_write();
    end
    pause_slot = (u_demapper.current >= 0) ? u_demapper.slot_number[u_demapper.current] : -1;
    note($sformatf("relock_full: sender paused in slot %02x with %0d words written since the rewind",
                   pause_slot, written));
    if (written != 2 * 2048 || pause_slot < 0)
      fail("relock_full: the pause is not inside a slot exactly two FIFO turns past the cut");
    #(8.0e6);
    if (bridge_read() != relock_cut)
      fail($sformatf("relock_full: read pointer %0d during the pause, the cut is %0d",
                     bridge_read(), relock_cut));
    u_demapper.payload_hold = 1'b0;
    link_thread_done = 1'b1;
  endtask

  // ==========================================================================
  // retrain_window
  // ==========================================================================
  // Egress retrains timed from a probe of the framer, so that the cut falls
  // just after a control beat is built, first by SHELL_CTRL.TX_RETRAIN and
  // then by a DOWN credit message. Each retrain aims at a record two DATA
  // records ahead in a slot without a cut yet, at an offset that sweeps
  // around the build.
  localparam int RECORD_BEATS = 95;     // control beat and 94 payload beats of 1,024 LLRs

  int  builds;
  real build_time;
  int  build_slot;
  int  build_type;
  int  build_length;
  real build_period = 1.0e30;
  real build_interval;
  int  cuts;
  real cut_time;
  int  cut_builds;
  int  cut_seen;
  bit  slot_cut_egress [SLOTS];

  always @(posedge dut.u_link_tx.tx_sclk) begin
    if (dut.u_link_tx.control_build) begin
      if (build_type == REC_DATA && build_length == 1024
          && $realtime - build_time < build_period && $realtime - build_time > 1.0e6)
        build_period = $realtime - build_time;
      builds++;
      build_interval = (build_type == REC_DATA && build_length == 1024) ? $realtime - build_time
                                                                        : 1.0e30;
      build_time   = $realtime;
      build_slot   = int'(dut.u_link_tx.control_word[15:8]);
      build_length = int'(dut.u_link_tx.control_word[27:16]);
      build_type   = int'(dut.u_link_tx.control_word[42:40]);
    end
    if (dut.u_link_tx.cut) begin
      cuts++;
      cut_time   = $realtime;
      cut_builds = builds;
      cut_seen   = u_decoder.controls_seen;
    end
  end

  // A cut record is booked as received and may miss in the check
  always @(u_decoder.records_cut) begin
    if (link_scenario && u_decoder.records_cut != 0) begin
      int slot;
      int kind;
      slot = u_decoder.record_slot;
      kind = u_decoder.record_type;
      note($sformatf("retrain_window: egress record of type %0d, slot %02x, %0d LLRs cut", kind,
                     slot, u_decoder.record_length));
      if (kind == REC_DATA) slot_data_seen[slot] += u_decoder.record_length;
      else if (kind >= REC_ACK && kind <= REC_CSI2) slot_uci_seen[slot]++;
      if (kind == REC_HEADER || kind == REC_ABORT || link_rule[slot].len() != 0)
        fail($sformatf("retrain_window: cut record of type %0d in slot %02x cannot be booked",
                       kind, slot));
      else
        link_rule[slot] = $sformatf("cut %02x %0d", slot, kind);
      slot_cut_egress[slot] = 1'b1;
    end
  end

  int window_offsets_ns [] = '{0, -5, 0, 5, 10};
  int window_down_ns    [] = '{0, 0, 5, 10, 15};

  // Self-test: every aim moves this far off the build
  int window_shift_ns = 0;

  task automatic setup_retrain_window();
    if ($value$plusargs("window_shift_ns=%d", window_shift_ns))
      note($sformatf("retrain_window: every aim moved by %0d ns", window_shift_ns));
    link_scenario = 1'b1;
    fork
      retrain_window_thread();
    join_none
  endtask

  // Waits for the build of a 1,024-LLR DATA record, back to back behind
  // another, with two more to come in a slot that has had no cut
  task automatic wait_data_build(input real limit, output real when, output int slot,
                                 output bit found);
    real start;
    int  seen;
    start = $realtime;
    seen  = builds;
    found = 1'b0;
    while (!found && $realtime - start < limit) begin
      @(posedge dut.u_link_tx.tx_sclk);
      if (builds != seen) begin
        seen = builds;
        if (build_type == REC_DATA && build_length == 1024 && !slot_cut_egress[build_slot]
            && build_interval < build_period + 10000.0
            && slot_data_length[build_slot] - u_decoder.order_offset[build_slot] >= 3 * 1024) begin
          when  = build_time;
          slot  = build_slot;
          found = 1'b1;
        end
      end
    end
  endtask

  task automatic retrain_window_thread();
    real latency_write;
    real latency_down;
    int  gap_before;
    int  hits_write;
    int  hits_down;
    int  total;

    latency_write = 1.0e6;
    latency_down  = 1.8e6;
    gap_before    = 0;
    hits_write    = 0;
    hits_down     = 0;
    total         = window_offsets_ns.size() + window_down_ns.size();
    wait (u_decoder.link_ups >= 1);

    for (int attempt = 0; attempt < total; attempt++) begin
      bit  down;
      int  offset;
      real trigger;
      real target;
      real when;
      int  slot;
      bit  found;
      int  ups;
      int  cuts_before;
      int  builds_at_cut;
      int  gap;
      int  steps;
      real after_build;
      string kind;
      string outcome;

      down   = attempt >= window_offsets_ns.size();
      offset = down ? window_down_ns[attempt - window_offsets_ns.size()] : window_offsets_ns[attempt];
      offset += window_shift_ns;
      ups    = u_decoder.link_ups;

      // Records flowing again, which needs the sender to have taken UP
      begin
        int first;
        first = builds;
        while (builds < first + 3 && $realtime - cut_time < 200.0e6) #(100000);
      end
      #(4.0e6);

      // Trigger from the probe. The CRC byte of a DOWN message can wait
      // only about three byte times, so a message without a build to aim
      // at is dropped and another one is sent.
      found = 1'b0;
      if (down) begin
        for (int tries = 0; tries < 40 && !found; tries++) begin
          real waiting;
          u_decoder.down_request = 1'b1;
          wait (u_decoder.down_waiting);
          waiting = $realtime;
          slot    = build_slot;
          when    = build_time;
          if (build_type == REC_DATA && build_length == 1024 && !slot_cut_egress[slot]
              && build_interval < build_period + 10000.0) begin
            steps = 1;
            while (when + steps * build_period + offset * 1000.0 - latency_down < waiting + 20000.0)
              steps++;
            found = when + steps * build_period + offset * 1000.0 - latency_down < waiting + 1.4e6
                    && slot_data_length[slot] - u_decoder.order_offset[slot] >= (steps + 2) * 1024;
          end
          if (!found) begin
            u_decoder.down_drop = 1'b1;
            wait (!u_decoder.down_waiting);
            #(2.0e6);
          end
        end
      end else begin
        wait_data_build(200.0e6, when, slot, found);
      end
      if (!found) begin
        fail("retrain_window: no back-to-back DATA records to aim at");
        break;
      end
      steps = 1;
      while (when + steps * build_period + offset * 1000.0
             - (down ? latency_down : latency_write) < $realtime + 20000.0)
        steps++;
      target      = when + steps * build_period + offset * 1000.0;
      cuts_before = cuts;
      #(target - (down ? latency_down : latency_write) - $realtime);
      trigger = $realtime;
      if (down) u_decoder.down_go = 1'b1;
      else      u_host.write_packet(16'h0040, '{32'h0000_0004});
      while (cuts == cuts_before && $realtime - trigger < 20.0e6) #(1000);
      if (cuts == cuts_before) begin
        fail("retrain_window: the retrain made no cut");
        break;
      end
      builds_at_cut = cut_builds;
      after_build   = (cut_time - build_time) / 6666.667;

      // The trigger-to-cut latency of the first attempt of each kind
      // aims the rest
      if (attempt == 0)
        latency_write = cut_time - trigger;
      else if (attempt == window_offsets_ns.size())
        latency_down = cut_time - trigger;

      // In the window when a control beat was built and not yet seen at the
      // cut. A silent link never drives it, while after a DOWN it leaves.
      while (u_decoder.state == STATE_UP && $realtime - cut_time < 20.0e6) #(100000);
      #(1.0e6);
      gap = builds_at_cut - u_decoder.controls_seen;
      if (down) kind = "DOWN message";
      else      kind = "TX_RETRAIN";
      if (builds_at_cut - cut_seen <= gap_before) outcome = "no control beat held";
      else if (gap > gap_before)                  outcome = "in the window, the beat never reached the pins";
      else                                        outcome = "in the window, the beat left after the cut";
      note($sformatf("retrain_window: %s %0d, aimed %0d ns after a build of slot %02x, cut %0.1f tx cycles after the last build, %s",
                     kind, attempt, offset, slot, after_build, outcome));
      if (builds_at_cut - cut_seen > gap_before) begin
        if (down) hits_down++;
        else      hits_write++;
      end
      gap_before = gap;
      while (u_decoder.link_ups == ups && $realtime - cut_time < 200.0e6) #(100000);
      if (u_decoder.link_ups == ups) begin
        fail("retrain_window: egress did not come UP after the retrain");
        break;
      end
    end
    note($sformatf("retrain_window: window hit by %0d TX_RETRAIN writes and %0d DOWN messages",
                   hits_write, hits_down));
    if (hits_write == 0 || hits_down == 0)
      fail("retrain_window: the sweep did not reach the window of each kind");
    link_thread_done = 1'b1;
  endtask

  // ==========================================================================
  // End of a link scenario: slot rules for the record check
  // ==========================================================================
  task automatic link_finish();
    string path;
    int    file;
    real   start;
    if (!link_scenario) return;
    start = $realtime;
    while (!link_thread_done && $realtime - start < 400.0e6) #(1.0e6);
    if (!link_thread_done) fail("link: the scenario did not finish");
    if (!$value$plusargs("out=%s", path)) path = "records_out.hex";
    path = {path, ".rules"};
    file = $fopen(path, "w");
    if (file == 0) begin
      fail($sformatf("link: cannot write %s", path));
      return;
    end
    $fdisplay(file, "# slot rules of a %s run, written by tb/top/link_scenarios.svh", scenario);
    for (int slot = 0; slot < SLOTS; slot++)
      if (link_rule[slot].len() != 0) begin
        $fdisplay(file, "%s", link_rule[slot]);
        note($sformatf("link: rule %s", link_rule[slot]));
      end
    $fclose(file);
  endtask
