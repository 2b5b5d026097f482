// ============================================================================
// tb_small_fold.sv : small-block fold bench against model records
// ============================================================================

`timescale 1ns/1ps

module tb_small_fold;
  import uci_pkg::*;

  localparam int DRAIN_WAIT = 60000;
  localparam int END_QUIET  = 2000;

  // ==========================================================================
  // Clock, reset and run state
  // ==========================================================================
  logic   clk   = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  string case_name;
  int    errors        = 0;
  int    show_errors   = 12;
  int    ready_percent = 70;
  int    hold_mode     = 0;   // 0 random, 1 held low, 2 always ready

  task automatic fail(string message);
    errors++;
    if (errors <= show_errors)
      $display("ERROR %s cycle %0d: %s", case_name, cycle, message);
  endtask

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic                 flush      = 1'b0;
  int                   flush_left = 0;
  logic                 xb_valid   = 1'b0;
  logic [4:0]           xb_count   = '0;
  logic [WORD_BITS-1:0] xb_llr     = '0;
  logic [2*LANES-1:0]   xb_ph      = '0;
  logic                 xb_sos     = 1'b0;
  logic                 xb_eos     = 1'b0;
  logic                 xb_abort   = 1'b0;
  logic [SLOT_BITS-1:0] xb_slot    = '0;
  code_t                xb_code    = CODE_NONE;

  logic                 fo_valid;
  logic                 fo_ready = 1'b0;
  logic [WORD_BITS-1:0] fo_llr;
  logic [4:0]           fo_count;
  logic                 fo_last;
  logic [SLOT_BITS-1:0] fo_slot;

  logic [SLOT_BITS-1:0] next_slot;
  code_t                next_code;

  uci_small_fold #(
    .DEPTH (16)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (1'b0),
    .flush       (flush),
    .xb_valid    (xb_valid),
    .xb_count    (xb_count),
    .xb_llr      (xb_llr),
    .xb_ph       (xb_ph),
    .xb_sos      (xb_sos),
    .xb_eos      (xb_eos),
    .xb_abort    (xb_abort),
    .xb_slot     (xb_slot),
    .xb_code     (xb_code),
    .fo_valid    (fo_valid),
    .fo_ready    (fo_ready),
    .fo_llr      (fo_llr),
    .fo_count    (fo_count),
    .fo_last     (fo_last),
    .fo_slot     (fo_slot)
  );

  // ==========================================================================
  // Expected records and output check
  // ==========================================================================
  logic [SLOT_BITS-1:0] expect_slot  [$];
  logic                 expect_last  [$];
  logic [4:0]           expect_count [$];
  logic [WORD_BITS-1:0] expect_llr   [$];
  int                   received = 0;

  function automatic logic [WORD_BITS-1:0] lane_mask(int count);
    logic [WORD_BITS-1:0] mask;
    mask = '0;
    for (int lane = 0; lane < count; lane++)
      mask[8*lane +: 8] = 8'hFF;
    return mask;
  endfunction

  always @(posedge clk) begin
    if (rst_n && fo_valid && fo_ready) begin
      if (received >= expect_slot.size()) begin
        fail($sformatf("word beyond the %0d expected, slot %02x count %0d llr %032x",
                       expect_slot.size(), fo_slot, fo_count, fo_llr));
      end else if (fo_slot !== expect_slot[received] || fo_last !== expect_last[received] ||
                   fo_count !== expect_count[received] ||
                   (fo_llr & lane_mask(expect_count[received])) !== expect_llr[received]) begin
        fail($sformatf("word %0d: got slot %02x last %0d count %0d llr %032x, expected slot %02x last %0d count %0d llr %032x",
                       received, fo_slot, fo_last, fo_count, fo_llr, expect_slot[received],
                       expect_last[received], expect_count[received], expect_llr[received]));
      end
      received <= received + 1;
    end
  end

  // Flush pulse and output ready, set between edges
  always @(negedge clk) begin
    flush <= flush_left > 0;
    if (flush_left > 0)
      flush_left <= flush_left - 1;
    case (hold_mode)
      1:       fo_ready <= 1'b0;
      2:       fo_ready <= 1'b1;
      default: fo_ready <= $urandom_range(99) < ready_percent;
    endcase
  end

  // ==========================================================================
  // File reading
  // ==========================================================================
  function automatic string chomp(string text);
    while (text.len() > 0 && (text[text.len()-1] == "\n" || text[text.len()-1] == "\r"))
      text = text.substr(0, text.len() - 2);
    return text;
  endfunction

  // A line holds a letter and then exactly the given number of hexadecimal
  // fields, each after one space
  function automatic bit well_formed(string text, int fields);
    int count = 0;
    if (text.len() < 3 || text[0] < "A" || text[0] > "Z" || text[1] != " ")
      return 0;
    for (int i = 1; i < text.len(); i++) begin
      byte ch = text[i];
      if (ch == " ") begin
        if (i == text.len() - 1 || text[i+1] == " ")
          return 0;
        count++;
      end else if (!((ch >= "0" && ch <= "9") || (ch >= "a" && ch <= "f") ||
                     (ch >= "A" && ch <= "F"))) begin
        return 0;
      end
    end
    return count == fields;
  endfunction

  task automatic load_expect(string path);
    int    file;
    int    number = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      logic [7:0]           slot, last, count;
      logic [WORD_BITS-1:0] llr;
      number++;
      line = chomp(line);
      if (line.len() > 0 && line[0] == "#")
        continue;
      if (!well_formed(line, 4) || line[0] != "O" ||
          $sscanf(line, "O %h %h %h %h", slot, last, count, llr) != 4 ||
          last > 1 || count == 0 || count > 16) begin
        fail($sformatf("%s:%0d: cannot parse '%s'", path, number, line));
        continue;
      end
      expect_slot.push_back(slot);
      expect_last.push_back(last[0]);
      expect_count.push_back(count[4:0]);
      expect_llr.push_back(llr);
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Drive helpers, all changes between clock edges
  // ==========================================================================
  task automatic clear();
    xb_valid = 1'b0;
    xb_sos   = 1'b0;
    xb_eos   = 1'b0;
    xb_abort = 1'b0;
    xb_count = '0;
  endtask

  task automatic idle();
    @(negedge clk);
    clear();
  endtask

  // Slot number and code change only at a slot start and hold until the next
  task automatic drive_word(logic [2:0] flags, logic [4:0] count, logic [2*LANES-1:0] ph,
                            logic [WORD_BITS-1:0] llr);
    @(negedge clk);
    if (flags[0]) begin
      xb_slot = next_slot;
      xb_code = next_code;
    end
    xb_valid = 1'b1;
    xb_count = count;
    xb_ph    = ph;
    xb_llr   = llr;
    xb_sos   = flags[0];
    xb_eos   = flags[1];
    xb_abort = flags[2];
  endtask

  task automatic wait_drain(int words);
    int waited = 0;
    idle();
    while (received < words && waited < DRAIN_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (received < words)
      fail($sformatf("output stopped at word %0d of %0d", received, words));
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic run_stimulus(string path);
    int    file;
    int    number = 0;
    bit    ended  = 0;
    int    repeat_count = 0;
    int    block_size   = 0;
    logic [2:0]           block_flags [$];
    logic [4:0]           block_count [$];
    logic [2*LANES-1:0]   block_ph    [$];
    logic [WORD_BITS-1:0] block_llr   [$];
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!ended && $fgets(line, file) > 0) begin
      logic [31:0]          a, b, c;
      logic [WORD_BITS-1:0] llr;
      bit                   bad = 0;
      number++;
      line = chomp(line);
      if (line.len() > 0 && line[0] == "#")
        continue;
      if (line == "E" && block_size == 0) begin
        ended = 1;
        continue;
      end
      if (line.len() == 0 || (block_size > 0 && line[0] != "W")) begin
        bad = 1;
      end else begin
        case (line[0])
          "W": begin
            if (!well_formed(line, 4) ||
                $sscanf(line, "W %h %h %h %h", a, b, c, llr) != 4 || a > 7 || b > 16)
              bad = 1;
            else if (block_size > 0) begin
              block_flags.push_back(a[2:0]);
              block_count.push_back(b[4:0]);
              block_ph.push_back(c);
              block_llr.push_back(llr);
              if (block_flags.size() == block_size) begin
                for (int pass = 0; pass < repeat_count; pass++)
                  for (int word = 0; word < block_size; word++)
                    drive_word(block_flags[word], block_count[word], block_ph[word],
                               block_llr[word]);
                block_size = 0;
              end
            end else
              drive_word(a[2:0], b[4:0], c, llr);
          end
          "P": begin
            if (!well_formed(line, 2) || $sscanf(line, "P %h %h", a, b) != 2 ||
                a == 0 || b == 0 || block_size > 0)
              bad = 1;
            else begin
              repeat_count = int'(a);
              block_size   = int'(b);
              block_flags.delete();
              block_count.delete();
              block_ph.delete();
              block_llr.delete();
            end
          end
          "S": begin
            if (!well_formed(line, 2) || $sscanf(line, "S %h %h", a, b) != 2 || b > 4)
              bad = 1;
            else begin
              next_slot = a[7:0];
              next_code = code_t'(b[2:0]);
            end
          end
          "G": begin
            if (!well_formed(line, 1) || $sscanf(line, "G %h", a) != 1)
              bad = 1;
            else
              repeat (int'(a)) idle();
          end
          "D": begin
            if (!well_formed(line, 1) || $sscanf(line, "D %h", a) != 1)
              bad = 1;
            else
              wait_drain(int'(a));
          end
          "H": begin
            if (!well_formed(line, 1) || $sscanf(line, "H %h", a) != 1 || a > 2)
              bad = 1;
            else
              hold_mode = int'(a);
          end
          "F": begin
            if (!well_formed(line, 1) || $sscanf(line, "F %h", a) != 1 || a == 0)
              bad = 1;
            else
              flush_left = int'(a);
          end
          default: bad = 1;
        endcase
      end
      if (bad) begin
        fail($sformatf("%s:%0d: cannot parse '%s'", path, number, line));
        break;
      end
    end
    $fclose(file);
    if (!ended)
      fail($sformatf("%s has no end line", path));
    if (block_size > 0)
      fail($sformatf("%s ends inside a repeated block", path));
    idle();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string stim_path, expect_path;
    int    seed = 1;

    if (!$value$plusargs("case=%s", case_name)) case_name = "unnamed";
    if (!$value$plusargs("stim=%s", stim_path)) stim_path = "";
    if (!$value$plusargs("expect=%s", expect_path)) expect_path = "";
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("show=%d", show_errors));
    void'($urandom(seed));

    load_expect(expect_path);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    run_stimulus(stim_path);
    wait_drain(expect_slot.size());
    repeat (END_QUIET) @(negedge clk);
    if (received != expect_slot.size())
      fail($sformatf("%0d words out, expected %0d", received, expect_slot.size()));

    if (errors == 0)
      $display("PASS %s (%0d words, %0d cycles)", case_name, expect_slot.size(), cycle);
    else
      $display("FAIL %s (%0d errors)", case_name, errors);
    $finish;
  end

endmodule
