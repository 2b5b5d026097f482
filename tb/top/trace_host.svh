// ============================================================================
// trace_host.svh : trace ring readback, credit log and refresh monitor
// ============================================================================

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int RING_READ_CHUNK = 1000;
  localparam int RING_READ_LIMIT = 1 << 16;

  bit    trace_dump;
  string trace_base;
  bit    trace_expect_wrap;
  bit    refresh_check;
  int    refresh_busy_min   = 4;
  int    refresh_gap_limit  = u_sdram.REFRESH_INTERVAL;
  int    trace_dump_corrupt = -1;
  int    trace_dropped_bias = -1;
  int    credit_log_corrupt = -1;
  bit    drop_last_flip;
  real   sdram_glitch_us    = -1.0;

  initial begin
    trace_dump        = $value$plusargs("trace_dump=%s", trace_base);
    trace_expect_wrap = $test$plusargs("trace_wrap");
    refresh_check     = $test$plusargs("refresh_check");
    if ($value$plusargs("refresh_gap_limit=%d", refresh_gap_limit))
      note($sformatf("refresh gap limit set to %0d SDRAM cycles", refresh_gap_limit));
    if ($value$plusargs("refresh_busy_min=%d", refresh_busy_min))
      note($sformatf("%0d refreshes inside write traffic required", refresh_busy_min));
    if ($value$plusargs("trace_dump_corrupt=%d", trace_dump_corrupt))
      note($sformatf("dump word %0d is flipped before it is written", trace_dump_corrupt));
    if ($value$plusargs("trace_dropped_bias=%d", trace_dropped_bias))
      note($sformatf("TRACE_DROPPED[%0d] is written one high", trace_dropped_bias));
    drop_last_flip = $test$plusargs("drop_last_flip");
    if (drop_last_flip) note("TRACE_DROP_LAST is written with bit 8 flipped");
    if ($value$plusargs("credit_log_corrupt=%d", credit_log_corrupt))
      note($sformatf("credit log line %0d is written one high", credit_log_corrupt));
    if ($value$plusargs("sdram_glitch_us=%f", sdram_glitch_us))
      note($sformatf("AUTO REFRESH forced on the SDRAM pins at %0.1f us", sdram_glitch_us));
  end

  // --------------------------------------------------------------------------
  // Trace FIFO room, probed
  // --------------------------------------------------------------------------
  // +trace_fifo_room marks a case whose trace FIFOs must never fill, so that
  // every loss outside the quota is an error of the capture.
  bit trace_fifo_room;
  int trace_fifo_full_cycles = 0;

  // Input FIFO fill, counted as entries written on the core side less
  // entries taken on the SDRAM side, so it does not depend on the banking
  longint trace_in_written = 0;
  longint trace_in_taken   = 0;
  longint trace_in_peak    = 0;
  int     trace_in_depth   = 0;

  initial trace_fifo_room = $test$plusargs("trace_fifo_room");

