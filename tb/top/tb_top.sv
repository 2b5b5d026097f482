// ============================================================================
// tb_top.sv : self-checking bench of canoas_top at its pins
// ============================================================================

module tb_top #(
  parameter int RING_WORDS = 1 << 24
);

  timeunit 1ps;
  timeprecision 1ps;

  import tb_top_pkg::*;

  localparam int  INGRESS_WINDOW = 1636;
  localparam int  EGRESS_WINDOW  = 1636;
  localparam real OSC_PPM        = 30.0;

  // Limits, which the self-test lowers to see each check fail
  real latency_limit = 6000.0;     // core cycles
  real relock_limit  = 100.0e6;    // ps
  int  expect_id     = 32'h5543_0100;

  // --------------------------------------------------------------------------
  // Oscillator and reset
  // --------------------------------------------------------------------------
  logic CLK25 = 1'b0;
  logic RESET_N = 1'b0;

  always #(20000.0 * (1.0 + OSC_PPM * 1.0e-6)) CLK25 = ~CLK25;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  wire         STATUS;
  wire         RX_CLK;
  wire  [9:0]  RX_D;
  wire         RX_CRD;
  wire         TX_CLK;
  wire  [10:0] TX_D;
  wire         TX_CRD;
  wire  [31:0] USB_DQ;
  wire         USB_PCLK;
  wire         USB_SLWR_N;
  wire         USB_SLRD_N;
  wire         USB_SLOE_N;
  wire         USB_PKTEND_N;
  wire         USB_A0;
  wire         USB_FLAGA;
  wire         USB_FLAGB;
  wire  [31:0] SDRAM_DQ;
  wire  [12:0] SDRAM_A;
  wire  [1:0]  SDRAM_BA;
  wire         SDRAM_CLK;
  wire         SDRAM_CKE;
  wire         SDRAM_CS_N;
  wire         SDRAM_RAS_N;
  wire         SDRAM_CAS_N;
  wire         SDRAM_WE_N;

  canoas_top #(.RING_WORDS(RING_WORDS)) dut (
    .CLK25        (CLK25),
    .RESET_N      (RESET_N),
    .STATUS       (STATUS),
    .RX_CLK       (RX_CLK),
    .RX_D         (RX_D),
    .RX_CRD       (RX_CRD),
    .TX_CLK       (TX_CLK),
    .TX_D         (TX_D),
    .TX_CRD       (TX_CRD),
    .USB_DQ       (USB_DQ),
    .USB_PCLK     (USB_PCLK),
    .USB_SLWR_N   (USB_SLWR_N),
    .USB_SLRD_N   (USB_SLRD_N),
    .USB_SLOE_N   (USB_SLOE_N),
    .USB_PKTEND_N (USB_PKTEND_N),
    .USB_A0       (USB_A0),
    .USB_FLAGA    (USB_FLAGA),
    .USB_FLAGB    (USB_FLAGB),
    .SDRAM_DQ     (SDRAM_DQ),
    .SDRAM_A      (SDRAM_A),
    .SDRAM_BA     (SDRAM_BA),
    .SDRAM_CLK    (SDRAM_CLK),
    .SDRAM_CKE    (SDRAM_CKE),
    .SDRAM_CS_N   (SDRAM_CS_N),
    .SDRAM_RAS_N  (SDRAM_RAS_N),
    .SDRAM_CAS_N  (SDRAM_CAS_N),
    .SDRAM_WE_N   (SDRAM_WE_N)
  );

  // --------------------------------------------------------------------------
  // Boards
  // --------------------------------------------------------------------------
  demapper_board #(.WINDOW(INGRESS_WINDOW)) u_demapper (
    .credit_line (RX_CRD),
    .rx_data     (RX_D),
    .rx_clock    (RX_CLK)
  );

  decoder_board #(.WINDOW(EGRESS_WINDOW)) u_decoder (
    .tx_clock    (TX_CLK),
    .tx_data     (TX_D),
    .credit_line (TX_CRD)
  );

  // Assumed part of the Specification, section 6.6, with its own timing
  // checks. The clock-to-pad, flight and input register figures of the
  // read budget, fast end, are added to its output timing, because the
  // capture edge only fits the data window with them.
  sdram_model #(
    .ACCESS_NS (5.4 + 4.0 + 1.0),
    .HOLD_NS   (2.5 + 4.0 + 1.0 - 1.5)
  ) u_sdram (
    .clk   (SDRAM_CLK),
    .cke   (SDRAM_CKE),
    .cs_n  (SDRAM_CS_N),
    .ras_n (SDRAM_RAS_N),
    .cas_n (SDRAM_CAS_N),
    .we_n  (SDRAM_WE_N),
    .ba    (SDRAM_BA),
    .a     (SDRAM_A),
    .dq    (SDRAM_DQ)
  );

  usb_host u_host (
    .usb_dq       (USB_DQ),
    .usb_pclk     (USB_PCLK),
    .usb_slwr_n   (USB_SLWR_N),
    .usb_slrd_n   (USB_SLRD_N),
    .usb_sloe_n   (USB_SLOE_N),
    .usb_pktend_n (USB_PKTEND_N),
    .usb_a0       (USB_A0),
    .usb_flaga    (USB_FLAGA),
    .usb_flagb    (USB_FLAGB)
  );

  // --------------------------------------------------------------------------
  // Probe of the subsystem input, used only to confirm that a directed
  // case reached its starting condition
  // --------------------------------------------------------------------------
  bit slot_started [SLOTS];
  int slot_symbols_read [SLOTS];
  int input_slot = 0;

  always @(posedge dut.clk_core) begin
    if (dut.in_valid && dut.in_ready) begin
      int slot;
      slot = dut.in_sos ? int'(dut.in_slot) : input_slot;
      if (dut.in_sos) begin
        slot_started[slot] <= 1'b1;
        input_slot         <= slot;
      end
      if (dut.in_eosym) slot_symbols_read[slot] <= slot_symbols_read[slot] + 1;
    end
  end

  // Symbols of a slot number in the case, 0 when absent
  function automatic int case_symbols(input int slot);
    for (int i = 0; i < u_demapper.slot_number.size(); i++)
      if (u_demapper.slot_number[i] == slot) return u_demapper.slot_symbols[i];
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Pin activity, printed with +debug
  // --------------------------------------------------------------------------
  int tx_clock_edges = 0;

  always @(TX_CLK) tx_clock_edges++;

  // Receiver events behind an ingress loss, printed with +debug
  always @(posedge dut.u_link_rx.rx_overflow or posedge dut.u_link_rx.frame_error_rx
           or posedge dut.u_link_rx.deskew_overflow) begin
    if ($test$plusargs("debug"))
      note($sformatf("debug: ingress overflow %b, frame error %b, deskew overflow %b",
                     dut.u_link_rx.rx_overflow, dut.u_link_rx.frame_error_rx,
                     dut.u_link_rx.deskew_overflow));
  end

  initial begin
    if ($test$plusargs("debug"))
      forever begin
        #(10.0e6);
        note($sformatf("debug: TX_CLK edges %0d, TX_D %b, decoder bits %0d, aligned %0d",
                       tx_clock_edges, TX_D, u_decoder.lane_size(0), u_decoder.aligned));
      end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  string case_path;
  string scenario;
  real   reset_release;
  int    marked;

