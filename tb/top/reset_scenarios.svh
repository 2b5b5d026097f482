// ============================================================================
// reset_scenarios.svh : one domain reset in mid-traffic, then its port
// ============================================================================
// Included inside tb_top. The image has no reset pin or register per domain,
// so the bench forces the asynchronous input of the domain's two-flop
// synchronizer low. The reset then asserts at once and is released by the
// synchronizer on the domain's own clock, as a PLL lock loss would do it.

  localparam int DOMAIN_RX     = 0;
  localparam int DOMAIN_TX     = 1;
  localparam int DOMAIN_CORE   = 2;
  localparam int DOMAIN_DIV    = 3;
  localparam int DOMAIN_SDRAM  = 4;
  localparam int DOMAIN_BRIDGE = 5;

  localparam real RESET_PS = 1.0e6;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  int    reset_domain = -1;
  bit    reset_armed;          // waiting for the release edge
  bit    reset_first_seen;
  bit    reset_thread_done;
  bit    reset_plant_pready;
  bit    reset_access_late;    // self-test: the access comes 1 us late
  real   reset_assert_time;
  string reset_rule [SLOTS];   // empty for an exact slot
  bit    slot_flushed [SLOTS];
  int    reset_ups_rx;         // link-ups before the reset
  int    reset_ups_tx;

  // Cut egress record, from the decoder board
  int    cut_type = -1;
  int    cut_slot = -1;

  function automatic string domain_name(input int domain);
    case (domain)
      DOMAIN_RX:     return "rx";
      DOMAIN_TX:     return "tx";
      DOMAIN_CORE:   return "core";
      DOMAIN_DIV:    return "divided";
      DOMAIN_SDRAM:  return "sdram";
      DOMAIN_BRIDGE: return "bridge";
      default:       return "none";
    endcase
  endfunction

  function automatic int domain_of(input string name);
    case (name)
      "reset_rx":     return DOMAIN_RX;
      "reset_tx":     return DOMAIN_TX;
      "reset_core":   return DOMAIN_CORE;
      "reset_div":    return DOMAIN_DIV;
      "reset_sdram":  return DOMAIN_SDRAM;
      "reset_bridge": return DOMAIN_BRIDGE;
      default:        return -1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Reset drive
  // --------------------------------------------------------------------------
  task automatic hold_reset(input int domain);
    case (domain)
      DOMAIN_RX:     force dut.u_clock_reset.u_sync_rx.arst_n     = 1'b0;
      DOMAIN_TX:     force dut.u_clock_reset.u_sync_tx.arst_n     = 1'b0;
      DOMAIN_CORE:   force dut.u_clock_reset.u_sync_core.arst_n   = 1'b0;
      DOMAIN_DIV:    force dut.u_clock_reset.u_sync_div.arst_n    = 1'b0;
      DOMAIN_SDRAM:  force dut.u_clock_reset.u_sync_sdram.arst_n  = 1'b0;
      DOMAIN_BRIDGE: force dut.u_clock_reset.u_sync_bridge.arst_n = 1'b0;
      default: ;
    endcase
    reset_assert_time = $realtime;
    note($sformatf("reset: %s reset asserted", domain_name(domain)));
  endtask

  task automatic free_reset(input int domain);
    reset_armed = 1'b1;
    case (domain)
      DOMAIN_RX:     release dut.u_clock_reset.u_sync_rx.arst_n;
      DOMAIN_TX:     release dut.u_clock_reset.u_sync_tx.arst_n;
      DOMAIN_CORE:   release dut.u_clock_reset.u_sync_core.arst_n;
      DOMAIN_DIV:    release dut.u_clock_reset.u_sync_div.arst_n;
      DOMAIN_SDRAM:  release dut.u_clock_reset.u_sync_sdram.arst_n;
      DOMAIN_BRIDGE: release dut.u_clock_reset.u_sync_bridge.arst_n;
      default: ;
    endcase
  endtask

  // Planted fault of the self-test: the register block answers during the
  // divided reset
  always @(dut.rst_div_n) begin
    if (reset_plant_pready && !dut.rst_div_n) force dut.apb_pready = 1'b1;
    if (reset_plant_pready && dut.rst_div_n)  release dut.apb_pready;
  end

  // --------------------------------------------------------------------------
  // First cycle after the release
  // --------------------------------------------------------------------------
  // What waits at the domain's port in the first cycle of its own clock in
  // which its reset is high again.
  function automatic void first_cycle(input int domain);
    bit    waiting;
    string what;
    case (domain)
      DOMAIN_RX: begin
        waiting = u_demapper.up && u_demapper.current >= 0;
        what    = "payload beats of a slot on the ingress pins";
      end
      DOMAIN_TX: begin
        waiting = dut.u_link_tx.length_write_tx != dut.u_link_tx.length_read;
        what    = "a complete record in the egress FIFO";
      end
      DOMAIN_CORE: begin
        waiting = u_host.to_device.size() != 0;
        what    = "a register read packet at the USB chip";
      end
      DOMAIN_DIV: begin
        waiting = dut.apb_psel && dut.apb_penable;
        what    = "an APB read";
      end
      DOMAIN_SDRAM: begin
        waiting = $realtime - last_tap_time < 4.0 * CORE_PS;
        what    = "trace data from the tap";
      end
      default: begin
        waiting = u_host.to_device.size() != 0;
        what    = "a read packet at the USB chip";
      end
    endcase
    if (waiting)
      note($sformatf("reset: %s reset released after %0.2f us, %s in its first cycle",
                     domain_name(domain), ($realtime - reset_assert_time) / 1.0e6, what));
    else
      fail($sformatf("reset: %s missing in the first cycle after the %s reset", what,
                     domain_name(domain)));
  endfunction

  real last_tap_time = -1.0e30;

  always @(posedge dut.clk_core)
    if (dut.trace_in_count != 0 || dut.trace_pos_valid) last_tap_time = $realtime;

  logic [5:0] reset_level_last = '1;

  function automatic void watch_release(input int domain, input logic level);
    if (reset_armed && domain == reset_domain && level && !reset_level_last[domain]) begin
      reset_armed      = 1'b0;
      reset_first_seen = 1'b1;
      first_cycle(domain);
    end
    reset_level_last[domain] = level;
  endfunction

  always @(posedge dut.rx_sclk)    watch_release(DOMAIN_RX, dut.rst_rx_n);
  always @(posedge dut.tx_sclk)    watch_release(DOMAIN_TX, dut.rst_tx_n);
  always @(posedge dut.clk_core)   watch_release(DOMAIN_CORE, dut.rst_core_n);
  always @(posedge dut.clk_core)   watch_release(DOMAIN_DIV, dut.rst_div_n);
  always @(posedge dut.clk_sdram)  watch_release(DOMAIN_SDRAM, dut.rst_sdram_n);
  always @(posedge dut.clk_bridge) watch_release(DOMAIN_BRIDGE, dut.rst_bridge_n);

  // --------------------------------------------------------------------------
  // Cut egress record
  // --------------------------------------------------------------------------
  // A cut record never reaches the record file. It is booked as received,
  // so the run can end, and the checker allows exactly that record to miss.
  always @(u_decoder.records_cut) begin
    if (reset_domain >= 0 && u_decoder.records_cut != 0) begin
      cut_type = u_decoder.record_type;
      cut_slot = u_decoder.record_slot;
      note($sformatf("reset: egress record of type %0d, slot %02x, %0d LLRs cut", cut_type,
                     cut_slot, u_decoder.record_length));
      if (cut_type == REC_DATA) slot_data_seen[cut_slot] += u_decoder.record_length;
      else if (cut_type >= REC_ACK && cut_type <= REC_CSI2) slot_uci_seen[cut_slot]++;
      if (reset_domain == DOMAIN_TX) begin
        if (cut_type == REC_HEADER || cut_type == REC_ABORT)
          fail("reset: the cut record is a HEADER or ABORT, which the case cannot book");
        else
          reset_rule[cut_slot] = $sformatf("cut %02x %0d", cut_slot, cut_type);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // Waits until the demapper is sending the slot of the given index
  task automatic wait_sending(input int index, input int beat);
    real start;
    start = $realtime;
    while (!(u_demapper.current == index && u_demapper.slot_beat >= beat)
           && $realtime - start < 800.0e6)
      @(posedge dut.clk_core);
    if (u_demapper.current != index)
      fail($sformatf("reset: slot index %0d was never sent", index));
  endtask

  // Waits until the slot of the given index is open at the subsystem input
  task automatic wait_open(input int index);
    int  slot;
    real start;
    slot  = u_demapper.slot_number[index];
    start = $realtime;
    while (!(slot_started[slot] && slot_symbols_read[slot] >= 1
             && slot_symbols_read[slot] < case_symbols(slot)) && $realtime - start < 800.0e6)
      @(posedge dut.clk_core);
    if (!slot_started[slot] || slot_symbols_read[slot] >= case_symbols(slot))
      fail($sformatf("reset: slot %02x was never open at the subsystem input", slot));
    else
      note($sformatf("reset: slot %02x open at the subsystem input, %0d of %0d symbols read",
                     slot, slot_symbols_read[slot], case_symbols(slot)));
  endtask

  // Slots that started at the pins and are not complete at the decoder
  function automatic void mark_in_flight(input string rule, input string cause);
    for (int i = 0; i < u_demapper.slot_number.size(); i++) begin
      int slot;
      slot = u_demapper.slot_number[i];
      if (slot_sent[slot] && !slot_complete(slot) && reset_rule[slot].len() == 0)
        reset_rule[slot] = $sformatf("%s %02x%s", rule, slot, cause);
    end
  endfunction

  task automatic write_packet_of(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data [$];
    data = {value};
    u_host.write_packet(address, data);
  endtask

  // The case's register file with every CTRL write moved to its end, so
  // that no slot starts before its descriptor is valid again
  task automatic reload_tables();
    string path;
    string line;
    string held [$];
    int    source;
    int    target;
    if (!$value$plusargs("out=%s", path)) path = "records_out.hex";
    path   = {path, ".reload.hex"};
    source = $fopen({case_path, "/apb.hex"}, "r");
    target = $fopen(path, "w");
    if (source == 0 || target == 0) begin
      fail($sformatf("reset: cannot write %s from the case's apb.hex", path));
      return;
    end
    while ($fgets(line, source) != 0) begin
      line = strip_newline(line);
      if (line.len() >= 6 && line.substr(0, 5) == "W 0004") held.push_back(line);
      else $fdisplay(target, "%s", line);
    end
    foreach (held[i]) $fdisplay(target, "%s", held[i]);
    $fclose(source);
    $fclose(target);
    u_host.apply_apb_file(path);
    u_host.wait_idle(200.0e6, "register reload");
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------
  // rx: the reset falls 8 beats into the third slot, while the end of the
  // second still waits out the release hold of the speed bridge.
  task automatic reset_rx();
    int index;
    int slot;
    int previous;
    int next_at_down;
    index    = 2;
    slot     = u_demapper.slot_number[index];
    previous = u_demapper.slot_number[index - 1];
    wait_sending(index, 8);
    if (slot_symbols_read[previous] >= case_symbols(previous))
      fail($sformatf("reset: slot %02x is no longer in the speed bridge", previous));
    else
      note($sformatf("reset: slot %02x complete in the speed bridge, %0d of %0d symbols read",
                     previous, slot_symbols_read[previous], case_symbols(previous)));
    u_demapper.slot_limit   = index + 2;
    u_demapper.disruptions++;
    u_demapper.disrupt_time = $realtime;
    hold_reset(DOMAIN_RX);
    #(RESET_PS);
    free_reset(DOMAIN_RX);

    // Every slot sent into the dead link ends with ABORT (LINK)
    wait (!u_demapper.up);
    next_at_down = u_demapper.next_slot;
    for (int i = index; i < next_at_down; i++)
      reset_rule[u_demapper.slot_number[i]] = $sformatf("abort %02x 1", u_demapper.slot_number[i]);
    wait (u_demapper.link_ups > reset_ups_rx);
    u_demapper.slot_limit = 256;
  endtask

  // tx: the reset falls inside a record on the egress while another
  // complete record waits behind it.
  task automatic reset_tx();
    real start;
    start = $realtime;
    while (!(u_decoder.in_record && u_decoder.record_type != REC_HEADER
             && u_decoder.record_type != REC_ABORT && dut.u_link_tx.mid_record
             && dut.u_link_tx.length_write_tx != dut.u_link_tx.length_read)
           && $realtime - start < 800.0e6)
      @(posedge dut.tx_sclk);
    if (!u_decoder.in_record) begin
      fail("reset: no record on the egress with another waiting behind it");
      return;
    end
    note($sformatf("reset: record of type %0d, slot %02x on the egress, %0d records queued",
                   u_decoder.record_type, u_decoder.record_slot,
                   5'(dut.u_link_tx.length_write_tx - dut.u_link_tx.length_read)));
    hold_reset(DOMAIN_TX);
    #(RESET_PS);
    free_reset(DOMAIN_TX);
    wait (u_decoder.link_ups > reset_ups_tx);
  endtask

  // core: the reset falls while the third slot is open at the subsystem
  // input. Register reads wait at the USB chip through the reset. The
  // demapper starts no new slot until the ingress is up again, because a
  // slot lost on the link before the first slot after a core reset is not
  // aborted.
  task automatic reset_core();
    int          index;
    logic [31:0] value;
    index = 2;
    write_packet_of(16'h006C, 32'h0000_0155);
    u_host.read_compare(16'h006C, 32'h0000_0155, 32'hFFFF_FFFF, "TRIG_PRE before the core reset");
    u_host.wait_idle(50.0e6, "TRIG_PRE write");
    wait_open(index);
    u_demapper.slot_limit   = u_demapper.next_slot;
    u_demapper.disruptions++;
    u_demapper.disrupt_time = $realtime;
    mark_in_flight("flushed", "");
    for (int i = 0; i < u_demapper.slot_number.size(); i++)
      if (reset_rule[u_demapper.slot_number[i]].len() != 0)
        slot_flushed[u_demapper.slot_number[i]] = 1'b1;
    hold_reset(DOMAIN_CORE);
    #(RESET_PS / 2);
    u_host.read_compare(16'h006C, 32'h0000_0000, 32'hFFFF_FFFF, "TRIG_PRE after the core reset");
    u_host.read_compare(16'h0048, 32'h0000_0000, 32'hFFFF_FFFF, "RX_LOSSES after the core reset");
    u_host.read_compare(16'h0050, 32'h0000_0000, 32'hFFFF_FFFF, "TX_RETRAINS after the core reset");
    u_host.read_compare(16'h0004, 32'h0000_0003, 32'hFFFF_FFFF, "CTRL after the core reset");
    u_host.read_compare(16'h0008, 32'h0000_0002, 32'h0000_0007, "STATUS after the core reset");
    u_host.read_compare(16'h0000, expect_id, 32'hFFFF_FFFF, "ID after the core reset");
    #(RESET_PS / 2);
    free_reset(DOMAIN_CORE);
    u_host.wait_idle(50.0e6, "reads after the core reset");
    u_host.read_value(16'h0018, value);
    note($sformatf("reset: DESC_VALID %08x after the core reset", value));

    // Slots cut at the pins by the retrain are flushed as well
    wait (!u_demapper.up);
    mark_in_flight("flushed", "");
    for (int i = 0; i < u_demapper.slot_number.size(); i++)
      if (reset_rule[u_demapper.slot_number[i]].len() != 0)
        slot_flushed[u_demapper.slot_number[i]] = 1'b1;
    wait (u_demapper.link_ups > reset_ups_rx && u_decoder.link_ups > reset_ups_tx);
    u_demapper.slot_limit = 256;
  endtask

  // divided: the reset falls while the third slot is open at the input. An
  // APB read waits on pready through the release. The host then waits for
  // STATUS.BUSY to clear and loads the tables again.
  task automatic reset_div();
    int          index;
    int          slot;
    logic [31:0] status;
    real         start;
    index = 2;
    slot  = u_demapper.slot_number[index];
    wait_open(index);
    mark_in_flight("abort_or_exact", " 5");
    reset_rule[slot] = $sformatf("abort %02x 5", slot);
    hold_reset(DOMAIN_DIV);
    #(RESET_PS / 2);
    u_host.read_compare(16'h0004, 32'h0000_0000, 32'hFFFF_FFFF, "CTRL after the divided reset");
    u_host.read_compare(16'h0018, 32'h0000_0000, 32'hFFFF_FFFF,
                        "DESC_VALID after the divided reset");
    u_host.read_compare(16'h0020, 32'h0000_0000, 32'hFFFF_FFFF,
                        "SLOTS_DONE after the divided reset");
    u_host.read_compare(16'h0000, expect_id, 32'hFFFF_FFFF, "ID after the divided reset");
    while (!(dut.apb_psel && dut.apb_penable) && $realtime - reset_assert_time < 10.0e6)
      @(posedge dut.clk_core);
    #(RESET_PS / 2);
    free_reset(DOMAIN_DIV);
    u_host.wait_idle(50.0e6, "reads after the divided reset");

    // Reload once no slot is in flight
    start  = $realtime;
    status = 32'h1;
    while (status[0] && $realtime - start < 200.0e6) begin
      u_host.read_value(16'h0008, status);
      if (status[0]) #(2.0e6);
    end
    if (status[0]) fail("reset: STATUS.BUSY still set 200 us after the divided reset");
    note($sformatf("reset: STATUS %08x, tables loaded again", status));
    u_host.read_compare(16'h0038, 32'h0000_0500, 32'h0000_FF00, "LAST_ABORT cause");
    reload_tables();
  endtask

  // sdram: the trace is on, and a memory read of the SDRAM is on its way
  // when the reset falls. Slots after the third wait until the SDRAM is
  // ready again, so the trace written after the reset is not empty. The
  // trace is read from the SDRAM model, not over the bridge, so that the
  // check sees what the writer wrote.
  task automatic reset_sdram();
    int          index;
    int          length;
    int          words;
    logic [31:0] status;
    logic [31:0] value;
    real         start;
    index  = 2;
    length = 512;
    trace_enable();
    u_demapper.slot_limit = index + 1;
    wait_open(index);

    // Memory read, cut by the reset after its first words
    start = $realtime;
    u_host.captured.delete();
    u_host.captured_end.delete();
    u_host.capture = 1'b1;
    u_host.to_device.push_back({4'd4, 12'(length), 16'd0});
    u_host.to_device.push_back(32'd0);
    while (u_host.captured.size() < 3 && $realtime - start < 200.0e6) #(10000);
    hold_reset(DOMAIN_SDRAM);
    #(RESET_PS / 4);

    // Released as the tap carries trace data, because the capture writes
    // nothing into its FIFOs while the SDRAM is not ready
    start = $realtime;
    while (!(dut.trace_in_count != 0 || dut.trace_pos_valid) && $realtime - start < 50.0e6)
      @(posedge dut.clk_core);
    free_reset(DOMAIN_SDRAM);
    start = $realtime;
    while (!(u_host.captured.size() != 0 && u_host.captured_end[u_host.captured_end.size() - 1])
           && $realtime - start < 200.0e6)
      #(100000);
    #(1.0e6);
    u_host.capture = 1'b0;
    words = u_host.captured.size();
    value = u_host.captured[words - 1];
    if (u_host.captured[0] != {4'd4, 12'(length), 16'd0})
      fail($sformatf("reset: memory read response header %08x", u_host.captured[0]));
    else if (value[31:28] != 4'd14 || int'(value[27:16]) != length - (words - 2))
      fail($sformatf("reset: memory read ended with %08x after %0d data words, expected opcode 14 with %0d words due",
                     value, words - 2, length - (words - 2)));
    else
      note($sformatf("reset: memory read cut after %0d of %0d words, closed by %08x", words - 2,
                     length, value));
    for (int i = 0; i < words - 1; i++)
      if (u_host.captured_end[i]) fail($sformatf("reset: memory read word %0d has PKTEND", i));

    // SDRAM ready again, then the held slots
    start  = $realtime;
    status = 32'h0;
    while (!status[0] && $realtime - start < 400.0e6) begin
      u_host.read_value(16'h0058, status);
      if (!status[0]) #(5.0e6);
    end
    if (!status[0]) fail("reset: SDRAM_READY still 0 400 us after the reset");
    note($sformatf("reset: SDRAM ready again %0.1f us after the reset, TRACE_STATUS %08x",
                   ($realtime - reset_assert_time) / 1.0e6, status));
    u_host.read_value(16'h0060, value);
    if (!value[31] || !value[15])
      fail($sformatf("reset: TRACE_DROP_LAST %08x, expected a FIFO or SDRAM loss", value));
    u_demapper.slot_limit = 256;
  endtask

  // Groups in the SDRAM model from word 0 up to the pointer. The first
  // entry must be a loss marker, because the writer starts again at word 0
  // and the markers of the slot in flight come first. The markers with
  // cause 1 add up to TRACE_OVERFLOW.
  task automatic check_sdram_trace();
    logic [31:0] status;
    logic [31:0] pointer;
    logic [31:0] overflow;
    longint      marked_llrs;
    int          per_stream [8];
    int          index;
    real         start;
    start  = $realtime;
    status = 0;
    while (!status[2] && $realtime - start < 100.0e6) begin
      u_host.read_value(16'h0058, status);
      if (!status[2]) #(2.0e6);
    end
    u_host.read_value(16'h005C, pointer);
    u_host.read_value(16'h0064, overflow);
    note($sformatf("reset: TRACE_STATUS %08x, TRACE_POINTER %08x, TRACE_OVERFLOW %0d", status,
                   pointer, overflow));
    if (status[2:0] != 3'b101) fail("reset: trace writer not ready and idle at the end");
    foreach (per_stream[s]) per_stream[s] = 0;
    marked_llrs = 0;
    index       = 0;
    while (index < int'(pointer[23:0])) begin
      logic [31:0] header;
      int          entries;
      header = sdram_word(index);
      if (header == 0) begin
        index = (index / 512 + 1) * 512;
        continue;
      end
      if (!header[15] || (header[31:16] != 0 && !header[31])) begin
        fail($sformatf("reset: SDRAM word %0d header %08x names an absent entry", index, header));
        return;
      end
      entries = header[31] ? 2 : 1;
      for (int e = 0; e < entries; e++) begin
        logic [15:0] tag;
        logic [31:0] lanes_low;
        logic [31:0] lanes_next;
        tag        = header[16 * e +: 16];
        lanes_low  = sdram_word(index + 1 + 4 * e);
        lanes_next = sdram_word(index + 2 + 4 * e);
        per_stream[tag[14:12]]++;
        if (!case_has_slot(int'(tag[7:0])))
          fail($sformatf("reset: SDRAM word %0d entry of slot %02x, which the case does not have",
                         index, tag[7:0]));
        if (tag[14:12] == 3'd7 && lanes_next[3]) marked_llrs += lanes_low;
        if (index == 0 && e == 0 && tag[14:12] != 3'd7)
          fail($sformatf("reset: word 0 holds tag %04x, not a loss marker", tag));
      end
      index += 1 + 4 * entries;
    end
    note($sformatf("reset: SDRAM trace POS %0d, IN %0d, OUT %0d, MARK %0d, marked %0d LLRs",
                   per_stream[0], per_stream[1] + per_stream[2] + per_stream[3],
                   per_stream[4] + per_stream[5] + per_stream[6], per_stream[7], marked_llrs));
    if (per_stream[0] == 0) fail("reset: no position record after the SDRAM reset");
    if (overflow == 0) fail("reset: TRACE_OVERFLOW is 0 after the SDRAM reset");
    if (marked_llrs != longint'(overflow))
      fail($sformatf("reset: markers count %0d lost LLRs, TRACE_OVERFLOW %0d", marked_llrs,
                     overflow));
  endtask

  // Word address: column in bits 8:0, bank in 10:9, row above
  function automatic logic [31:0] sdram_word(input int address);
    return u_sdram.peek((address >> 9) & 3, address >> 11, address & 511);
  endfunction

  task automatic bridge_reads();
    u_host.read_compare(16'h006C, 32'h0000_0155, 32'hFFFF_FFFF, "TRIG_PRE after the bridge reset");
    u_host.read_compare(16'h0004, 32'h0000_0003, 32'hFFFF_FFFF, "CTRL after the bridge reset");
    u_host.read_compare(16'h0000, expect_id, 32'hFFFF_FFFF, "ID after the bridge reset");
  endtask

  // bridge: the reset falls inside a write packet. A read packet waits at
  // the USB chip through the release.
  task automatic reset_bridge();
    int          index;
    logic [31:0] block [$];
    real         start;
    index = 2;
    write_packet_of(16'h006C, 32'h0000_0155);
    u_host.wait_idle(50.0e6, "TRIG_PRE write");
    wait_open(index);

    // Twelve words into descriptor entry 15, which the case never uses
    for (int i = 0; i < 12; i++) block.push_back(32'hA000_0000 + i);
    u_host.write_packet(16'h1F00, block);
    start = $realtime;
    while (!(dut.u_usb_bridge.packet_state == 1 && dut.u_usb_bridge.remaining > 2
             && dut.u_usb_bridge.remaining < 10 && u_host.to_device.size() == 0)
           && $realtime - start < 20.0e6)
      @(posedge dut.clk_core);
    if (dut.u_usb_bridge.packet_state != 1)
      fail("reset: the write packet was not in flight");
    else
      note($sformatf("reset: write packet in flight, %0d words to go",
                     dut.u_usb_bridge.remaining));
    hold_reset(DOMAIN_BRIDGE);
    #(RESET_PS / 2);
    if (!reset_access_late) bridge_reads();
    #(RESET_PS / 2);
    free_reset(DOMAIN_BRIDGE);
    if (reset_access_late) begin
      #(RESET_PS);
      bridge_reads();
    end
    u_host.wait_idle(50.0e6, "reads after the bridge reset");
  endtask

  // --------------------------------------------------------------------------
  // Entry points from the bench sequence
  // --------------------------------------------------------------------------
  task automatic setup_reset();
    reset_domain       = domain_of(scenario);
    reset_plant_pready = $test$plusargs("plant_pready");
    reset_access_late  = $test$plusargs("access_late");
    if (reset_plant_pready) note("reset: apb_pready forced high during the divided reset");
    if (reset_domain == DOMAIN_SDRAM) u_demapper.slot_limit = 0;
    if (u_demapper.slot_number.size() < 5) begin
      fail("reset: the case needs five slots");
      return;
    end
    fork
      begin
        wait (u_demapper.release_slots);
        reset_ups_rx = u_demapper.link_ups;
        reset_ups_tx = u_decoder.link_ups;
        case (reset_domain)
          DOMAIN_RX:     reset_rx();
          DOMAIN_TX:     reset_tx();
          DOMAIN_CORE:   reset_core();
          DOMAIN_DIV:    reset_div();
          DOMAIN_SDRAM:  reset_sdram();
          default:       reset_bridge();
        endcase
        reset_thread_done = 1'b1;
      end
    join_none
  endtask

  // Link-ups each side must show at the end
  function automatic void expect_ups(input int rx_ups, input int tx_ups);
    if (u_demapper.link_ups != rx_ups)
      fail($sformatf("reset: %0d ingress link-ups, expected %0d", u_demapper.link_ups, rx_ups));
    if (u_decoder.link_ups != tx_ups)
      fail($sformatf("reset: %0d egress link-ups, expected %0d", u_decoder.link_ups, tx_ups));
  endfunction

  task automatic reset_finish();
    string path;
    int    file;
    real   start;
    if (reset_domain < 0) begin
      dut.u_port_reset_checks.summary();
      return;
    end
    start = $realtime;
    while (!reset_thread_done && $realtime - start < 400.0e6) #(1.0e6);
    if (!reset_thread_done) fail("reset: the scenario did not finish");
    if (!reset_first_seen) fail("reset: the release edge was never seen");

    // What the other domains saw
    case (reset_domain)
      DOMAIN_RX: begin
        expect_ups(reset_ups_rx + 1, reset_ups_tx);
        u_host.read_compare(16'h0048, 32'h0000_0001, 32'hFFFF_FFFF, "RX_LOSSES");
        u_host.read_compare(16'h0050, 32'h0000_0000, 32'hFFFF_FFFF, "TX_RETRAINS");
      end
      DOMAIN_TX: begin
        expect_ups(reset_ups_rx, reset_ups_tx + 1);
        u_host.read_compare(16'h0048, 32'h0000_0000, 32'hFFFF_FFFF, "RX_LOSSES");
        u_host.read_compare(16'h0050, 32'h0000_0001, 32'hFFFF_FFFF, "TX_RETRAINS");
        if (cut_slot < 0) fail("reset: no egress record was cut");
      end
      DOMAIN_CORE: begin
        logic [31:0] valid;
        expect_ups(reset_ups_rx + 1, reset_ups_tx + 1);
        u_host.read_compare(16'h006C, 32'h0000_0000, 32'hFFFF_FFFF, "TRIG_PRE at the end");
        u_host.read_value(16'h0018, valid);
        note($sformatf("reset: DESC_VALID %08x at the end", valid));
      end
      default: begin
        expect_ups(reset_ups_rx, reset_ups_tx);
        u_host.read_compare(16'h0048, 32'h0000_0000, 32'hFFFF_FFFF, "RX_LOSSES");
        u_host.read_compare(16'h0050, 32'h0000_0000, 32'hFFFF_FFFF, "TX_RETRAINS");
      end
    endcase
    if (reset_domain == DOMAIN_BRIDGE)
      u_host.read_compare(16'h006C, 32'h0000_0155, 32'hFFFF_FFFF, "TRIG_PRE at the end");
    if (reset_domain == DOMAIN_SDRAM) check_sdram_trace();
    u_host.wait_idle(50.0e6, "reads after the reset scenario");

    // Slot rules for the record check
    if (!$value$plusargs("out=%s", path)) path = "records_out.hex";
    path = {path, ".rules"};
    file = $fopen(path, "w");
    if (file == 0) begin
      fail($sformatf("reset: cannot write %s", path));
    end else begin
      $fdisplay(file, "# slot rules of a %s reset, written by tb/top/reset_scenarios.svh",
                domain_name(reset_domain));
      for (int slot = 0; slot < SLOTS; slot++)
        if (reset_rule[slot].len() != 0) begin
          $fdisplay(file, "%s", reset_rule[slot]);
          note($sformatf("reset: rule %s", reset_rule[slot]));
        end
      $fclose(file);
    end
    dut.u_port_reset_checks.summary();
  endtask
