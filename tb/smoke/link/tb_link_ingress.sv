// ============================================================================
// tb_link_ingress.sv : ingress link at the pins, losses and credits
// ============================================================================

module tb_link_ingress;

  timeunit 1ps;
  timeprecision 1ps;

  import link_pkg::*;

  localparam int  WINDOW     = 1280;
  localparam int  CORE_PS    = 20000;
  localparam int  REMOTE_PS  = 20004;
  localparam real RELOCK_US  = 100.0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic remote_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_pin_n = 1'b0;
  logic rst_rx_n;
  logic remote_rst_n = 1'b0;

  always #(CORE_PS / 2) clk = ~clk;
  always #(REMOTE_PS / 2) remote_clk = ~remote_clk;

  // --------------------------------------------------------------------------
  // Sender and pins, with a fixed skew per lane
  // --------------------------------------------------------------------------
  logic [9:0] lanes;
  logic [9:0] rx_data;
  logic       forwarded_clock;
  logic       rx_credit;
  logic       rx_eclk;
  logic       rx_sclk;

  link_sender_model #(.WINDOW(WINDOW)) u_sender (
    .credit_clk      (remote_clk),
    .credit_rst_n    (remote_rst_n),
    .credit_line     (rx_credit),
    .lanes           (lanes),
    .forwarded_clock (forwarded_clock)
  );

  localparam logic [99:0] SKEW_PS = {10'd540, 10'd240, 10'd700, 10'd90, 10'd460,
                                      10'd830, 10'd150, 10'd620, 10'd310, 10'd0};

  // One process per lane, because delayed continuous assignments into one
  // vector lose edges in Verilator.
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
  logic         retrain = 1'b0;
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
    .retrain      (retrain),
    .link_state   (link_state),
    .clock_active (clock_active),
    .losses       (losses),
    .frame_errors (frame_errors)
  );

  // --------------------------------------------------------------------------
  // Subsystem side: sink and checker
  // --------------------------------------------------------------------------
  int        errors = 0;
  link_slot  slots[$];
  int        next_expected = 0;
  link_slot  open_slot;
  bit        stall = 1'b0;
  int        ready_percent = 80;
  bit        ready_random;

  always @(posedge clk) ready_random <= ($urandom_range(99) < ready_percent);
  assign in_ready = rst_core_n && !stall && ready_random;

  task automatic fail(input string message);
    if (errors < 20) $display("FAIL %0t ps: %s", $realtime, message);
    errors++;
  endtask

  // A one-LLR start word of zero followed by an abort flags a slot that
  // never reached the core.
  bit flag_expected = 1'b0;

  always @(posedge clk) begin
    if (!rst_core_n) begin
      open_slot     = null;
      flag_expected = 1'b0;
    end else begin
      if (flag_expected && !in_abort) fail("flag word without an abort");
      flag_expected = 1'b0;
      if (in_abort) begin
        if (open_slot == null) begin
          fail("in_abort with no slot open");
        end else begin
          open_slot.aborted = 1'b1;
          open_slot         = null;
        end
      end
      if (in_valid && in_ready) begin
        logic [127:0] llr;
        int           count;
        bit           sos, eosym;
        if (in_sos) begin
          if (open_slot != null) fail($sformatf("in_sos for slot %0d while slot %0d open",
                                                in_slot, open_slot.number));
          open_slot = null;
          while (next_expected < slots.size() && slots[next_expected].number != in_slot)
            next_expected++;
          if (next_expected == slots.size()) fail($sformatf("unexpected slot %0d", in_slot));
          else begin
            open_slot = slots[next_expected];
            next_expected++;
            if (open_slot.words_seen != 0) fail($sformatf("slot %0d delivered twice", in_slot));
          end
        end else if (open_slot == null) begin
          fail("word outside a slot");
        end
        if (open_slot != null && in_sos && in_count == 5'd1 && in_llr == '0 && !in_eosym) begin
          open_slot.flagged = 1'b1;
          flag_expected     = 1'b1;
        end else if (open_slot != null) begin
          open_slot.word(open_slot.words_seen, llr, count, sos, eosym);
          if (llr !== in_llr || count != in_count || sos != in_sos || eosym != in_eosym)
            fail($sformatf("slot %0d word %0d: got %h/%0d/%b%b want %h/%0d/%b%b",
                           open_slot.number, open_slot.words_seen, in_llr, in_count, in_sos,
                           in_eosym, llr, count, sos, eosym));
          open_slot.words_seen++;
          if (open_slot.words_seen == open_slot.word_count()) begin
            open_slot.delivered = 1'b1;
            open_slot           = null;
          end
        end
      end
    end
  end

  // No overflow of the speed bridge ever
  always @(posedge rx_sclk) if (u_dut.rx_overflow) fail("speed bridge overflow");

  // Read side passing a pending cut with words still in its read queue
  bit cut_passed_queued = 1'b0;

  always @(posedge clk)
    if (u_dut.u_bridge.loss_pending && u_dut.u_bridge.read_enable &&
        u_dut.u_bridge.read_ptr == u_dut.u_bridge.loss_ptr && u_dut.u_bridge.queue_count != 0)
      cut_passed_queued = 1'b1;

  // --------------------------------------------------------------------------
  // Scenario helpers
  // --------------------------------------------------------------------------
  int       slot_number = 1;
  realtime  loss_times[$];

  function automatic link_slot new_slot(input int symbols, input int low, input int high);
    int       sizes[$];
    link_slot slot;
    for (int i = 0; i < symbols; i++) sizes.push_back($urandom_range(high, low));
    slot = new(slot_number, sizes);
    slot_number++;
    slots.push_back(slot);
    u_sender.pending.push_back(slot);
    return slot;
  endfunction

  task automatic wait_up(input string what);
    realtime start;
    start = $realtime;
    while (link_state != STATE_UP || !u_sender.up) begin
      @(posedge clk);
      if ($realtime - start > 400_000_000.0) begin
        fail({"link did not come up: ", what});
        return;
      end
    end
  endtask

  task automatic wait_sent(input link_slot slot);
    realtime start;
    start = $realtime;
    while (!slot.completed && !slot.dropped) begin
      @(posedge clk);
      if ($realtime - start > 400_000_000.0) begin
        fail($sformatf("slot %0d never sent", slot.number));
        return;
      end
    end
  endtask

  task automatic drain();
    repeat (400) @(posedge clk);
    while (u_dut.u_bridge.read_ptr != u_dut.u_bridge.released || in_valid) @(posedge clk);
    repeat (50) @(posedge clk);
  endtask

  // Loss must be declared within 2 us of the event
  task automatic check_loss(input realtime loss_time, input string what);
    while (link_state == STATE_UP) begin
      @(posedge clk);
      if ($realtime - loss_time > 2_000_000.0) begin
        fail({"loss not declared within 2 us: ", what});
        return;
      end
    end
    $display("loss after %s declared in %0.2f us", what, ($realtime - loss_time) / 1_000_000.0);
  endtask

  task automatic check_relock(input realtime loss_time, input string what);
    realtime elapsed;
    wait_up(what);
    elapsed = ($realtime - loss_time) / 1_000_000.0;
    $display("relock after %s: %0.1f us", what, elapsed);
    if (elapsed > RELOCK_US) fail($sformatf("relock after %s took %0.1f us", what, elapsed));
  endtask

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------
  initial begin
    link_slot held;
    link_slot victim;
    realtime  loss_time;

    // +no_hold releases words without the 2 us hold, which must fail
    if ($test$plusargs("no_hold"))
      force u_dut.u_bridge.released = u_dut.u_bridge.write_ptr_core;

    repeat (5) @(posedge clk);
    rst_core_n   = 1'b1;
    rst_rx_pin_n = 1'b1;
    remote_rst_n = 1'b1;

    // Training from power-up
    wait_up("power-up");
    $display("link up at %0.1f us", $realtime / 1_000_000.0);

    // Ordinary slots
    repeat (4) void'(new_slot($urandom_range(14, 4), 10, 200));
    drain();

    // Credit window: the sink stalls while a slot larger than W arrives
    stall = 1'b1;
    void'(new_slot(14, 980, 1000));
    void'(new_slot(3, 12, 40));
    repeat (3000) @(posedge clk);
    if ((u_sender.sent - u_sender.consumed) > 24'(WINDOW))
      fail("sender exceeded the credit window");
    stall = 1'b0;
    drain();

    // Clock loss mid-slot with a complete slot held behind a stalled sink
    stall  = 1'b1;
    held   = new_slot(13, 24, 24);
    victim = new_slot(14, 600, 700);
    wait_sent(held);
    repeat (300) @(posedge clk);
    loss_time = $realtime;
    u_sender.clock_enable = 1'b0;
    check_loss(loss_time, "clock loss");
    repeat (100) @(posedge clk);
    u_sender.clock_enable = 1'b1;

    // The sink stays stalled through the relock, so the link comes up with
    // words held and announces them in CONSUMED
    check_relock(loss_time, "clock loss");
    if (u_dut.u_bridge.legacy_words == 0) fail("no words held at link-up");
    stall = 1'b0;
    loss_times.push_back(loss_time);
    repeat (3) void'(new_slot($urandom_range(14, 4), 10, 200));
    drain();
    if (!held.delivered) fail("complete slot ahead of a clock loss was not kept");

    // Framing error in the middle of a slot
    victim = new_slot(14, 400, 500);
    repeat (200) @(posedge clk);
    loss_time = $realtime;
    victim.tail_corrupted = 1'b1;
    u_sender.corrupt_lane = 3;
    u_sender.corrupt_bits = 12;
    check_loss(loss_time, "framing error");
    check_relock(loss_time, "framing error");
    loss_times.push_back(loss_time);
    repeat (3) void'(new_slot($urandom_range(14, 4), 10, 200));
    drain();

    // A slot whose tail slipped, revealed one beat after its end. The hold
    // must keep the tail from the subsystem, so the slot is aborted.
    victim = new_slot(6, 100, 200);
    victim.tail_corrupted = 1'b1;
    victim.slip_tail      = 1'b1;
    wait_sent(victim);
    loss_time = $realtime;
    check_loss(loss_time, "slipped tail");
    check_relock(loss_time, "slipped tail");
    loss_times.push_back(loss_time);
    if (!victim.aborted && victim.words_seen != 0)
      fail("slot with a slipped tail was not aborted");
    repeat (3) void'(new_slot($urandom_range(14, 4), 10, 200));
    drain();

    // rx reset in the middle of a slot
    victim = new_slot(14, 400, 500);
    repeat (200) @(posedge clk);
    loss_time = $realtime;
    rst_rx_pin_n = 1'b0;
    #5000;
    rst_rx_pin_n = 1'b1;
    check_loss(loss_time, "rx reset");
    check_relock(loss_time, "rx reset");
    loss_times.push_back(loss_time);
    repeat (3) void'(new_slot($urandom_range(14, 4), 10, 200));
    drain();

    // Clock loss with the window used up. The core then reads slowly, so
    // words written after the relock are released before it reaches the
    // cut, and it passes the cut with words in its read queue. Two turns
    // of the FIFO follow, in which no slot may be cut.
    stall = 1'b1;
    repeat (4) void'(new_slot(14, 200, 300));
    loss_time = $realtime;
    while ((u_sender.sent - u_sender.consumed) < 24'(WINDOW) && $realtime - loss_time < 200_000_000.0)
      @(posedge clk);
    if ((u_sender.sent - u_sender.consumed) < 24'(WINDOW)) fail("window never used up");
    repeat (200) @(posedge clk);
    loss_time = $realtime;
    u_sender.clock_enable = 1'b0;
    check_loss(loss_time, "loss with the window used up");
    repeat (100) @(posedge clk);
    u_sender.clock_enable = 1'b1;
    ready_percent = 5;
    stall         = 1'b0;
    check_relock(loss_time, "loss with the window used up");
    loss_times.push_back(loss_time);
    repeat (4) void'(new_slot(14, 200, 300));
    while (u_dut.u_bridge.loss_pending && $realtime - loss_time < 2_000_000_000.0) @(posedge clk);
    ready_percent = 80;
    if (!cut_passed_queued) fail("read side never passed the cut with words queued");
    repeat (40) void'(new_slot(14, 200, 300));
    drain();
    if (u_dut.u_bridge.loss_pending) fail("loss still pending two FIFO turns after the cut");

    // Credits must all come back once the bridge is empty
    repeat (2000) @(posedge clk);
    if (u_sender.sent != u_sender.consumed)
      fail($sformatf("credit leak: sent %0d consumed %0d", u_sender.sent, u_sender.consumed));
    if (losses != 5) fail($sformatf("RX_LOSSES %0d, expected 5", losses));

    // Core reset in the middle of a slot: everything in flight is flushed
    // without records, the port refuses while in reset and is empty in the
    // first cycle after it, and the link retrains.
    victim = new_slot(14, 400, 500);
    repeat (200) @(posedge clk);
    loss_time  = $realtime;
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk);
    if (in_valid || in_abort) fail("LLR input active during core reset");
    rst_core_n = 1'b1;
    @(posedge clk);
    if (in_valid || in_abort) fail("LLR input active in the first cycle after core reset");
    foreach (slots[i]) if (slots[i].started) slots[i].flushed = 1'b1;
    check_relock(loss_time, "core reset");
    repeat (3) void'(new_slot($urandom_range(14, 4), 10, 200));
    drain();

    // Every slot away from a loss is exact and whole
    foreach (slots[i]) begin
      bit at_risk;
      at_risk = slots[i].dropped;
      foreach (loss_times[j])
        if (slots[i].started && slots[i].last_time > loss_times[j] - 4_000_000.0 &&
            slots[i].first_time < loss_times[j] + 1_000_000.0)
          at_risk = 1'b1;
      if (!slots[i].completed && !slots[i].dropped) at_risk = 1'b1;
      if (slots[i].flushed && !slots[i].delivered) continue;
      if (!at_risk && (!slots[i].delivered || slots[i].aborted))
        fail($sformatf("slot %0d not delivered whole", slots[i].number));
      if (at_risk && !slots[i].delivered && !slots[i].aborted && i != slots.size() - 1)
        fail($sformatf("slot %0d neither delivered nor flagged", slots[i].number));
      if (slots[i].tail_corrupted && slots[i].delivered)
        fail($sformatf("slot %0d with a corrupted tail delivered whole", slots[i].number));
    end

    begin
      int aborted_count, flagged_count;
      aborted_count = 0;
      flagged_count = 0;
      foreach (slots[i]) begin
        if (slots[i].aborted) aborted_count++;
        if (slots[i].flagged) flagged_count++;
      end
      $display("slots %0d (aborted %0d, of which flagged without data %0d), losses %0d, framing errors %0d, payload beats %0d",
               slots.size(), aborted_count, flagged_count, losses, frame_errors,
               u_sender.payload_beats);
    end
    if (errors == 0) $display("PASS tb_link_ingress");
    else             $display("FAIL tb_link_ingress: %0d errors", errors);
    $finish;
  end

  initial begin
    #5_000_000_000;
    $display("FAIL tb_link_ingress: time-out");
    $finish;
  end

endmodule