`ifndef NETLIST
  `include "reset_scenarios.svh"
  `include "link_scenarios.svh"
`else
  // The reset and link scenarios probe nets inside the design that the
  // netlist does not keep, so the netlist bench has none.
  bit slot_flushed [SLOTS];

  task automatic setup_reset();
    fail("the reset scenarios run on the RTL only");
  endtask

  task automatic reset_finish();
  endtask

  task automatic setup_relock_full();
    fail("the link scenarios run on the RTL only");
  endtask

  task automatic setup_retrain_window();
    fail("the link scenarios run on the RTL only");
  endtask

  task automatic link_finish();
  endtask
`endif

  function automatic int marked_index();
    for (int i = 0; i < u_demapper.slot_number.size(); i++)
      if (u_demapper.slot_marked[i] != 0) return i;
    return -1;
  endfunction

  function automatic bit slot_complete(input int slot);
    if (slot_aborted[slot] || slot_flushed[slot]) return 1'b1;
    return slot_header[slot] && slot_uci_seen[slot] >= slot_fields[slot]
           && slot_data_seen[slot] >= slot_data_length[slot];
  endfunction

  // Every slot the board started has all its records, or has ended with ABORT
  function automatic bit all_complete();
    for (int i = 0; i < u_demapper.slot_number.size(); i++) begin
      int slot;
      slot = u_demapper.slot_number[i];
      if (i >= u_demapper.next_slot && !stimulus_run) return 1'b0;
      if (!slot_complete(slot)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------
  // link_loss: the forwarded clock stops inside the marked slot while the
  // slot before it still has UCI to send. frame_error flips one framing bit
  // there instead.
  task automatic setup_link_loss();
    int previous;
    marked = marked_index();
    if (marked < 1) begin
      fail("link_loss: the case needs a marked slot after another slot");
      return;
    end
    u_demapper.disrupt_mode    = (scenario == "frame_error") ? 4 : 1;
    u_demapper.hold_after_mark = 1'b1;
    if (!$value$plusargs("stop_beat=%d", u_demapper.stop_beat)) u_demapper.stop_beat = 150;
    previous = u_demapper.slot_number[marked - 1];
    fork
      begin
        wait (u_demapper.disruptions != 0);
        if (slot_header[previous] && slot_uci_seen[previous] >= slot_fields[previous])
          fail($sformatf("link_loss: slot %02x had sent all its UCI before the disruption",
                         previous));
        else
          note($sformatf("link_loss: slot %02x has %0d UCI records out at the disruption",
                         previous, slot_uci_seen[previous]));
      end
    join_none
  endtask

  // late_slip: one lane slips 600 LLRs before the end of the marked slot
  task automatic setup_late_slip();
    marked = marked_index();
    if (marked < 0) begin
      fail("late_slip: the case needs a marked slot");
      return;
    end
    u_demapper.disrupt_mode    = 2;
    u_demapper.hold_after_mark = 1'b1;
  endtask

  // retrain_nonempty: the decoder board withholds credits until a complete
  // slot, not yet read in full, waits in the speed bridge behind the head of
  // the marked slot. The forwarded clock then stops long enough to reset the
  // rx domain.
  task automatic setup_retrain_nonempty();
    int waiting;
    marked = marked_index();
    if (marked < 1) begin
      fail("retrain_nonempty: the case needs a marked slot after another slot");
      return;
    end
    u_demapper.disrupt_mode    = 3;
    u_demapper.hold_after_mark = 1'b1;
    u_decoder.hold_credits     = 1'b1;
    u_decoder.full_at_up       = 1'b1;
    waiting = u_demapper.slot_number[marked - 1];
    fork
      begin
        real start;
        start = $realtime;
        while (!(u_demapper.current >= 0
                 && (u_demapper.sent - u_demapper.consumed) >= 24'(INGRESS_WINDOW))
               && $realtime - start < 1.0e9)
          #(100000);
        #(2.0e6);
        note($sformatf("retrain_nonempty: window used up in slot %02x, slot %02x has %0d of %0d symbols read",
                       u_demapper.slot_number[u_demapper.current], waiting,
                       slot_symbols_read[waiting], case_symbols(waiting)));
        if (u_demapper.current != marked || slot_symbols_read[waiting] >= case_symbols(waiting)) begin
          fail($sformatf("retrain_nonempty: slot %02x is not waiting whole in the speed bridge",
                         waiting));
        end else begin
          note($sformatf("retrain_nonempty: slot %02x waits whole, slot %02x is at beat %0d",
                         waiting, u_demapper.slot_number[marked], u_demapper.slot_beat));
        end
        u_demapper.stop_clock();
        while (u_demapper.link_ups < 2 && $realtime - start < 2.0e9) #(100000);
        #(5.0e6);
        u_decoder.hold_credits = 1'b0;
      end
    join_none
  endtask

  real egress_reset_time;

  // retrain_egress: the decoder board withholds credits while the first two
  // slots arrive, then resets its receiver with those beats still held. The
  // rest of the case must fit the credit that its first UP announces.
  task automatic setup_retrain_egress();
    if (u_demapper.slot_number.size() < 3) begin
      fail("retrain_egress: the case needs three slots");
      return;
    end
    u_demapper.slot_limit = 2;
    fork
      begin
        int first;
        int second;
        real start;
        first  = u_demapper.slot_number[0];
        second = u_demapper.slot_number[1];
        wait (u_decoder.link_ups >= 1);
        u_decoder.hold_credits = 1'b1;
        start = $realtime;
        while (!(slot_complete(first) && slot_complete(second)) && $realtime - start < 1.0e9)
          #(100000);
        #(3.0e6);
        if (u_decoder.in_record || u_decoder.fifo_beats == 0)
          fail($sformatf("retrain_egress: %0d beats held, record open %b at the reset",
                         u_decoder.fifo_beats, u_decoder.in_record));
        egress_reset_time = $realtime;
        u_decoder.receiver_reset();
        while (u_decoder.link_ups < 2 && $realtime - start < 2.0e9) #(100000);
        note($sformatf("retrain_egress: egress UP again %0.2f us after the receiver reset",
                       ($realtime - egress_reset_time) / 1.0e6));
        if ($realtime - egress_reset_time > relock_limit)
          fail("retrain_egress: egress relock above the limit");
        u_demapper.slot_limit = 256;
        #(40.0e6);
        u_decoder.hold_credits = 1'b0;
      end
    join_none
  endtask


  // --------------------------------------------------------------------------
  // Trace smoke test
  // --------------------------------------------------------------------------
  // The trace is enabled before the first slot and read back over the
  // bridge at the end. Every word up to the write pointer must parse as
  // groups of present entries of the case's slots, with zero lanes above the
  // count and filler only where a group of five no longer fits in the page.
  localparam int TRACE_PAGE       = 512;
  localparam int TRACE_READ_LIMIT = 4 * TRACE_PAGE;
  localparam int TRACE_CHUNK      = 1024;

  bit trace_smoke;
  int trace_corrupt = -1;

  // Counters read at the end, for benches that instantiate this one.
  // +trace_no_readback stops after the counters, for runs that check the
  // ring by other means.
  bit          trace_readback;
  bit          trace_counted = 1'b0;
  logic [31:0] trace_pointer;
  logic [31:0] trace_overflow;
  logic [31:0] trace_dropped [8];

  initial trace_readback = !$test$plusargs("trace_no_readback");

  task automatic trace_enable();
    logic [31:0] value;
    logic [31:0] one [$];
    real         start;
    start = $realtime;
    value = 0;
    while (!value[0] && $realtime - start < 400.0e6) begin
      u_host.read_value(16'h0058, value);
      if (!value[0]) #(5.0e6);
    end
    if (!value[0]) begin
      fail("trace: TRACE_STATUS.SDRAM_READY still 0 after 400 us");
      return;
    end
    note($sformatf("trace: SDRAM ready, TRACE_STATUS %08x", value));
    one = {32'd1};
    u_host.write_packet(16'h0054, one);
    u_host.read_compare(16'h0054, 32'd1, 32'hFFFF_FFFF, "TRACE_CTRL after enable");
    u_host.wait_idle(50.0e6, "trace enable");
  endtask

  function automatic bit case_has_slot(input int slot);
    for (int i = 0; i < u_demapper.slot_number.size(); i++)
      if (u_demapper.slot_number[i] == slot) return 1'b1;
    return 1'b0;
  endfunction

  task automatic trace_check();
    logic [31:0] status;
    logic [31:0] pointer;
    logic [31:0] words [$];
    logic [31:0] chunk [$];
    bit          not_ready;
    int          length;
    int          index;
    int          groups;
    int          paired;
    int          filler;
    int          per_stream [8];
    real         start;

    // Idle writer, then the pointer
    start = $realtime;
    status = 0;
    while (!status[2] && $realtime - start < 100.0e6) begin
      u_host.read_value(16'h0058, status);
      if (!status[2]) #(2.0e6);
    end
    if (status[2:0] != 3'b101)
      fail($sformatf("trace: TRACE_STATUS %08x at the end, expected ready, idle and not wrapped",
                     status));
    u_host.read_value(16'h005C, pointer);
    note($sformatf("trace: TRACE_STATUS %08x, TRACE_POINTER %08x", status, pointer));
    u_host.read_value(16'h0064, trace_overflow);
    foreach (trace_dropped[stream])
      u_host.read_value(16'(16'h0080 + 4 * stream), trace_dropped[stream]);
    trace_pointer = pointer;
    trace_counted = 1'b1;
    note($sformatf("trace: TRACE_OVERFLOW %0d, TRACE_DROPPED %0d %0d %0d %0d %0d %0d %0d %0d",
                   trace_overflow, trace_dropped[0], trace_dropped[1], trace_dropped[2],
                   trace_dropped[3], trace_dropped[4], trace_dropped[5], trace_dropped[6],
                   trace_dropped[7]));
    if (!trace_readback) begin
      note("trace: no read-back over the bridge (+trace_no_readback)");
      return;
    end
    if (pointer == 0) begin
      fail("trace: nothing was written");
      return;
    end

    // Memory reads over the bridge
    length = (int'(pointer) < TRACE_READ_LIMIT) ? int'(pointer) : TRACE_READ_LIMIT;
    for (int at = 0; at < length; at += TRACE_CHUNK) begin
      int part;
      part = (length - at < TRACE_CHUNK) ? length - at : TRACE_CHUNK;
      u_host.memory_read(16'd0, 32'(at), part, chunk, not_ready);
      if (not_ready) fail($sformatf("trace: SDRAM read at %0d answered not ready", at));
      foreach (chunk[i]) words.push_back(chunk[i]);
    end
    if (words.size() != length) begin
      fail($sformatf("trace: %0d of %0d words read back", words.size(), length));
      return;
    end
    if (trace_corrupt >= 0 && trace_corrupt < length) begin
      note($sformatf("trace: word %0d corrupted before parsing", trace_corrupt));
      words[trace_corrupt] = words[trace_corrupt] ^ 32'h0000_8000;
    end

    // Groups
    index  = 0;
    groups = 0;
    paired = 0;
    filler = 0;
    foreach (per_stream[s]) per_stream[s] = 0;
    while (index < length) begin
      logic [31:0] header;
      int          offset;
      int          entries;
      offset = index % TRACE_PAGE;
      header = words[index];
      if (header == 0) begin
        if (TRACE_PAGE - offset >= 5)
          fail($sformatf("trace: filler at word %0d, where a group of five still fits", index));
        do begin
          if (words[index] != 0)
            fail($sformatf("trace: word %0d is %08x inside the filler", index, words[index]));
          filler++;
          index++;
        end while (index < length && index % TRACE_PAGE != 0);
        continue;
      end
      if (!header[15] || (header[31:16] != 0 && !header[31])) begin
        fail($sformatf("trace: word %0d header %08x names an absent entry", index, header));
        return;
      end
      entries = header[31] ? 2 : 1;
      if (offset + 1 + 4 * entries > TRACE_PAGE)
        fail($sformatf("trace: group at word %0d crosses the page", index));
      if (index + 1 + 4 * entries > length) begin
        fail($sformatf("trace: group at word %0d runs past the pointer", index));
        return;
      end
      for (int e = 0; e < entries; e++) begin
        logic [15:0]  tag;
        logic [127:0] lanes;
        int           stream;
        int           count;
        tag    = header[16 * e +: 16];
        stream = int'(tag[14:12]);
        count  = int'(tag[11:8]) + 1;
        for (int k = 0; k < 4; k++) lanes[32 * k +: 32] = words[index + 1 + 4 * e + k];
        per_stream[stream]++;
        if (!case_has_slot(int'(tag[7:0])))
          fail($sformatf("trace: word %0d entry of slot %02x, which the case does not have",
                         index, tag[7:0]));
        if ((stream == 0 || stream == 7) && count != 16)
          fail($sformatf("trace: word %0d stream %0d entry with count %0d", index, stream, count));
        if (stream == 0 && lanes[7:0] != tag[7:0])
          fail($sformatf("trace: word %0d position record of slot %02x under tag slot %02x",
                         index, lanes[7:0], tag[7:0]));
        for (int lane = count; lane < 16; lane++)
          if (lanes[8 * lane +: 8] != 0)
            fail($sformatf("trace: word %0d stream %0d lane %0d above count %0d is %02x", index,
                           stream, lane, count, lanes[8 * lane +: 8]));
      end
      groups++;
      if (entries == 2) paired++;
      index += 1 + 4 * entries;
    end

    $display("");
    $display("Trace read back");
    $display("  words read          %8d of %0d written", length, pointer);
    $display("  groups              %8d, %0d with two entries", groups, paired);
    $display("  filler words        %8d", filler);
    $display("  entries by stream   POS %0d, ACK_IN %0d, CSI1_IN %0d, CSI2_IN %0d,",
             per_stream[0], per_stream[1], per_stream[2], per_stream[3]);
    $display("                      ACK_OUT %0d, CSI1_OUT %0d, CSI2_OUT %0d, MARK %0d",
             per_stream[4], per_stream[5], per_stream[6], per_stream[7]);
    if (per_stream[0] == 0) fail("trace: no position record");
    if (per_stream[1] + per_stream[2] + per_stream[3] == 0) fail("trace: no field input entry");
    if (per_stream[4] + per_stream[5] + per_stream[6] == 0) fail("trace: no field output entry");

    // Trigger buffer space and a space that does not exist
    u_host.memory_read(16'd1, 32'd0, 16, chunk, not_ready);
    if (not_ready || chunk.size() != 16)
      fail("trace: trigger buffer read failed");
    else
      for (int i = 0; i < 16; i++)
        if (i % 8 >= 5 && chunk[i] != 0)
          fail($sformatf("trace: trigger buffer word %0d is %08x, expected 0", i, chunk[i]));
    u_host.memory_read(16'd2, 32'd0, 4, chunk, not_ready);
    if (!not_ready) fail("trace: read of space 2 was not answered with opcode 14");
  endtask

  `include "trace_host.svh"
  `include "trigger_host.svh"

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  task automatic report();
    int  latency_slots;
    real worst;
    $display("");
    $display("Link figures");
    $display("  ingress first UP    %8.2f us after reset release", (u_demapper.first_up_time
             - reset_release) / 1.0e6);
    $display("  egress first UP     %8.2f us after reset release", (u_decoder.first_up_time
             - reset_release) / 1.0e6);
    $display("  ingress link-ups    %8d", u_demapper.link_ups);
    $display("  egress link-ups     %8d", u_decoder.link_ups);
    $display("  ingress beats       %8d payload, %0d idle", u_demapper.payload_beats,
             u_demapper.idle_beats);
    $display("  egress beats        %8d payload, peak %0d held", u_decoder.payload_beats,
             u_decoder.fifo_peak);
    $display("  credit messages     %8d taken, %0d bad bytes", u_demapper.messages,
             u_demapper.bad_messages);
    if (u_demapper.disruptions != 0) begin
      real relock;
      relock = u_demapper.last_up_time - u_demapper.disrupt_time;
      $display("  relock              %8.2f us after the disruption", relock / 1.0e6);
      if (u_demapper.link_ups < 2 || u_demapper.last_up_time < u_demapper.disrupt_time)
        fail("ingress did not relock after the disruption");
      else if (relock > relock_limit)
        fail($sformatf("relock took %0.2f us, limit %0.0f us", relock / 1.0e6,
                       relock_limit / 1.0e6));
    end

    $display("");
    $display("Slot  LLRs at pins (us)  last UCI (us)  latency  decoder stall  net cycles");
    latency_slots = 0;
    worst = 0.0;
    for (int i = 0; i < u_demapper.slot_number.size(); i++) begin
      int  slot;
      real raw;
      real stall;
      real net;
      slot = u_demapper.slot_number[i];
      if (!slot_sent[slot]) begin
        $display("  %02x  not sent", slot);
        continue;
      end
      if (slot_aborted[slot] || !slot_header[slot] || slot_fields[slot] == 0
          || slot_uci_seen[slot] < slot_fields[slot]) begin
        $display("  %02x  %17.3f  %s", slot, slot_last_llr[slot] / 1.0e6,
                 slot_aborted[slot] ? "aborted" : (slot_fields[slot] == 0 && slot_header[slot])
                 ? "no UCI" : "UCI incomplete");
        continue;
      end
      raw   = (slot_last_uci[slot] - slot_last_llr[slot]) / CORE_PS;
      stall = stalled_within(slot_last_llr[slot], slot_last_uci[slot]) / CORE_PS;
      net   = raw - stall;
      $display("  %02x  %17.3f  %13.3f  %7.0f  %13.0f  %10.0f", slot,
               slot_last_llr[slot] / 1.0e6, slot_last_uci[slot] / 1.0e6, raw, stall, net);
      latency_slots++;
      if (net > worst) worst = net;
      if (net > latency_limit)
        fail($sformatf("slot %02x: last UCI LLR %0.0f core cycles after its last LLR", slot,
                       net));
    end
    $display("  worst net latency %0.0f core cycles over %0d slots (limit %0.0f)", worst,
             latency_slots, latency_limit);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    string out_path;
    int    seed;
    real   timeout_ps;
    real   timeout_us;
    real   done_time;

    if (!$value$plusargs("case=%s", case_path)) case_path = "";
    if (!$value$plusargs("out=%s", out_path)) out_path = "records_out.hex";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "normal";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall_rx=%d", u_demapper.stall_permille)) u_demapper.stall_permille = 0;
    if (!$value$plusargs("stall_tx=%d", u_decoder.stall_permille)) u_decoder.stall_permille = 0;
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 1000.0;
    if ($value$plusargs("latency_limit=%f", latency_limit))
      note($sformatf("latency limit set to %0.0f core cycles", latency_limit));
    if ($value$plusargs("relock_limit_us=%f", relock_limit)) begin
      note($sformatf("relock limit set to %0.0f us", relock_limit));
      relock_limit = relock_limit * 1.0e6;
    end
    if ($value$plusargs("expect_id=%h", expect_id))
      note($sformatf("ID expected as %08x", expect_id));
    if ($value$plusargs("corrupt_record=%d", u_decoder.corrupt_record))
      note($sformatf("record %0d is corrupted as it is written", u_decoder.corrupt_record));
    trace_smoke = $test$plusargs("trace_smoke");
    if ($value$plusargs("trace_corrupt=%d", trace_corrupt))
      note($sformatf("trace word %0d is corrupted before parsing", trace_corrupt));
    timeout_ps = timeout_us * 1.0e6;
    void'($urandom(seed));
    u_decoder.out_path = out_path;
    u_decoder.debug    = $test$plusargs("debug");
    marked = -1;
    $display("tb_top: case %s, scenario %s, seed %0d, stalls %0d and %0d per mille", case_path,
             scenario, seed, u_demapper.stall_permille, u_decoder.stall_permille);
    if (case_path.len() == 0) fail("no +case given");

    u_demapper.load_case({case_path, "/llr_in.hex"});
    case (scenario)
      "normal":           if (marked_index() >= 0) fail("normal run with a marked slot");
      "link_loss":        setup_link_loss();
      "frame_error":      setup_link_loss();
      "late_slip":        setup_late_slip();
      "retrain_nonempty": setup_retrain_nonempty();
      "retrain_egress":   setup_retrain_egress();
      "relock_full":      setup_relock_full();
      "retrain_window":   setup_retrain_window();
      "reset_rx", "reset_tx", "reset_core", "reset_div", "reset_sdram", "reset_bridge":
                          setup_reset();
      default:            fail($sformatf("unknown scenario %s", scenario));
    endcase

    // Reset, then tables and descriptors through the host bridge
    #(1.0e6);
    RESET_N       = 1'b1;
    reset_release = $realtime;
    #(3.0e6);
    u_host.apply_apb_file({case_path, "/apb.hex"});
    u_host.read_compare(16'h0000, expect_id, 32'hFFFF_FFFF, "ID after the vectors");
    u_host.wait_idle(200.0e6, "register load");
    note("tables and descriptors loaded");
    if (trace_smoke) trace_enable();
    if (trace_dump) trace_wait_ready();
    if (trigger_run) trigger_sequence();
    if (stimulus_run) stimulus_sequence();
    u_demapper.release_slots = 1'b1;

    // Run until every started slot is complete, then a little longer for
    // records that should not be there
    while (!all_complete() && $realtime < timeout_ps) #(1.0e6);
    if (!all_complete()) fail("time-out with slots incomplete");
    reset_finish();
    link_finish();
    done_time = $realtime;
    #(20.0e6);
    if (!STATUS) fail("STATUS is low at the end");

    // Counters through the host bridge
    u_host.read_compare(16'h0044, 32'h0000_001A, 32'h0000_001F, "LINK_STATUS");

    // An overflow of the speed bridge counts as a framing error. Losses and
    // framing errors are expected only where the case makes them.
    if (scenario == "normal" || scenario == "retrain_egress" || scenario == "retrain_window") begin
      u_host.read_compare(16'h0048, 32'h0000_0000, 32'hFFFF_FFFF, "RX_LOSSES");
      u_host.read_compare(16'h004C, 32'h0000_0000, 32'hFFFF_FFFF, "RX_FRAME_ERR");
    end else if (scenario == "retrain_nonempty" || scenario == "link_loss"
                 || scenario == "relock_full") begin
      u_host.read_compare(16'h004C, 32'h0000_0000, 32'hFFFF_FFFF, "RX_FRAME_ERR");
    end
    u_host.wait_idle(50.0e6, "final reads");
    if (trace_smoke) trace_check();
    if (trace_dump && trace_readback) trace_read_ring();
    u_sdram.print_summary();
    if (u_sdram.error_count != 0)
      fail($sformatf("SDRAM model reported %0d errors", u_sdram.error_count));

    report();
    foreach (slot_flushed[slot]) u_decoder.order_exempt[slot] = slot_flushed[slot];
    u_decoder.order_report();
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_cut[slot] && !slot_aborted[slot] && !slot_flushed[slot])
        fail($sformatf("slot %02x was cut at the board but has no ABORT record", slot));
    if (u_decoder.overflows != 0) fail("decoder board FIFO overflowed");
    $display("");
    $display("%0d records received, run ended at %0.2f us", records_received, $realtime / 1.0e6);
    if (errors == 0) $display("PASS tb_top %s", scenario);
    else             $display("FAIL tb_top %s: %0d errors", scenario, errors);
    $finish;
  end

endmodule
