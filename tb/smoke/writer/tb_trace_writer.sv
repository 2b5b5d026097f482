// ============================================================================
// tb_trace_writer.sv : trace writer against a request-port model
// ============================================================================

module tb_trace_writer;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int RING_WORDS = 4096;
  localparam int PAGE       = 512;
  localparam int RSP_DELAY  = 6;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f us: %s", $realtime / 1.0e6, message);
  endfunction

  function automatic void note(input string message);
    $display("NOTE  %0.3f us: %s", $realtime / 1.0e6, message);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_sdram = 1'b0;
  logic clk_core  = 1'b0;
  logic rst_sdram_n = 1'b0;
  logic rst_core_n  = 1'b0;

  always #4000 clk_sdram = ~clk_sdram;
  always #10013 clk_core = ~clk_core;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic         ent_valid = 1'b0;
  logic         ent_ready;
  logic [15:0]  ent_tag = '0;
  logic [127:0] ent_data = '0;
  logic         fifo_idle = 1'b1;
  logic         fifo_urgent = 1'b0;
  logic         req_valid;
  logic         req_ready = 1'b0;
  logic         req_write;
  logic [23:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         rsp_valid = 1'b0;
  logic [31:0]  rsp_rdata = '0;
  logic         ctrl_ready = 1'b0;
  logic         sdram_ready;
  logic         restart = 1'b0;
  logic         status_ready;
  logic         status_wrapped;
  logic         status_idle;
  logic [23:0]  status_pointer;
  logic         read_start = 1'b0;
  logic [23:0]  read_address = '0;
  logic [11:0]  read_length = '0;
  logic         read_valid;
  logic         read_ready = 1'b0;
  logic [31:0]  read_data;

  trace_writer #(.RING_WORDS(RING_WORDS)) dut (.*);

  // --------------------------------------------------------------------------
  // Entry source, show-ahead
  // --------------------------------------------------------------------------
  // Entries are lost at an SDRAM reset, as in the trace capture.
  logic [143:0] source [$];
  logic [143:0] expected [$];
  int           entries_made = 0;
  bit           gap_after_take = 1'b0;

  // The port is driven from registers, so the writer never sees the queue
  // change within a clock edge. With gap_after_take the entry is shown as
  // not valid in the cycle after a take, as the trace capture does.
  always @(posedge clk_sdram) begin
    bit taken;
    taken = ent_valid && ent_ready;
    if (!rst_sdram_n) begin
      source.delete();
    end else if (taken) begin
      void'(source.pop_front());
    end
    ent_valid <= source.size() != 0 && !(gap_after_take && taken);
    ent_tag   <= source.size() != 0 ? source[0][143:128] : 16'd0;
    ent_data  <= source.size() != 0 ? source[0][127:0] : 128'd0;
    fifo_idle <= source.size() == 0;
  end

  task automatic make_entries(input int count);
    for (int i = 0; i < count; i++) begin
      logic [15:0]  tag;
      logic [127:0] data;
      tag  = {1'b1, 3'($urandom), 4'($urandom), 8'(entries_made)};
      data = {$urandom, $urandom, $urandom, $urandom};
      @(posedge clk_sdram);
      while (!sdram_ready) @(posedge clk_sdram);
      source.push_back({tag, data});
      expected.push_back({tag, data});
      entries_made++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Controller model
  // --------------------------------------------------------------------------
  logic [31:0] memory [int];
  logic [32:0] rsp_pipe [RSP_DELAY];
  int          ready_percent = 70;
  int          corrupt_write = -1;
  int          corrupt_read  = -1;
  int          writes_seen   = 0;
  int          reads_seen    = 0;
  int          ready_delay   = 50;
  int          since_reset   = 0;

  always @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) begin
      ctrl_ready  <= 1'b0;
      since_reset <= 0;
      req_ready   <= 1'b0;
      rsp_valid   <= 1'b0;
      for (int i = 0; i < RSP_DELAY; i++) rsp_pipe[i] = '0;
    end else begin
      since_reset <= since_reset + 1;
      if (since_reset == ready_delay) ctrl_ready <= 1'b1;

      if (req_valid && req_ready) begin
        if (!ctrl_ready) fail("request accepted before the controller was ready");
        if (req_write) begin
          logic [31:0] word;
          word = req_wdata;
          if (writes_seen == corrupt_write) word[5] = ~word[5];
          memory[int'(req_addr)] = word;
          check_write(req_addr, word);
          writes_seen++;
        end else begin
          if (!memory.exists(int'(req_addr))) fail($sformatf("read of unwritten word %06x", req_addr));
          reads_seen++;
        end
      end

      {rsp_valid, rsp_rdata} <= rsp_pipe[RSP_DELAY-1];
      for (int i = RSP_DELAY - 1; i > 0; i--) rsp_pipe[i] = rsp_pipe[i-1];
      rsp_pipe[0] = (req_valid && req_ready && !req_write)
                  ? {1'b1, memory.exists(int'(req_addr)) ? memory[int'(req_addr)] : 32'hDEAD_BEEF}
                  : 33'd0;

      req_ready <= ctrl_ready && ($urandom % 100) < ready_percent;
    end
  end

  always @(posedge clk_sdram)
    if (!rst_sdram_n && req_valid) fail("request valid during the SDRAM reset");

  // --------------------------------------------------------------------------
  // Trace format check on the write stream
  // --------------------------------------------------------------------------
  int  next_address = 0;
  int  group_left   = 0;
  bit  filling      = 1'b0;
  int  groups       = 0;
  int  paired       = 0;
  int  filler_words = 0;
  int  entries_seen = 0;
  logic [143:0] group_entry [2];
  int  group_entries = 0;
  int  group_word    = 0;

  task automatic check_write(input logic [23:0] address, input logic [31:0] word);
    int offset;
    offset = int'(address) % PAGE;
    if (int'(address) != next_address)
      fail($sformatf("write to %06x, expected %06x", address, next_address));
    next_address = (int'(address) + 1) % RING_WORDS;

    if (group_left == 0) begin
      if (filling && offset == 0) filling = 1'b0;
      if (word == 32'd0) begin
        if (PAGE - offset >= 5)
          fail($sformatf("filler at page offset %0d, where a group of 5 still fits", offset));
        filling = 1'b1;
        filler_words++;
        return;
      end
      if (filling) fail($sformatf("header %08x inside the filler at offset %0d", word, offset));
      if (!word[15]) fail($sformatf("header %08x without entry A", word));
      if (word[31:16] != 0 && !word[31]) fail($sformatf("header %08x with a bad tag B", word));
      group_entries = word[31] ? 2 : 1;
      group_left    = 4 * group_entries;
      if (offset + 1 + group_left > PAGE)
        fail($sformatf("group of %0d words at offset %0d crosses the page", group_left + 1, offset));
      for (int e = 0; e < group_entries; e++) begin
        if (expected.size() == 0) begin
          fail("header names an entry that was never sent");
          group_entry[e] = '0;
        end else begin
          group_entry[e] = expected.pop_front();
          if (group_entry[e][143:128] != word[16*e +: 16])
            fail($sformatf("tag %04x, expected %04x", word[16*e +: 16], group_entry[e][143:128]));
        end
      end
      groups++;
      if (group_entries == 2) paired++;
      group_word = 0;
    end else begin
      logic [31:0] want;
      want = group_entry[group_word / 4][32 * (group_word % 4) +: 32];
      if (word != want)
        fail($sformatf("payload word %0d at %06x is %08x, expected %08x", group_word, address, word,
                       want));
      group_word++;
      group_left--;
      if (group_left == 0) entries_seen += group_entries;
    end
  endtask

  // --------------------------------------------------------------------------
  // Write pace
  // --------------------------------------------------------------------------
  localparam int PACE_CYCLES = 2560;
  localparam int PACE_FILL   = 8;

  bit pace_window   = 1'b0;
  int pace_cycles   = 0;
  int pace_writes   = 0;
  int pace_fill     = 0;
  int pace_dry      = 0;
  int pace_misses   = 0;

  // Sampled at the falling edge, where the handshake and the format check
  // state of the coming rising edge are settled
  always @(negedge clk_sdram) begin
    if (pace_window) begin
      pace_cycles++;
      if (req_valid && req_ready && req_write) begin
        pace_writes++;
        if (group_left == 0 && req_wdata == 32'd0) pace_fill++;
      end else begin
        pace_misses++;
        if (pace_misses <= 3)
          note($sformatf("pace: no write in cycle %0d, next word at page offset %0d", pace_cycles,
                         next_address % PAGE));
      end
      if (source.size() == 0) pace_dry++;
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration rules, from the writer's own grant signals
  // --------------------------------------------------------------------------
  logic last_grant_read;
  logic last_both;
  int   urgent_checked = 0;
  int   alternations = 0;

  // The writer takes the urgency flag a cycle late and offers the words of
  // its queue, so the rules are checked on its registered flag and queue.
  always @(posedge clk_sdram) begin
    if (rst_sdram_n && dut.slot_free && dut.ctrl_ready) begin
      if (dut.urgent && dut.queue_valid && !dut.write_grant)
        fail("write not granted while the FIFO is urgent");
      if (dut.urgent && dut.queue_valid) urgent_checked++;
      if (!dut.urgent && dut.queue_valid && dut.read_offer) begin
        if (last_both && (dut.read_grant == last_grant_read))
          fail("two requests of one kind in a row while both were waiting");
        alternations++;
      end
      if (dut.write_grant || dut.read_grant) begin
        last_both       = !dut.urgent && dut.queue_valid && dut.read_offer;
        last_grant_read = dut.read_grant;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory reads from the core side
  // --------------------------------------------------------------------------
  int read_words_checked = 0;

  // Returns the words received. The data is compared with the model memory,
  // whose words in the range are not written during the read.
  task automatic memory_read(input int address, input int length, input int stall_percent,
                             output int received, input bit stop_on_loss = 1'b0);
    int timeout;
    received = 0;
    @(posedge clk_core) #1;
    read_address = 24'(address);
    read_length  = 12'(length);
    read_start   = 1'b1;
    @(posedge clk_core) #1;
    read_start = 1'b0;
    timeout = 0;
    // Sampled at the falling edge and driven just after the rising edge,
    // so the bench never races the clock edge
    while (received < length && timeout < 20000) begin
      @(negedge clk_core);
      timeout++;
      if (stop_on_loss && !status_ready) break;
      if (read_valid && read_ready) begin
        int where;
        logic [31:0] word;
        where = (address + received) % RING_WORDS;
        word  = read_data;
        if (received == corrupt_read) word[0] = ~word[0];
        if (!memory.exists(where) || word != memory[where])
          fail($sformatf("read word %0d at %06x is %08x, expected %08x", received, where, word,
                         memory.exists(where) ? memory[where] : 32'hx));
        received++;
        read_words_checked++;
      end
      @(posedge clk_core) #1;
      read_ready = received < length && ($urandom % 100) >= stall_percent;
    end
    read_ready = 1'b0;
    if (received < length && !stop_on_loss)
      fail($sformatf("read of %0d words at %06x returned %0d", length, address, received));
  endtask

  task automatic wait_sdram(input int cycles);
    repeat (cycles) @(posedge clk_sdram);
  endtask

  task automatic wait_drained();
    int timeout;
    timeout = 0;
    while ((source.size() != 0 || ent_valid || group_left != 0 || !dut.writer_idle) && timeout < 100000) begin
      @(posedge clk_sdram);
      timeout++;
    end
    if (timeout >= 100000) fail("writer did not drain");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int received;
    int pointer_before;

    if ($value$plusargs("corrupt_write=%d", corrupt_write)) note($sformatf("write %0d corrupted", corrupt_write));
    if ($value$plusargs("corrupt_read=%d", corrupt_read)) note($sformatf("read word %0d corrupted", corrupt_read));

    #(100000);
    rst_core_n  = 1'b1;
    rst_sdram_n = 1'b1;
    wait (sdram_ready);

    // Entries with gaps and bursts, and a read of the first page while the
    // second and third are written
    fork
      begin
        for (int burst = 0; burst < 40; burst++) begin
          make_entries(1 + $urandom % 9);
          wait_sdram($urandom % 30);
        end
      end
      begin
        wait (status_pointer > 24'd600);
        memory_read(0, 512, 30, received);
      end
    join
    wait_drained();
    note($sformatf("phase 1: %0d entries, %0d groups, %0d paired, %0d filler words, pointer %06x",
                   entries_made, groups, paired, filler_words, status_pointer));
    if (filler_words == 0) fail("no page was filled, so the filler rule was not exercised");
    if (paired == 0 || paired == groups) fail("groups were all single or all paired");

    // Urgent FIFO: writes first, then alternation again
    fork
      begin
        fifo_urgent = 1'b1;
        make_entries(60);
        wait_drained();
        fifo_urgent = 1'b0;
        make_entries(60);
      end
      memory_read(100, 400, 0, received);
    join
    wait_drained();
    note($sformatf("urgent grants checked %0d, alternating cycles checked %0d", urgent_checked,
                   alternations));
    if (urgent_checked == 0 || alternations == 0) fail("arbitration cases were not reached");

    // Past the end of the ring
    while (status_pointer < 24'(RING_WORDS - 300) && !status_wrapped) make_entries(8);
    make_entries(80);
    wait_drained();
    wait_sdram(20);
    if (!status_wrapped) fail("WRAPPED not set after the ring end");
    note($sformatf("wrapped, pointer %06x", status_pointer));
    memory_read(RING_WORDS - 100, 200, 20, received);

    // RESTART ignored while entries wait, then taken when idle
    pointer_before = int'(status_pointer);
    fork
      make_entries(40);
      begin
        wait_sdram(5);
        @(posedge clk_core) #1 restart = 1'b1;
        @(posedge clk_core) #1 restart = 1'b0;
      end
    join
    wait_drained();
    wait_sdram(20);
    if (status_pointer == 24'd0) fail("RESTART acted while the writer was busy");
    @(posedge clk_core) #1 restart = 1'b1;
    @(posedge clk_core) #1 restart = 1'b0;
    wait_sdram(30);
    if (status_pointer != 24'd0 || status_wrapped)
      fail($sformatf("RESTART when idle left pointer %06x, wrapped %b", status_pointer, status_wrapped));
    next_address = 0;
    make_entries(20);
    wait_drained();
    note($sformatf("restart taken, pointer %06x after 20 entries", status_pointer));

    // SDRAM reset with entries flowing and a read in flight
    fork
      make_entries(200);
      begin
        memory_read(0, 300, 50, received, 1'b1);
        note($sformatf("read ended by the SDRAM reset after %0d words", received));
      end
      begin
        wait_sdram(150);
        #(1000);
        rst_sdram_n = 1'b0;
        repeat (4) @(posedge clk_core);
        if (status_ready) fail("status still ready four core cycles into the SDRAM reset");
        #(50000);
        rst_sdram_n = 1'b1;
        expected.delete();
        group_left   = 0;
        filling      = 1'b0;
        next_address = 0;
      end
    join
    wait (sdram_ready);
    if (read_valid) fail("read data left over after the SDRAM reset");
    wait_sdram(20);
    if (status_wrapped) fail("WRAPPED survived the SDRAM reset");
    // Access in the first cycle after ready
    source.push_back({1'b1, 15'h7123, 128'h1});
    expected.push_back({1'b1, 15'h7123, 128'h1});
    make_entries(30);
    wait_drained();
    wait_sdram(20);
    note($sformatf("after the SDRAM reset, pointer %06x", status_pointer));
    if (status_pointer != 24'(next_address)) fail("pointer does not match the words written");
    memory_read(0, int'(status_pointer), 10, received);

    // Core reset in the middle of a read, then an exact read
    fork
      begin
        memory_read(0, 200, 60, received, 1'b1);
      end
      begin
        repeat (40) @(posedge clk_core);
        #(1000);
        rst_core_n = 1'b0;
        #(60000);
        rst_core_n = 1'b1;
      end
    join
    read_ready = 1'b0;
    repeat (40) @(posedge clk_core);
    if (read_valid) fail("read data left over after the core reset");
    memory_read(10, 150, 20, received);

    // Pace under a full FIFO and an always-ready controller
    ready_percent  = 100;
    gap_after_take = 1'b1;
    for (int i = 0; i < 700; i++) begin
      logic [15:0] tag;
      logic [127:0] data;
      tag  = {1'b1, 3'($urandom), 4'($urandom), 8'(entries_made)};
      data = {$urandom, $urandom, $urandom, $urandom};
      source.push_back({tag, data});
      expected.push_back({tag, data});
      entries_made++;
    end
    wait_sdram(200);
    pace_window = 1'b1;
    wait_sdram(PACE_CYCLES);
    pace_window = 1'b0;
    $display("pace: %0d words in %0d cycles (%0d filler, %0d cycles without a write)", pace_writes,
             pace_cycles, pace_fill, pace_misses);
    if (pace_dry != 0) fail($sformatf("pace: entry source ran dry for %0d cycles", pace_dry));

    // At one word a cycle only the filler of a page end, at most 8 words a
    // page, leaves a cycle without a header or payload word. The window
    // writes at most PACE_CYCLES words, so it meets at most 6 page ends and
    // needs 2,512 such words.
    if (pace_writes - pace_fill < pace_cycles - PACE_FILL * (PACE_CYCLES / PAGE + 1))
      fail($sformatf("pace: %0d header and payload words in %0d cycles, fewer than %0d",
                     pace_writes - pace_fill, pace_cycles,
                     pace_cycles - PACE_FILL * (PACE_CYCLES / PAGE + 1)));
    wait_drained();
    gap_after_take = 1'b0;
    ready_percent  = 70;

    wait_sdram(50);
    if (expected.size() != 0) fail($sformatf("%0d entries never written", expected.size()));
    $display("");
    $display("entries %0d, groups %0d (%0d paired), filler words %0d, SDRAM writes %0d, reads %0d",
             entries_made, groups, paired, filler_words, writes_seen, reads_seen);
    $display("read words checked %0d", read_words_checked);
    if (errors == 0) $display("PASS tb_trace_writer");
    else             $display("FAIL tb_trace_writer: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2.0e9);
    $display("FAIL tb_trace_writer: time-out");
    $finish;
  end

endmodule