`ifndef NETLIST
  // +trace_full_us=T forces the input FIFO's space flag low for 20 us from
  // T us, as a full FIFO would, so that the room check can be seen to fail
  real trace_full_us = -1.0;

  initial begin
    if ($value$plusargs("trace_full_us=%f", trace_full_us)) begin
      note($sformatf("trace input FIFO shown full from %0.1f us for 20 us", trace_full_us));
      #(trace_full_us * 1.0e6);
      force dut.u_trace_capture.in_space = 1'b0;
      #(20.0e6);
      release dut.u_trace_capture.in_space;
    end
  end

  always @(posedge dut.clk_core) begin
    if (u_demapper.release_slots && (!dut.u_trace_capture.in_space
                                     || !dut.u_trace_capture.out_space))
      trace_fifo_full_cycles++;
  end

  initial trace_in_depth = dut.u_trace_capture.INPUT_BANKS << dut.u_trace_capture.BANK_ADDR_BITS;

  always @(posedge dut.clk_core) begin
    trace_in_written += $countones(dut.u_trace_capture.bank_write);
    if (trace_in_written - trace_in_taken > trace_in_peak)
      trace_in_peak = trace_in_written - trace_in_taken;
  end

  always @(posedge dut.clk_sdram) begin
    if (dut.u_trace_capture.in_pop) trace_in_taken++;
  end

  // +trace_fill_us=W prints, every W us, the entries written to and taken
  // from the input FIFO, the output FIFO entries taken and the SDRAM write
  // requests accepted in that window, with the input FIFO fill at its end
  real     trace_fill_us = 0.0;
  longint  fill_out_taken = 0;
  longint  fill_words     = 0;
  longint  fill_sdram_cycles = 0;

  always @(posedge dut.clk_sdram) begin
    if (dut.u_trace_capture.out_pop) fill_out_taken++;
    if (dut.u_trace_writer.req_valid && dut.u_trace_writer.req_ready
        && dut.u_trace_writer.req_write) fill_words++;
    fill_sdram_cycles++;
  end

  initial begin
    longint last_written, last_taken, last_out, last_words, last_cycles;
    if ($value$plusargs("trace_fill_us=%f", trace_fill_us) && trace_fill_us > 0.0) begin
      last_written = 0; last_taken = 0; last_out = 0; last_words = 0; last_cycles = 0;
      forever begin
        #(trace_fill_us * 1.0e6);
        if (trace_in_written != last_written || trace_in_taken != last_taken)
          $display("FILL %9.2f us: in +%0d -%0d, out -%0d, words %0d of %0d cycles, fill %0d",
                   $realtime / 1.0e6, trace_in_written - last_written, trace_in_taken - last_taken,
                   fill_out_taken - last_out, fill_words - last_words,
                   fill_sdram_cycles - last_cycles, trace_in_written - trace_in_taken);
        last_written = trace_in_written; last_taken = trace_in_taken; last_out = fill_out_taken;
        last_words = fill_words; last_cycles = fill_sdram_cycles;
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Ingress credit log
  // --------------------------------------------------------------------------
  // Every credit message that the demapper board takes and every word that
  // the subsystem input accepts, with its time, until the ring is read back.
  // Two runs that differ only in TRACE_CTRL.ENABLE must give the same file.
  int  credit_file  = 0;
  int  credit_lines = 0;
  bit  credit_open  = 1'b0;

  initial begin
    string path;
    if ($value$plusargs("credit_log=%s", path)) begin
      credit_file = $fopen(path, "w");
      if (credit_file == 0) fail($sformatf("trace: cannot write %s", path));
      else begin
        $fdisplay(credit_file, "# credit time_ps up consumed, input time_ps slot count");
        credit_open = 1'b1;
      end
    end
  end

  always @(u_demapper.messages) begin
    if (credit_open) begin
      logic [23:0] value;
      value = u_demapper.consumed;
      if (credit_lines == credit_log_corrupt) value = value + 24'd1;
      $fdisplay(credit_file, "credit %0.0f %0d %06x", $realtime, u_demapper.up, value);
      credit_lines++;
    end
  end

  always @(posedge dut.clk_core) begin
    if (credit_open && dut.in_valid && dut.in_ready)
      $fdisplay(credit_file, "input %0.0f %02x %0d", $realtime, dut.in_slot, dut.in_count);
  end

  task automatic credit_log_close();
    if (credit_open) begin
      credit_open = 1'b0;
      $fclose(credit_file);
      note($sformatf("trace: %0d credit messages logged", credit_lines));
      if (credit_lines == 0) fail("trace: no credit message was logged");
    end
  endtask

  // --------------------------------------------------------------------------
  // Refresh monitor
  // --------------------------------------------------------------------------
  // Gaps are counted in SDRAM clock cycles between AUTO REFRESH commands
  // after the init. A refresh counts as inside write traffic when a WRITE
  // came at most 24 cycles before it and another follows within 40.
  int refresh_periodic = 0;
  int refresh_busy     = 0;
  int refresh_gap_min  = 0;
  int refresh_gap_max  = 0;
  int refresh_previous = -1;
  int refresh_pending  = -1;
  int write_previous   = -1_000_000;

  always @(u_sdram.refresh_count) begin
    int gap;
    if (u_sdram.initialized && refresh_previous >= 0) begin
      gap = u_sdram.cycle - refresh_previous;
      if (refresh_periodic == 0 || gap < refresh_gap_min) refresh_gap_min = gap;
      if (gap > refresh_gap_max) refresh_gap_max = gap;
      refresh_periodic++;
      refresh_pending = (u_sdram.cycle - write_previous <= 24) ? u_sdram.cycle : -1;
    end
    refresh_previous = u_sdram.cycle;
  end

  always @(u_sdram.write_count) begin
    if (refresh_pending >= 0 && u_sdram.cycle - refresh_pending <= 40) refresh_busy++;
    refresh_pending = -1;
    write_previous  = u_sdram.cycle;
  end

  task automatic refresh_report();
    $display("");
    $display("SDRAM refresh");
    $display("  periodic refreshes  %8d", refresh_periodic);
    $display("  gap                 %8d to %0d cycles (limit %0d)", refresh_gap_min,
             refresh_gap_max, refresh_gap_limit);
    $display("  inside write runs   %8d (at least %0d)", refresh_busy, refresh_busy_min);
    if (refresh_periodic == 0) fail("trace: no periodic refresh");
    if (refresh_gap_max > refresh_gap_limit)
      fail($sformatf("trace: refresh gap of %0d cycles, limit %0d", refresh_gap_max,
                     refresh_gap_limit));
    if (refresh_busy < refresh_busy_min)
      fail($sformatf("trace: %0d refreshes inside write traffic, at least %0d wanted",
                     refresh_busy, refresh_busy_min));
  endtask

  // One AUTO REFRESH forced on the pins while a row is open, for the self-test
  initial begin
    wait (sdram_glitch_us >= 0.0);
    #(sdram_glitch_us * 1.0e6);
    @(negedge SDRAM_CLK);
    force SDRAM_CS_N  = 1'b0;
    force SDRAM_RAS_N = 1'b0;
    force SDRAM_CAS_N = 1'b0;
    force SDRAM_WE_N  = 1'b1;
    @(negedge SDRAM_CLK);
    release SDRAM_CS_N;
    release SDRAM_RAS_N;
    release SDRAM_CAS_N;
    release SDRAM_WE_N;
  end

  // --------------------------------------------------------------------------
  // Start and readback
  // --------------------------------------------------------------------------
  // apb.hex of a trace case writes TRACE_CTRL itself. The slots wait for
  // SDRAM_READY, so that no entry is lost to the power-up of the SDRAM.
  task automatic trace_wait_ready();
    logic [31:0] status;
    real         start;
    start  = $realtime;
    status = 0;
    while (!status[0] && $realtime - start < 400.0e6) begin
      u_host.read_value(16'h0058, status);
      if (!status[0]) #(5.0e6);
    end
    if (!status[0]) fail("trace: TRACE_STATUS.SDRAM_READY still 0 after 400 us");
    else note($sformatf("trace: SDRAM ready, TRACE_STATUS %08x", status));
  endtask

  task automatic write_text(input string path, input string lines [$]);
    int file;
    file = $fopen(path, "w");
    if (file == 0) begin
      fail($sformatf("trace: cannot write %s", path));
      return;
    end
    foreach (lines[i]) $fdisplay(file, "%s", lines[i]);
    $fclose(file);
  endtask

  task automatic trace_read_ring();
    logic [31:0] status;
    logic [31:0] pointer;
    logic [31:0] pointer_after;
    logic [31:0] overflow;
    logic [31:0] drop_last;
    logic [31:0] dropped [8];
    logic [31:0] chunk [$];
    logic [31:0] words [$];
    string       lines [$];
    bit          not_ready;
    int          first;
    int          length;
    real         start;

    credit_log_close();

    // Idle writer
    start  = $realtime;
    status = 0;
    while (!status[2] && $realtime - start < 200.0e6) begin
      u_host.read_value(16'h0058, status);
      if (!status[2]) #(2.0e6);
    end
    u_host.read_value(16'h005C, pointer);
    u_host.read_value(16'h0064, overflow);
    u_host.read_value(16'h0060, drop_last);
    for (int stream = 0; stream < 8; stream++)
      u_host.read_value(16'h0080 + 16'(4 * stream), dropped[stream]);
    note($sformatf("trace: TRACE_STATUS %08x, TRACE_POINTER %08x, TRACE_DROP_LAST %08x, TRACE_OVERFLOW %0d",
                   status, pointer, drop_last, overflow));
    if (!status[0] || !status[2])
      fail($sformatf("trace: TRACE_STATUS %08x, expected ready and idle", status));
    if (status[1] != trace_expect_wrap)
      fail($sformatf("trace: WRAPPED is %0d, expected %0d", status[1], trace_expect_wrap));
    if (overflow != 0) fail($sformatf("trace: TRACE_OVERFLOW is %0d", overflow));
    if (pointer >= 32'(RING_WORDS)) fail($sformatf("trace: TRACE_POINTER %08x outside the ring", pointer));

    // The last ring's worth once wrapped, else everything up to the pointer
    first  = status[1] ? int'(pointer) : 0;
    length = status[1] ? RING_WORDS : int'(pointer);
    if (length > RING_READ_LIMIT) begin
      fail($sformatf("trace: %0d words to read, the bench reads at most %0d", length,
                     RING_READ_LIMIT));
      return;
    end
    for (int at = 0; at < length; at += RING_READ_CHUNK) begin
      int part;
      part = (length - at < RING_READ_CHUNK) ? length - at : RING_READ_CHUNK;
      u_host.memory_read(16'd0, 32'((first + at) % RING_WORDS), part, chunk, not_ready);
      if (not_ready) fail($sformatf("trace: SDRAM read at %0d answered not ready", first + at));
      foreach (chunk[i]) words.push_back(chunk[i]);
    end
    u_host.read_value(16'h005C, pointer_after);
    if (pointer_after != pointer)
      fail($sformatf("trace: TRACE_POINTER moved from %08x to %08x during the read", pointer,
                     pointer_after));
    if (words.size() != length)
      fail($sformatf("trace: %0d of %0d words read back", words.size(), length));

    // Dump, TRACE_DROPPED and TRACE_DROP_LAST for check_trace.py
    if (trace_dump_corrupt >= 0 && trace_dump_corrupt < words.size())
      words[trace_dump_corrupt] = words[trace_dump_corrupt] ^ 32'h0000_0100;
    lines = {$sformatf("# SDRAM dump of tb/top/tb_top.sv, %0d words from %06x", words.size(), first)};
    foreach (words[i])
      lines.push_back($sformatf("%06x %08x", (first + i) % RING_WORDS, words[i]));
    write_text({trace_base, "_dump.hex"}, lines);

    lines = {"# TRACE_DROPPED read over the bridge"};
    for (int stream = 0; stream < 8; stream++)
      lines.push_back($sformatf("%0d %08x", stream, dropped[stream]
                                + 32'(stream == trace_dropped_bias)));
    write_text({trace_base, "_dropped.hex"}, lines);
    write_text({trace_base, "_drop_last.txt"}, {$sformatf("0x%08x", drop_last ^ (drop_last_flip ? 32'h100 : 32'h0))});

    $display("");
    $display("Trace ring read back");
    $display("  ring                %8d words, %s", RING_WORDS, status[1] ? "wrapped" : "not wrapped");
    $display("  read                %8d words from %06x", words.size(), first);
    $display("  FIFO without room   %8d core cycles", trace_fifo_full_cycles);
    $display("  input FIFO peak     %8d of %0d entries, %0d written", trace_in_peak,
             trace_in_depth, trace_in_written);
`ifndef NETLIST
    if (trace_in_written == 0 && pointer != 0)
      fail("trace: the input FIFO probe saw no entry written");
`endif
    if (trace_fifo_room && trace_fifo_full_cycles != 0)
      fail("trace: a trace FIFO filled, so the case cannot tell a capture loss from a full FIFO");
    if (refresh_check) refresh_report();
  endtask
