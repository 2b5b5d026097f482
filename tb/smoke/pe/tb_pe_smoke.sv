// ============================================================================
// tb_pe_smoke.sv : position engine against model vectors
// ============================================================================

module tb_pe_smoke;

  import uci_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  string vector_dir;
  int    stall_percent = 20;
  int    room_percent  = 5;
  int    seed          = 1;
  int    timeout       = 2_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic                 in_valid, in_ready, in_sos, in_eosym, in_abort;
  logic [WORD_BITS-1:0] in_llr;
  logic [4:0]           in_count;
  logic [7:0]           in_slot;
  logic                 pe_valid, pe_sos, pe_eos, pe_abort;
  logic [4:0]           pe_count;
  logic [WORD_BITS-1:0] pe_llr;
  logic [31:0]          pe_dest, pe_punct_dest, pe_ph, pe_punct_ph;
  logic [15:0]          pe_punct;
  abort_cause_t         pe_abort_cause;
  slot_params_t         pe_params;
  logic                 tbl_rd_en;
  logic [11:0]          tbl_rd_addr;
  logic [31:0]          tbl_rd_data;
  logic [15:0]          desc_valid;
  logic                 tables_valid, core_enable;
  logic                 desc_release;
  logic [3:0]           desc_release_entry;
  logic                 ring_room;
  logic [2:0]           field_room;
  logic                 input_open;
  logic                 flush;
  abort_cause_t         flush_cause;
  logic                 count_abort_idle, count_drop_word, last_abort_valid;
  logic [7:0]           last_abort_slot;
  abort_cause_t         last_abort_cause;

  uci_position_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_llr             (in_llr),
    .in_count           (in_count),
    .in_sos             (in_sos),
    .in_slot            (in_slot),
    .in_eosym           (in_eosym),
    .in_abort           (in_abort),
    .pe_valid           (pe_valid),
    .pe_count           (pe_count),
    .pe_llr             (pe_llr),
    .pe_dest            (pe_dest),
    .pe_punct           (pe_punct),
    .pe_punct_dest      (pe_punct_dest),
    .pe_ph              (pe_ph),
    .pe_punct_ph        (pe_punct_ph),
    .pe_sos             (pe_sos),
    .pe_eos             (pe_eos),
    .pe_abort           (pe_abort),
    .pe_abort_cause     (pe_abort_cause),
    .pe_params          (pe_params),
    .tbl_rd_en          (tbl_rd_en),
    .tbl_rd_addr        (tbl_rd_addr),
    .tbl_rd_data        (tbl_rd_data),
    .desc_valid         (desc_valid),
    .tables_valid       (tables_valid),
    .core_enable        (core_enable),
    .desc_release       (desc_release),
    .desc_release_entry (desc_release_entry),
    .ring_room          (ring_room),
    .field_room         (field_room),
    .flush              (flush),
    .flush_cause        (flush_cause),
    .input_open         (input_open),
    .count_abort_idle   (count_abort_idle),
    .count_drop_word    (count_drop_word),
    .last_abort_slot    (last_abort_slot),
    .last_abort_cause   (last_abort_cause),
    .last_abort_valid   (last_abort_valid)
  );

  // --------------------------------------------------------------------------
  // Table space with a two-cycle read
  // --------------------------------------------------------------------------
  logic [31:0] table_memory [4096];
  logic [31:0] read_stage;

  always_ff @(posedge clk) begin
    if (tbl_rd_en) read_stage <= table_memory[tbl_rd_addr];
    tbl_rd_data <= read_stage;
    if (desc_release) desc_valid[desc_release_entry] <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Vector files
  // --------------------------------------------------------------------------
  typedef struct {
    logic [3:0]           flags;
    logic [4:0]           count;
    logic [WORD_BITS-1:0] llr;
    logic [31:0]          dest;
    logic [15:0]          punct;
    logic [31:0]          punct_dest;
    logic [31:0]          ph;
    logic [31:0]          punct_ph;
    logic [7:0]           cause;
    logic [7:0]           slot;
  } item_t;

  item_t inputs [$];
  item_t expected [$];

  function automatic int open_file(input string name);
    int handle = $fopen({vector_dir, "/", name}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/%s", vector_dir, name);
    return handle;
  endfunction

  task automatic load_apb();
    int    handle = open_file("apb.hex");
    string line, kind, rebuilt;
    int    address, data, number = 0;
    while ($fgets(line, handle)) begin
      number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() > 0 && line[0] == "#") continue;
      if ($sscanf(line, "%s %h %h", kind, address, data) != 3 || kind != "W")
        $fatal(1, "apb.hex:%0d: cannot parse '%s'", number, line);
      rebuilt = $sformatf("W %04h %08h", address[15:0], data);
      if (rebuilt != line) $fatal(1, "apb.hex:%0d: cannot parse '%s'", number, line);
      if (address == 'h014) desc_valid[data[3:0]] = 1'b1;
      else if (address >= 'h100) table_memory[address[13:2]] = data;
    end
    $fclose(handle);
  endtask

  task automatic load_llr_in();
    int    handle = open_file("llr_in.hex");
    string line;
    int    number = 0;
    item_t item;
    while ($fgets(line, handle)) begin
      number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() > 0 && line[0] == "#") continue;
      item = '{default: '0};
      if ($sscanf(line, "%h %h %h %h", item.flags, item.slot, item.count, item.llr) != 4 ||
          $sformatf("%0h %02h %02h %032h", item.flags, item.slot, item.count, item.llr) != line ||
          item.count == 0 || item.count > 16 || item.flags > 7)
        $fatal(1, "llr_in.hex:%0d: cannot parse '%s'", number, line);
      inputs.push_back(item);
    end
    $fclose(handle);
  endtask

  task automatic load_pe_out();
    int    handle = open_file("pe_out.hex");
    string line;
    int    number = 0;
    item_t item;
    while ($fgets(line, handle)) begin
      number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() > 0 && line[0] == "#") continue;
      item = '{default: '0};
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h", item.flags, item.count, item.llr, item.dest,
                  item.punct, item.punct_dest, item.ph, item.punct_ph, item.cause) != 9 ||
          $sformatf("%0h %02h %032h %08h %04h %08h %08h %08h %02h", item.flags, item.count,
                    item.llr, item.dest, item.punct, item.punct_dest, item.ph, item.punct_ph,
                    item.cause) != line)
        $fatal(1, "pe_out.hex:%0d: cannot parse '%s'", number, line);
      expected.push_back(item);
    end
    $fclose(handle);
  endtask

  // Expected counter pulses, last abort and flush points
  typedef struct {
    int           ordinal;    // slot, counted by accepted in_sos words from 0
    int           words;      // words of that slot accepted before the flush
    abort_cause_t cause;
  } flush_t;

  int     expect_drop_words, expect_abort_idle, expect_aborts;
  int     expect_last_slot, expect_last_cause;
  flush_t flushes [$];

  task automatic load_expect();
    int     handle = open_file("expect.txt");
    string  line, name;
    int     number = 0, first, second, third, fields;
    bit     ok;
    bit     [3:0] seen = '0;
    while ($fgets(line, handle)) begin
      number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() > 0 && line[0] == "#") continue;
      void'($sscanf(line, "%s", name));
      fields = (name == "last_abort") ? 3 : (name == "flush") ? 4 : 2;
      case (fields)
        2:       ok = $sscanf(line, "%s %h", name, first) == 2 &&
                      $sformatf("%s %0h", name, first) == line;
        3:       ok = $sscanf(line, "%s %h %h", name, first, second) == 3 &&
                      $sformatf("%s %0h %0h", name, first, second) == line;
        default: ok = $sscanf(line, "%s %h %h %h", name, first, second, third) == 4 &&
                      $sformatf("%s %0h %0h %0h", name, first, second, third) == line;
      endcase
      if (!ok) $fatal(1, "expect.txt:%0d: cannot parse '%s'", number, line);
      case (name)
        "drop_words": begin
          expect_drop_words = first;
          seen[0] = 1'b1;
        end
        "abort_idle": begin
          expect_abort_idle = first;
          seen[1] = 1'b1;
        end
        "aborts": begin
          expect_aborts = first;
          seen[2] = 1'b1;
        end
        "last_abort": begin
          expect_last_slot  = first;
          expect_last_cause = second;
          seen[3] = 1'b1;
        end
        "flush":   flushes.push_back('{ordinal: first, words: second, cause: abort_cause_t'(third)});
        default:   $fatal(1, "expect.txt:%0d: cannot parse '%s'", number, line);
      endcase
    end
    $fclose(handle);
    if (seen != '1) $fatal(1, "expect.txt: a count line is missing");
  endtask

  // --------------------------------------------------------------------------
  // Input driver
  // --------------------------------------------------------------------------
  int    sent = 0;
  int    first_accept = -1;
  int    last_accept  = 0;
  int    cycle_count  = 0;
  int    held_cycles  = 0;
  int    held_running = 0;
  int    hold_limit   = -1;
  logic  word_abort;

  always_comb in_abort = in_valid && in_ready && word_abort;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycle_count <= cycle_count + 1;
      if (in_valid && in_ready) begin
        sent        <= sent + 1;
        last_accept <= cycle_count;
        if (first_accept < 0) first_accept <= cycle_count;
      end
      if (in_valid && !in_ready) held_cycles <= held_cycles + 1;
      if (in_valid && !in_ready && first_accept >= 0) held_running <= held_running + 1;
      ring_room  <= ($urandom_range(99) >= room_percent);
      field_room <= {($urandom_range(99) >= room_percent), ($urandom_range(99) >= room_percent),
                     ($urandom_range(99) >= room_percent)};
    end
  end

  always_ff @(posedge clk) begin
    int next;
    next = (in_valid && in_ready) ? sent + 1 : sent;
    if (!rst_n || next >= inputs.size() ||
        (!(in_valid && !in_ready) && $urandom_range(99) < stall_percent)) begin
      in_valid   <= 1'b0;
    end else begin
      in_valid   <= 1'b1;
      in_llr     <= inputs[next].llr;
      in_count   <= inputs[next].count;
      in_sos     <= inputs[next].flags[0];
      in_eosym   <= inputs[next].flags[1];
      word_abort <= inputs[next].flags[2];
      in_slot    <= inputs[next].slot;
    end
  end

  // Flush for three cycles after the given word of the given slot
  int sos_count = 0;
  int slot_accepts = 0;
  int flush_cycles = 0;
  int next_flush = 0;

  assign flush = flush_cycles != 0;

  always_ff @(posedge clk) begin
    int ordinal, words;
    ordinal = sos_count;
    words   = slot_accepts;
    if (rst_n && in_valid && in_ready) begin
      if (in_sos) begin
        ordinal = sos_count + 1;
        words   = 1;
      end else begin
        words   = slot_accepts + 1;
      end
    end
    sos_count    <= ordinal;
    slot_accepts <= words;
    if (flush_cycles != 0) flush_cycles <= flush_cycles - 1;
    if (rst_n && in_valid && in_ready && next_flush < flushes.size() &&
        flushes[next_flush].ordinal == ordinal - 1 && flushes[next_flush].words == words) begin
      flush_cycles <= 3;
      flush_cause  <= flushes[next_flush].cause;
      next_flush   <= next_flush + 1;
    end
  end

  // Counter pulses
  int drop_words = 0;
  int abort_idle = 0;
  int aborts = 0;
  int last_slot = -1;
  int last_cause = -1;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (count_drop_word)  drop_words <= drop_words + 1;
      if (count_abort_idle) abort_idle <= abort_idle + 1;
      if (last_abort_valid) begin
        aborts     <= aborts + 1;
        last_slot  <= int'(last_abort_slot);
        last_cause <= int'(last_abort_cause);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------
  int checked = 0;
  int errors  = 0;

  always_ff @(posedge clk) begin
    item_t want;
    logic [3:0] flags;
    if (rst_n && (pe_valid || pe_sos || pe_eos || pe_abort)) begin
      flags = {pe_valid, pe_abort, pe_eos, pe_sos};
      if (checked >= expected.size()) begin
        if (errors < 10) $display("FAIL extra output flags %h at %0t", flags, $time);
        errors++;
      end else begin
        want = expected[checked];
        if (flags != want.flags || pe_count != want.count || pe_llr != want.llr ||
            pe_dest != want.dest || pe_punct != want.punct ||
            pe_punct_dest != want.punct_dest || pe_ph != want.ph ||
            pe_punct_ph != want.punct_ph ||
            (pe_abort && pe_abort_cause != want.cause)) begin
          if (errors < 10) begin
            $display("FAIL output %0d at %0t", checked, $time);
            $display("  got  %0h %02h %032h %08h %04h %08h %08h %08h %02h", flags, pe_count, pe_llr,
                     pe_dest, pe_punct, pe_punct_dest, pe_ph, pe_punct_ph,
                     pe_abort ? pe_abort_cause : 8'd0);
            $display("  want %0h %02h %032h %08h %04h %08h %08h %08h %02h", want.flags, want.count,
                     want.llr, want.dest, want.punct, want.punct_dest, want.ph, want.punct_ph,
                     want.cause);
          end
          errors++;
        end
      end
      checked <= checked + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Planner time
  // --------------------------------------------------------------------------
  // Cycles from the planner leaving idle to a ready plan, longest of the run
  int plan_cycles = 0;
  int plan_longest = 0;

  always_ff @(posedge clk) begin
    if (!rst_n || dut.u_planner.state == dut.u_planner.IDLE) begin
      plan_cycles <= 0;
    end else if (!dut.plan_ready) begin
      plan_cycles <= plan_cycles + 1;
    end else if (plan_cycles != 0) begin
      if (plan_cycles > plan_longest) plan_longest <= plan_cycles;
      plan_cycles <= 0;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) $fatal(1, "no +vectors=<dir>");
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("room=%d", room_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hold_limit=%d", hold_limit));
    void'($urandom(seed));

    desc_valid   = '0;
    tables_valid = 1'b0;
    core_enable  = 1'b0;
    in_valid     = 1'b0;
    word_abort   = 1'b0;
    ring_room    = 1'b1;
    field_room   = '1;
    load_apb();
    load_llr_in();
    load_pe_out();
    load_expect();
    flush_cause = ABORT_FLUSH;
    if (expected.size() == 0 || inputs.size() == 0) $fatal(1, "empty vector files");

    repeat (4) @(posedge clk);
    rst_n        = 1'b1;
    tables_valid = 1'b1;
    core_enable  = 1'b1;

    for (int cycle = 0; cycle < timeout; cycle++) begin
      @(posedge clk);
      if (sent >= inputs.size() && checked >= expected.size()) break;
    end
    repeat (40) @(posedge clk);

    if (sent < inputs.size() || checked < expected.size()) begin
      $display("FAIL timeout: %0d of %0d words sent, %0d of %0d outputs seen",
               sent, inputs.size(), checked, expected.size());
      errors++;
    end
    $display("input: %0d words in %0d cycles, %0d cycles held by in_ready",
             sent, last_accept - first_accept + 1, held_cycles);
    $display("planner: longest plan %0d cycles", plan_longest);
    if (next_flush != flushes.size()) begin
      $display("FAIL %0d of %0d flushes applied", next_flush, flushes.size());
      errors++;
    end
    if (drop_words != expect_drop_words || abort_idle != expect_abort_idle ||
        aborts != expect_aborts) begin
      $display("FAIL counter pulses: DROP_WORDS %0d want %0d, ABORT_IDLE %0d want %0d, aborts %0d want %0d",
               drop_words, expect_drop_words, abort_idle, expect_abort_idle, aborts,
               expect_aborts);
      errors++;
    end
    if (expect_aborts != 0 && (last_slot != expect_last_slot || last_cause != expect_last_cause)) begin
      $display("FAIL LAST_ABORT slot %02h cause %0d, want slot %02h cause %0d",
               last_slot, last_cause, expect_last_slot, expect_last_cause);
      errors++;
    end
    if (hold_limit >= 0 && held_running > hold_limit) begin
      $display("FAIL input held %0d cycles after the first word, limit %0d",
               held_running, hold_limit);
      errors++;
    end
    if (errors == 0) $display("PASS %0d outputs checked", checked);
    else             $display("FAIL %0d errors in %0d outputs", errors, checked);
    $finish;
  end

endmodule
