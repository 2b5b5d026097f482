// ============================================================================
// tb_field.sv : smoke bench of the polar field buffer and unit
// ============================================================================

module tb_field;
  import uci_pkg::*;

  localparam int FIELD    = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------
  typedef struct {
    int            slot;
    int            two_blocks;
    int            mode;
    int            log2_n;
    int            e_block;
    int            llrs;
    int            abort_word;
    int            flush_delay;
    logic [159:0]  pattern;
    int            first_word;
    int            words;
    int            first_out;
    int            outs;
  } case_t;

  case_t           cases[$];
  int              word_count[$];
  logic [127:0]    word_llr[$];
  logic [127:0]    expected[$];
  int              errors = 0;

  task automatic fail(input string message);
    if (errors < 20)
      $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  task automatic read_cases(input string path);
    int     file, fields, count;
    string  line;
    case_t  entry;
    logic [127:0] llr;
    int     pattern [32];
    int     open = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      case (line[0])
        "C": begin
          fields = $sscanf(line, "C %h %h %h %h %h %h %h %h", entry.slot, entry.two_blocks, entry.mode,
                           entry.log2_n, entry.e_block, entry.llrs, entry.abort_word, entry.flush_delay);
          if (fields != 8) fail($sformatf("bad case line: %s", line));
          entry.first_word = word_count.size();
          entry.first_out  = expected.size();
          entry.words      = 0;
          entry.outs       = 0;
          open = 1;
        end
        "P": begin
          fields = $sscanf(line, "P %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                           pattern[0], pattern[1], pattern[2], pattern[3], pattern[4], pattern[5],
                           pattern[6], pattern[7], pattern[8], pattern[9], pattern[10], pattern[11],
                           pattern[12], pattern[13], pattern[14], pattern[15], pattern[16], pattern[17],
                           pattern[18], pattern[19], pattern[20], pattern[21], pattern[22], pattern[23],
                           pattern[24], pattern[25], pattern[26], pattern[27], pattern[28], pattern[29],
                           pattern[30], pattern[31]);
          if (fields != 32) fail($sformatf("bad pattern line: %s", line));
          for (int index = 0; index < 32; index++)
            entry.pattern[5*index +: 5] = 5'(pattern[index]);
        end
        "W": begin
          fields = $sscanf(line, "W %h %h", count, llr);
          if (fields != 2) fail($sformatf("bad word line: %s", line));
          word_count.push_back(count);
          word_llr.push_back(llr);
          entry.words++;
        end
        "O": begin
          fields = $sscanf(line, "O %h", llr);
          if (fields != 1) fail($sformatf("bad output line: %s", line));
          expected.push_back(llr);
          entry.outs++;
        end
        "E": begin
          if (!open) fail("case end without a case");
          cases.push_back(entry);
          open = 0;
        end
        default: fail($sformatf("unparsed line: %s", line));
      endcase
    end
    $fclose(file);
    if (open) fail("file ends inside a case");
    if (cases.size() == 0) fail("no cases");
  endtask

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                  flush = 1'b0;
  logic                  xb_valid = 1'b0;
  logic [4:0]            xb_count = '0;
  logic [WORD_BITS-1:0]  xb_llr = '0;
  logic                  xb_sos = 1'b0;
  logic                  xb_eos = 1'b0;
  logic                  xb_abort = 1'b0;
  slot_params_t          xb_params = '0;
  logic                  field_room;
  logic [159:0]          subblock_pattern = '0;

  logic [1:0]            ecc_corrected, ecc_failed;
  logic                  fo_valid, fo_last;
  logic                  fo_ready = 1'b1;
  logic [WORD_BITS-1:0]  fo_llr;
  logic [4:0]            fo_count;
  logic [SLOT_BITS-1:0]  fo_slot;

  uci_field_unit #(.FIELD(FIELD)) dut (
    .clk, .rst_n, .scan_enable(1'b0), .flush,
    .xb_valid, .xb_count, .xb_llr, .xb_sos, .xb_eos, .xb_abort, .xb_params,
    .field_room, .subblock_pattern,
    .fo_valid, .fo_ready, .fo_llr, .fo_count, .fo_last, .fo_slot,
    .ecc_corrected, .ecc_failed
  );

  // Job handoff inside the unit
  wire                   job_take   = dut.job_take;
  wire                   job_half   = dut.job_half;
  field_params_t         job_params;
  assign job_params = dut.job_params;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  longint cycle = 0;
  longint end_cycle [int];
  longint last_cycle [int];
  int     driven = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic drive_case(input case_t entry);
    int waited = 0;
    while (!field_room && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (!field_room) fail($sformatf("no field room for slot %0d", entry.slot));
    for (int word = 0; word < entry.words; word++) begin
      int  count;
      logic last, abort;
      count = word_count[entry.first_word + word];
      last  = word == entry.words - 1;
      abort = entry.abort_word == word + 1;
      xb_valid  <= count != 0;
      xb_count  <= 5'(count);
      xb_llr    <= word_llr[entry.first_word + word];
      xb_sos    <= word == 0;
      xb_eos    <= last && !abort;
      xb_abort  <= abort;
      xb_params <= '0;
      if (word == 0) begin
        slot_params_t params;
        params = '0;
        params.slot = SLOT_BITS'(entry.slot);
        params.csi1.code       = CODE_POLAR;
        params.csi1.two_blocks = entry.two_blocks[0];
        params.csi1.mode       = polar_mode_t'(entry.mode);
        params.csi1.log2_n     = 4'(entry.log2_n);
        params.csi1.e_block    = 14'(entry.e_block);
        params.csi1.e_total    = 21'(entry.llrs);
        xb_params <= params;
      end
      @(posedge clk);
      if (last || abort) begin
        end_cycle[entry.slot] = cycle;
        break;
      end
    end
    xb_valid <= 1'b0;
    xb_sos   <= 1'b0;
    xb_eos   <= 1'b0;
    xb_abort <= 1'b0;
  endtask

  // Non-polar slot, ignored by the buffer
  task automatic drive_other_slot();
    slot_params_t params;
    params = '0;
    params.slot      = 8'hEE;
    params.csi1.code = CODE_RM;
    xb_params <= params;
    xb_sos    <= 1'b1;
    xb_valid  <= 1'b1;
    xb_count  <= 5'd16;
    xb_llr    <= {16{8'h55}};
    @(posedge clk);
    xb_sos    <= 1'b0;
    xb_eos    <= 1'b1;
    @(posedge clk);
    xb_valid  <= 1'b0;
    xb_eos    <= 1'b0;
  endtask

  // Pattern of the case that the unit takes
  int taken = 0;

  always @(posedge clk) begin
    if (job_take) begin
      int index;
      index = taken;
      while (index < cases.size() && cases[index].abort_word != 0) index++;
      if (index < cases.size()) subblock_pattern <= cases[index].pattern;
      taken = index + 1;
    end
  end

  // Bit errors in the first word of the half, before the unit reads it
  int injected_single = 0;
  int injected_double = 0;

  always @(posedge clk) begin
    if (job_take && job_params.e_block >= 14'd64) begin
      automatic int row = job_half ? 1024 : 0;
      if (injected_single < 3) begin
        dut.buffer.g_bank[0].sram.array[row][9 * injected_single] <=
          ~dut.buffer.g_bank[0].sram.array[row][9 * injected_single];
        injected_single++;
      end else if (injected_double < 1) begin
        dut.buffer.g_bank[0].sram.array[row][65:64] <= ~dut.buffer.g_bank[0].sram.array[row][65:64];
        injected_double++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------
  int flushes = 0;
  int corrected_total = 0;
  int failed_total = 0;
  int checked_words = 0;

  always @(posedge clk) begin
    corrected_total += int'(ecc_corrected);
    failed_total    += int'(ecc_failed);
  end

  // The first record leaves without stalls, so its latency can be read off
  int records_seen = 0;

  always @(posedge clk) begin
    if (fo_valid && fo_ready && fo_last) records_seen++;
    fo_ready <= (records_seen == 0) ? 1'b1 : ($urandom_range(3) != 0);
  end

  initial begin : check
    int case_index = 0;
    int out_index = 0;
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      if (fo_valid && fo_ready) begin
        while (case_index < cases.size() && cases[case_index].outs == 0) case_index++;
        if (case_index >= cases.size()) begin
          fail("record word beyond the expected ones");
        end else begin
          automatic case_t entry = cases[case_index];
          automatic logic [127:0] want = expected[entry.first_out + out_index];
          if (fo_llr !== want)
            fail($sformatf("slot %0d word %0d got %h want %h", entry.slot, out_index, fo_llr, want));
          if (fo_count !== 5'd16 || fo_slot !== SLOT_BITS'(entry.slot))
            fail($sformatf("slot %0d word %0d count %0d slot %0d", entry.slot, out_index, fo_count, fo_slot));
          if (fo_last !== (out_index == entry.outs - 1))
            fail($sformatf("slot %0d word %0d last %b", entry.slot, out_index, fo_last));
          checked_words++;
          out_index++;
          if (out_index == entry.outs) begin
            last_cycle[entry.slot] = cycle;
            out_index = 0;
            case_index++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    string path;
    int    expected_words = 0;

    if (!$value$plusargs("cases=%s", path)) path = "cases.txt";
    read_cases(path);
    foreach (cases[index]) expected_words += cases[index].outs;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (300) @(posedge clk);

    foreach (cases[index]) begin
      if (cases[index].flush_delay != 0) begin
        automatic int previous_words = 0;
        automatic int waited = 0;
        for (int earlier = 0; earlier < index; earlier++) previous_words += cases[earlier].outs;
        while ((checked_words != previous_words || dut.core.state != dut.core.S_IDLE) && waited < 100000) begin
          @(posedge clk);
          waited++;
        end
        if (waited == 100000) fail($sformatf("unit not idle before flush slot %0d", cases[index].slot));
        drive_case(cases[index]);
        repeat (cases[index].flush_delay) @(posedge clk);
        flush <= 1'b1;
        @(posedge clk);
        flush <= 1'b0;
        flushes++;
        continue;
      end
      drive_case(cases[index]);
      if (index == 3) drive_other_slot();
      repeat ($urandom_range(3)) @(posedge clk);
    end

    fork
      wait (checked_words == expected_words);
      repeat (200000) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);

    if (checked_words != expected_words)
      fail($sformatf("%0d of %0d record words seen", checked_words, expected_words));
    if (corrected_total < injected_single || injected_single == 0)
      fail($sformatf("%0d corrected words for %0d single errors", corrected_total, injected_single));
    if (failed_total < injected_double || injected_double == 0)
      fail($sformatf("%0d failed words for %0d double errors", failed_total, injected_double));

    foreach (cases[index])
      if (cases[index].outs != 0 && last_cycle.exists(cases[index].slot) && index < 2)
        $display("slot %0d: E %0d C %0d N %0d, last record word %0d cycles after the last LLR",
                 cases[index].slot, cases[index].e_block, cases[index].two_blocks + 1,
                 1 << cases[index].log2_n,
                 last_cycle[cases[index].slot] - end_cycle[cases[index].slot]);
    $display("%0d cases, %0d flushed, %0d record words, ECC corrected %0d failed %0d",
             cases.size(), flushes, checked_words, corrected_total, failed_total);
    if (errors == 0) $display("PASS tb_field");
    else             $display("FAIL tb_field: %0d errors", errors);
    $finish;
  end

endmodule
