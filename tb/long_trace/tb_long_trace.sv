// ============================================================================
// tb_long_trace.sv : trace capture into the SDRAM ring at rate
// ============================================================================

module tb_long_trace #(
  parameter int  RING_WORDS      = 1 << 24,
  parameter int  INIT_CYCLES     = 25_000,
  parameter real CLOCK_TO_PAD_NS = 4.0
);

  timeunit 1ns;
  timeprecision 1ps;

  import sdram_model_pkg::*;

  localparam int  ITEMS_MAX   = 1 << 16;
  localparam int  LIVE_LENGTH = 512;
  localparam real CORE_MHZ    = 50.0;
  localparam real SDRAM_MHZ   = 125.0;

  // ==========================================================================
  // Settings
  // ==========================================================================
  string replay_path;
  string dump_path;
  string info_path;
  real   entry_rate  = 13.8;      // M entries/s, Specification, section 6.4
  int    burst       = 16;
  real   fill        = 1.1;       // ring lengths written before the feed stops
  int    live_reads  = 8;
  int    corrupt_live = -1;
  int    timeout_ms  = 0;
  int    failures    = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20)
      $display("ERROR %0.3f ms: %s", $realtime / 1.0e6, message);
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_sdram = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_sdram_n = 1'b0;
  wire  clk_sdram_ext = ~clk_sdram;

  always #4 clk_sdram = ~clk_sdram;

  // The core clock starts off the SDRAM grid, so the crossings see every phase
  initial begin
    #3.3;
    forever #10 clk_core = ~clk_core;
  end

  // ==========================================================================
  // Trace capture, writer, controller and part
  // ==========================================================================
  logic            trace_pos_valid = 1'b0;
  logic [127:0]    trace_pos = '0;
  logic [14:0]     trace_in_count = '0;
  logic [383:0]    trace_in_llr = '0;
  logic            trace_in_sos = 1'b0;
  logic            trace_in_eos = 1'b0;
  logic            trace_in_abort = 1'b0;
  logic [7:0]      trace_in_slot = '0;
  logic [20:0]     trace_in_quota = '0;
  logic            out_valid = 1'b0;
  logic            out_ready = 1'b1;
  logic [2:0]      out_type = '0;
  logic [7:0]      out_slot = '0;
  logic [4:0]      out_count = '0;
  logic            out_last = 1'b0;
  logic [127:0]    out_llr = '0;
  logic            enable = 1'b1;
  logic [31:0]     drop_last;
  logic [7:0][31:0] dropped;
  logic [31:0]     overflow;

  logic            ent_valid;
  logic            ent_ready;
  logic [15:0]     ent_tag;
  logic [127:0]    ent_data;
  logic            fifo_idle;
  logic            fifo_urgent;
  logic            sdram_ready;

  logic            req_valid;
  logic            req_ready;
  logic            req_write;
  logic [23:0]     req_addr;
  logic [31:0]     req_wdata;
  logic            rsp_valid;
  logic [31:0]     rsp_rdata;
  logic            ctrl_ready;

  logic            restart = 1'b0;
  logic            status_ready;
  logic            status_wrapped;
  logic            status_idle;
  logic [23:0]     status_pointer;
  logic            read_start = 1'b0;
  logic [23:0]     read_address = '0;
  logic [11:0]     read_length = '0;
  logic            read_valid;
  logic            read_ready = 1'b1;
  logic [31:0]     read_data;

  wire  [31:0]     sdram_dq;
  logic [12:0]     sdram_a;
  logic [1:0]      sdram_ba;
  logic            sdram_clk;
  logic            sdram_cke;
  logic            sdram_cs_n;
  logic            sdram_ras_n;
  logic            sdram_cas_n;
  logic            sdram_we_n;

  trace_capture u_capture (.*);

  trace_writer #(.RING_WORDS(RING_WORDS)) u_writer (.*);

  sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES)) u_ctrl (
    .clk_sdram     (clk_sdram),
    .clk_sdram_ext (clk_sdram_ext),
    .rst_sdram_n   (rst_sdram_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata),
    .ready         (ctrl_ready),
    .sdram_dq      (sdram_dq),
    .sdram_a       (sdram_a),
    .sdram_ba      (sdram_ba),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_cke     (sdram_cke),
    .sdram_clk     (sdram_clk)
  );

  // Read budget figures, fast end (Specification, section 6.6)
  sdram_model #(
    .POWER_UP_CYCLES (INIT_CYCLES),
    .ACCESS_NS       (5.4 + CLOCK_TO_PAD_NS + 1.0),
    .HOLD_NS         (2.5 + CLOCK_TO_PAD_NS + 1.0 - 1.5)
  ) u_model (
    .clk   (sdram_clk),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dq    (sdram_dq)
  );

  function automatic logic [31:0] stored_word(input logic [23:0] address);
    return u_model.peek(int'(address[10:9]), int'(address[23:11]), int'(address[8:0]));
  endfunction

  // ==========================================================================
  // Replay items
  // ==========================================================================
  localparam int KIND_INFO     = 0;
  localparam int KIND_START    = 1;
  localparam int KIND_POSITION = 2;
  localparam int KIND_INPUT    = 3;
  localparam int KIND_END      = 4;
  localparam int KIND_OUTPUT   = 5;

  int           item_kind  [ITEMS_MAX];
  int           item_a     [ITEMS_MAX];
  int           item_b     [ITEMS_MAX];
  int           item_c     [ITEMS_MAX];
  logic [127:0] item_value [ITEMS_MAX];
  int           items = 0;
  int           case_slots = 0;
  int           case_entries = 0;

  task automatic load_replay();
    int           file;
    int           line_number;
    string        line;
    int           kind;
    int           a;
    int           b;
    int           c;
    logic [127:0] value;
    file = $fopen(replay_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", replay_path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() > 0 && line[0] == "#")
        continue;
      if ($sscanf(line, "%d %h %h %h %h", kind, a, b, c, value) != 5 || kind < KIND_INFO
          || kind > KIND_OUTPUT || items >= ITEMS_MAX) begin
        fail($sformatf("%s:%0d: cannot parse '%s'", replay_path, line_number, line));
        break;
      end
      if (kind == KIND_INFO) begin
        case_slots   = a;
        case_entries = b;
        continue;
      end
      item_kind[items]  = kind;
      item_a[items]     = a;
      item_b[items]     = b;
      item_c[items]     = c;
      item_value[items] = value;
      items++;
    end
    $fclose(file);
    if (items == 0 || case_slots == 0)
      fail($sformatf("%s holds no items or no slot count", replay_path));
  endtask

  // ==========================================================================
  // SDRAM write monitor
  // ==========================================================================
  longint writes = 0;
  real    first_write_ns = -1.0;
  real    last_write_ns = 0.0;
  real    wrap_ns = -1.0;

  always @(posedge clk_sdram) begin
    if (req_valid && req_ready && req_write) begin
      writes++;
      if (first_write_ns < 0.0)
        first_write_ns = $realtime;
      last_write_ns = $realtime;
      if (writes == longint'(RING_WORDS))
        wrap_ns = $realtime;
    end
  end

  // ==========================================================================
  // Tap driver
  // ==========================================================================
  // Entries leave in bursts of one per core cycle, and a burst starts once
  // the average rate allows it. Slot start and end take a cycle of their own.
  bit   feeding = 1'b0;
  bit   fed = 1'b0;
  int   item = 0;
  int   pass = 0;
  int   burst_left = 0;
  real  credit = 0.0;
  int   slot_now = 0;
  int   entries_fed [8];
  int   entries_total = 0;
  int   words_target;
  real  feed_start_ns = 0.0;
  real  feed_end_ns = 0.0;

  always @(posedge clk_core) begin
    int kind;

    trace_pos_valid <= 1'b0;
    trace_in_count  <= '0;
    trace_in_sos    <= 1'b0;
    trace_in_eos    <= 1'b0;
    out_valid       <= 1'b0;

    if (feeding) begin
      credit += entry_rate / CORE_MHZ;
      if (burst_left == 0 && credit >= real'(burst)) begin
        burst_left = burst;
        credit -= real'(burst);
      end

      kind = item_kind[item];
      if (kind == KIND_START || kind == KIND_END || burst_left != 0) begin
        unique case (kind)
          KIND_START: begin
            slot_now = (item_a[item] + pass * case_slots) % 256;
            trace_in_sos   <= 1'b1;
            trace_in_slot  <= 8'(slot_now);
            trace_in_quota <= 21'(item_b[item]);
          end
          KIND_POSITION: begin
            trace_pos_valid <= 1'b1;
            trace_pos       <= {item_value[item][127:8], 8'(slot_now)};
            entries_fed[0]++;
          end
          KIND_INPUT: begin
            trace_in_count[5 * item_a[item] +: 5]   <= 5'(item_b[item]);
            trace_in_llr[128 * item_a[item] +: 128] <= item_value[item];
            entries_fed[1 + item_a[item]]++;
          end
          KIND_END:
            trace_in_eos <= 1'b1;
          default: begin
            out_valid <= 1'b1;
            out_type  <= 3'(item_a[item]);
            out_slot  <= 8'(slot_now);
            out_count <= 5'(item_b[item]);
            out_last  <= item_c[item] != 0;
            out_llr   <= item_value[item];
            entries_fed[item_a[item] + 2]++;
          end
        endcase
        if (kind != KIND_START && kind != KIND_END) begin
          burst_left--;
          entries_total++;
        end

        // The feed stops at the end of a pass once the target is written
        item++;
        if (item == items) begin
          item = 0;
          pass++;
          if (writes >= longint'(words_target)) begin
            feeding = 1'b0;
            fed = 1'b1;
            feed_end_ns = $realtime;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Memory reads while the capture runs
  // ==========================================================================
  // Each read takes a page that the writer finished at least four pages
  // back, which it will not write again for almost a ring, and compares each
  // word with the part's array as the word arrives.
  int          live_done = 0;
  int          live_words = 0;
  int          live_wrong = 0;
  int          live_left = 0;
  logic [23:0] live_next;
  longint      live_period;
  longint      core_cycle = 0;

  always @(posedge clk_core) begin
    logic [31:0] expected;

    core_cycle++;
    read_start <= 1'b0;

    if (read_valid && read_ready) begin
      expected = stored_word(live_next) ^ (live_words == corrupt_live ? 32'h1 : 32'h0);
      live_words++;
      if (live_left == 0) begin
        fail($sformatf("memory read returned %h with no word outstanding", read_data));
      end else begin
        if (read_data !== expected) begin
          live_wrong++;
          fail($sformatf("memory read of %h returned %h, the part holds %h", live_next,
                         read_data, expected));
        end
        live_left--;
        live_next = 24'((int'(live_next) + 1) % RING_WORDS);
      end
    end

    if (feeding && live_left == 0 && live_done < live_reads && live_period > 0
        && core_cycle % live_period == 0 && (status_wrapped || status_pointer >= 24'(8 * 512))) begin
      live_next = 24'((int'(status_pointer) / 512 * 512 - 4 * 512 + RING_WORDS) % RING_WORDS);
      read_address <= live_next;
      read_length  <= 12'(LIVE_LENGTH);
      read_start   <= 1'b1;
      live_left = LIVE_LENGTH;
      live_done++;
    end
  end

  // ==========================================================================
  // Dump of the ring
  // ==========================================================================
  // The ring is dumped from the part's array, oldest word first, which is
  // the writer's pointer once the ring has wrapped.
  task automatic write_dump(input int start, input int length);
    int file;
    file = $fopen(dump_path, "w");
    if (file == 0) begin
      fail($sformatf("cannot write %s", dump_path));
      return;
    end
    for (int offset = 0; offset < length; offset++) begin
      int address = (start + offset) % RING_WORDS;
      $fwrite(file, "%06h %08h\n", address, stored_word(24'(address)));
    end
    $fclose(file);
  endtask

  task automatic write_info(input real words_per_second);
    int file;
    file = $fopen(info_path, "w");
    if (file == 0) begin
      fail($sformatf("cannot write %s", info_path));
      return;
    end
    $fwrite(file, "passes %0d\nslots %0d\nring %0d\nwrapped %0d\npointer %0d\n", pass,
            case_slots, RING_WORDS, status_wrapped, status_pointer);
    for (int stream = 0; stream < 8; stream++)
      $fwrite(file, "dropped %0d %0d\n", stream, dropped[stream]);
    $fwrite(file, "overflow %0d\nwords_per_second %0.0f\n", overflow, words_per_second);
    $fclose(file);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    real feed_ms;
    real write_span_ms;
    real words_per_second;
    int  waited;
    int  pointer;

    if (!$value$plusargs("replay=%s", replay_path)) replay_path = "replay.hex";
    if (!$value$plusargs("dump=%s", dump_path))     dump_path = "sdram_dump.hex";
    if (!$value$plusargs("info=%s", info_path))     info_path = "long_trace.info";
    void'($value$plusargs("entry_rate=%f", entry_rate));
    void'($value$plusargs("burst=%d", burst));
    void'($value$plusargs("fill=%f", fill));
    void'($value$plusargs("live_reads=%d", live_reads));
    void'($value$plusargs("timeout_ms=%d", timeout_ms));
    void'($value$plusargs("corrupt_live=%d", corrupt_live));
    words_target = int'(fill * real'(RING_WORDS));
    for (int stream = 0; stream < 8; stream++)
      entries_fed[stream] = 0;

    load_replay();
    if (failures != 0) begin
      $display("FAIL tb_long_trace: no replay");
      $finish;
    end
    $display("long trace: ring %0d words, %0d slots and %0d entries a pass, %0.2f M entries/s in bursts of %0d, feed until %0d words are written",
             RING_WORDS, case_slots, case_entries, entry_rate, burst, words_target);

    // Reads spread over the feed, which takes about fill ring lengths at 5 words an entry
    live_period = longint'(real'(words_target) / (entry_rate * 5.0) * CORE_MHZ
                           / real'(live_reads + 1));

    #100;
    rst_sdram_n = 1'b1;
    rst_core_n  = 1'b1;
    wait (status_ready);
    repeat (10) @(posedge clk_core);
    $display("long trace: SDRAM ready at %0.3f ms", $realtime / 1.0e6);

    feeding       = 1'b1;
    feed_start_ns = $realtime;
    if (timeout_ms > 0) begin
      fork
        begin
          wait (fed);
        end
        begin
          #(real'(timeout_ms) * 1.0e6);
          fail($sformatf("the feed did not end within %0d ms", timeout_ms));
        end
      join_any
      disable fork;
    end else begin
      wait (fed);
    end

    // Wait until both FIFOs and the writer are idle and the controller is empty
    waited = 0;
    while (!(status_idle && fifo_idle) && waited < 100_000) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (200) @(posedge clk_sdram);
    if (!status_idle)
      fail("the trace did not go idle after the feed");

    feed_ms          = (feed_end_ns - feed_start_ns) / 1.0e6;
    write_span_ms    = (last_write_ns - first_write_ns) / 1.0e6;
    words_per_second = real'(writes) / (write_span_ms / 1.0e3);
    $display("long trace: fed %0d passes, %0d entries in %0.3f ms, %0.2f M entries/s",
             pass, entries_total, feed_ms, real'(entries_total) / feed_ms / 1.0e3);
    $display("long trace: entries per stream %0d %0d %0d %0d %0d %0d %0d %0d", entries_fed[0],
             entries_fed[1], entries_fed[2], entries_fed[3], entries_fed[4], entries_fed[5],
             entries_fed[6], entries_fed[7]);
    $display("long trace: %0d SDRAM words written in %0.3f ms, %0.2f M words/s, %0.2f words an entry",
             writes, write_span_ms, words_per_second / 1.0e6,
             real'(writes) / real'(entries_total));
    $display("long trace: ring of %0d words holds %0.3f s at that rate, first wrap at %0.3f ms",
             RING_WORDS, real'(RING_WORDS) / words_per_second, wrap_ns / 1.0e6);
    $display("long trace: TRACE_POINTER %06h, WRAPPED %0d, TRACE_OVERFLOW %0d, TRACE_DROPPED %0d %0d %0d %0d %0d %0d %0d %0d",
             status_pointer, status_wrapped, overflow, dropped[0], dropped[1], dropped[2],
             dropped[3], dropped[4], dropped[5], dropped[6], dropped[7]);
    $display("long trace: %0d memory reads of %0d words during the feed, %0d words compared, %0d wrong",
             live_done, LIVE_LENGTH, live_words, live_wrong);
    u_model.print_summary();

    if (!status_wrapped)
      fail("the ring never wrapped");
    if (live_done < live_reads || live_words != live_done * LIVE_LENGTH)
      fail($sformatf("%0d of %0d memory reads done, %0d words returned", live_done, live_reads,
                     live_words));
    if (u_model.error_count != 0)
      fail($sformatf("the SDRAM model reported %0d errors", u_model.error_count));
    if (u_model.longest_refresh_gap > u_model.REFRESH_INTERVAL)
      fail($sformatf("longest refresh gap %0d cycles", u_model.longest_refresh_gap));

    pointer = int'(status_pointer);
    write_dump(status_wrapped ? pointer : 0, status_wrapped ? RING_WORDS : pointer);
    write_info(words_per_second);
    $display("long trace: dump of %0d words written to %s", status_wrapped ? RING_WORDS : pointer,
             dump_path);

    if (failures == 0)
      $display("PASS tb_long_trace");
    else
      $display("FAIL tb_long_trace: %0d errors", failures);
    $finish;
  end

endmodule
