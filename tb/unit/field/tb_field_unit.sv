// ============================================================================
// tb_field_unit.sv : polar field unit bench against model records
// ============================================================================

`timescale 1ns/1ps

module tb_field_unit;
  import uci_pkg::*;

  localparam int UNITS      = 3;
  localparam int BANKS      = 2;
  localparam int ROOM_WAIT  = 20000;
  localparam int HOLD_LIMIT = 2000;
  localparam int DRAIN_WAIT = 60000;
  localparam int END_QUIET  = 3000;
  localparam int SOS_SPACING = 4;

  // ==========================================================================
  // Clock, reset and run state
  // ==========================================================================
  logic   clk   = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  string case_name;
  int    errors = 0;
  int    show_errors = 12;
  int    ready_percent = 70;
  int    hold_mode = 0;       // 0 random, 1 held low, 2 always ready

  task automatic fail(string message);
    errors++;
    if (errors <= show_errors)
      $display("ERROR %s cycle %0d: %s", case_name, cycle, message);
  endtask

  // ==========================================================================
  // Stimulus signals
  // ==========================================================================
  logic                 flush    = 1'b0;
  int                   flush_left = 0;
  longint               last_sos   = -100;
  logic                 xb_valid = 1'b0;
  logic [4:0]           xb_count = '0;
  logic [WORD_BITS-1:0] xb_llr   = '0;
  logic                 xb_sos   = 1'b0;
  logic                 xb_eos   = 1'b0;
  logic                 xb_abort = 1'b0;
  logic [32*5-1:0]      pattern;
  slot_params_t         params [UNITS];

  field_params_t        target;
  logic [SLOT_BITS-1:0] target_slot;

  // ==========================================================================
  // Units, one per FIELD value
  // ==========================================================================
  logic [UNITS-1:0]                 fo_valid;
  logic [UNITS-1:0]                 fo_ready = '0;
  logic [UNITS-1:0][WORD_BITS-1:0]  fo_llr;
  logic [UNITS-1:0][4:0]            fo_count;
  logic [UNITS-1:0]                 fo_last;
  logic [UNITS-1:0][SLOT_BITS-1:0]  fo_slot;
  logic [UNITS-1:0]                 field_room;
  logic [UNITS-1:0][1:0]            ecc_corrected;
  logic [UNITS-1:0][1:0]            ecc_failed;

  // ECC injection state, per unit
  int                   inject_kind = 0;
  logic [UNITS-1:0]     inject_armed = '0;
  logic [UNITS-1:0]     inject_done  = '0;
  int                   inject_bank   [UNITS];
  logic [10:0]          inject_addr   [UNITS];
  logic [71:0]          inject_word   [UNITS];
  logic [71:0]          inject_mask   [UNITS];
  int                   inject_reads  [UNITS];
  int                   events_corrected [UNITS];
  int                   events_failed    [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    uci_field_unit #(
      .FIELD (unit)
    ) dut (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_enable      (1'b0),
      .flush            (flush),
      .xb_valid         (xb_valid),
      .xb_count         (xb_count),
      .xb_llr           (xb_llr),
      .xb_sos           (xb_sos),
      .xb_eos           (xb_eos),
      .xb_abort         (xb_abort),
      .xb_params        (params[unit]),
      .field_room       (field_room[unit]),
      .subblock_pattern (pattern),
      .fo_valid         (fo_valid[unit]),
      .fo_ready         (fo_ready[unit]),
      .fo_llr           (fo_llr[unit]),
      .fo_count         (fo_count[unit]),
      .fo_last          (fo_last[unit]),
      .fo_slot          (fo_slot[unit]),
      .ecc_corrected    (ecc_corrected[unit]),
      .ecc_failed       (ecc_failed[unit])
    );

    // Buffer RAM ports, observed to place and count the injected error
    logic [BANKS-1:0]       bank_write;
    logic [BANKS-1:0]       bank_read;
    logic [BANKS-1:0][10:0] bank_write_addr;
    logic [BANKS-1:0][10:0] bank_read_addr;
    logic [BANKS-1:0][71:0] bank_write_data;
    logic [BANKS-1:0]       bank_flip;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign bank_write[bank]      = dut.buffer.g_bank[bank].sram.wr_en;
      assign bank_write_addr[bank] = dut.buffer.g_bank[bank].sram.wr_addr;
      assign bank_write_data[bank] = dut.buffer.g_bank[bank].sram.wr_data;
      assign bank_read[bank]       = dut.buffer.g_bank[bank].sram.rd_en;
      assign bank_read_addr[bank]  = dut.buffer.g_bank[bank].sram.rd_addr;

      // The storage is changed between clock edges, after the write landed
      always @(negedge clk) begin
        if (bank_flip[bank])
          dut.buffer.g_bank[bank].sram.array[inject_addr[unit]] =
            dut.buffer.g_bank[bank].sram.array[inject_addr[unit]] ^ inject_mask[unit];
      end
    end

    logic [7:0] check_bits;

    uci_secded_encode reference_encode (
      .data  (inject_word[unit][63:0]),
      .check (check_bits)
    );

    // Capture the first buffer write after arming
    always @(posedge clk) begin
      bank_flip <= '0;
      if (inject_armed[unit] && !inject_done[unit]) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (bank_write[bank] && !inject_done[unit]) begin
            inject_done[unit] = 1'b1;
            inject_bank[unit] = bank;
            inject_addr[unit] = bank_write_addr[bank];
            inject_word[unit] = bank_write_data[bank];
            bank_flip[bank]  <= 1'b1;
          end
        end
      end
      if (inject_done[unit]) begin
        if (bank_read[inject_bank[unit]] && bank_read_addr[inject_bank[unit]] == inject_addr[unit])
          inject_reads[unit]++;
      end
      events_corrected[unit] += int'(ecc_corrected[unit]);
      events_failed[unit]    += int'(ecc_failed[unit]);
    end
  end

  // ==========================================================================
  // Expected records
  // ==========================================================================
  logic [SLOT_BITS-1:0] expect_slot  [$];
  logic                 expect_last  [$];
  logic [4:0]           expect_count [$];
  logic [WORD_BITS-1:0] expect_llr   [$];
  int                   received [UNITS];

  // Latency of marked slots, from the last input word to fo_last of unit 0
  int     latency_budget = 0;
  logic [SLOT_BITS-1:0] latency_slot;
  longint latency_start = -1;
  logic   latency_open  = 1'b0;

  function automatic logic [WORD_BITS-1:0] lane_mask(int count);
    logic [WORD_BITS-1:0] mask = '0;
    for (int lane = 0; lane < count; lane++)
      mask[8*lane +: 8] = 8'hFF;
    return mask;
  endfunction

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_check
    always @(posedge clk) begin
      if (rst_n && fo_valid[unit] && fo_ready[unit]) begin
        int index;
        index = received[unit];
        if (index >= expect_slot.size()) begin
          fail($sformatf("unit %0d: word beyond the %0d expected, slot %02x count %0d",
                         unit, expect_slot.size(), fo_slot[unit], fo_count[unit]));
        end else begin
          if (fo_slot[unit] !== expect_slot[index] || fo_last[unit] !== expect_last[index] ||
              fo_count[unit] !== expect_count[index] ||
              (fo_llr[unit] & lane_mask(expect_count[index])) !== expect_llr[index])
            fail($sformatf("unit %0d word %0d: got slot %02x last %0d count %0d llr %032x, expected slot %02x last %0d count %0d llr %032x",
                           unit, index, fo_slot[unit], fo_last[unit], fo_count[unit],
                           fo_llr[unit], expect_slot[index], expect_last[index],
                           expect_count[index], expect_llr[index]));
          if (unit == 0 && latency_open && fo_last[unit] && fo_slot[unit] == latency_slot &&
              latency_start >= 0) begin
            $display("LATENCY %s slot %02x: %0d cycles from the last LLR to the last output word (budget %0d)",
                     case_name, latency_slot, cycle - latency_start, latency_budget);
            if (cycle - latency_start > longint'(latency_budget))
              fail($sformatf("latency %0d cycles over the budget of %0d", cycle - latency_start,
                             latency_budget));
            latency_open <= 1'b0;
          end
        end
        received[unit] <= index + 1;
      end
    end
  end

  // Flush pulse and output ready, set between edges
  always @(negedge clk) begin
    flush <= flush_left > 0;
    if (flush_left > 0)
      flush_left <= flush_left - 1;
    for (int unit = 0; unit < UNITS; unit++) begin
      case (hold_mode)
        1:       fo_ready[unit] <= 1'b0;
        2:       fo_ready[unit] <= 1'b1;
        default: fo_ready[unit] <= $urandom_range(99) < ready_percent;
      endcase
    end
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
      logic [7:0]           slot;
      logic [3:0]           last;
      logic [7:0]           count;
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
  function automatic slot_params_t unit_params(int unit, field_params_t field,
                                               logic [SLOT_BITS-1:0] slot);
    slot_params_t  value;
    field_params_t decoy;

    // Other fields carry a different polar code, which the unit must ignore
    decoy            = field;
    decoy.code       = CODE_POLAR;
    decoy.log2_n     = (field.log2_n == 4'd10) ? 4'd5 : field.log2_n + 4'd1;
    decoy.mode       = RM_REPEAT;
    decoy.e_block    = 14'd2000;
    decoy.e_total    = 21'd4000;
    decoy.two_blocks = !field.two_blocks;
    value            = '0;
    value.slot       = slot;
    value.entry      = slot[3:0];
    value.data_count = 24'(slot) * 24'd37;
    value.ack        = (unit == 0) ? field : decoy;
    value.csi1       = (unit == 1) ? field : decoy;
    value.csi2       = (unit == 2) ? field : decoy;
    return value;
  endfunction

  task automatic idle();
    @(negedge clk);
    clear();
  endtask

  task automatic clear();
    xb_valid = 1'b0;
    xb_sos   = 1'b0;
    xb_eos   = 1'b0;
    xb_abort = 1'b0;
    xb_count = '0;
  endtask

  // A slot starts only with field_room high, and never sooner than
  // SOS_SPACING cycles after the previous start, because the engine and the
  // crossbar pipeline sit between the room check and xb_sos.
  task automatic wait_room();
    int waited = 0;
    while (field_room !== '1 || cycle - last_sos < SOS_SPACING) begin
      if (hold_mode == 1 && waited == HOLD_LIMIT) begin
        $display("NOTE %s cycle %0d: field_room %b with the output held, output released",
                 case_name, cycle, field_room);
        hold_mode = 0;
      end
      if (waited == ROOM_WAIT) begin
        fail($sformatf("field_room %b for %0d cycles before a slot start", field_room, waited));
        return;
      end
      clear();
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic drive_word(logic [2:0] flags, logic [4:0] count, logic [WORD_BITS-1:0] llr);
    @(negedge clk);
    if (flags[0]) begin
      wait_room();
      last_sos = cycle;
      for (int unit = 0; unit < UNITS; unit++)
        params[unit] = unit_params(unit, target, target_slot);
    end
    xb_valid = 1'b1;
    xb_count = count;
    xb_llr   = llr;
    xb_sos   = flags[0];
    xb_eos   = flags[1];
    xb_abort = flags[2];
    if (latency_open && flags[1])
      latency_start = cycle;
  endtask

  task automatic wait_drain(int words);
    int waited = 0;
    idle();
    while (waited < DRAIN_WAIT) begin
      int low = received[0];
      for (int unit = 1; unit < UNITS; unit++)
        if (received[unit] < low) low = received[unit];
      if (low >= words) break;
      @(negedge clk);
      waited++;
    end
    if (waited == DRAIN_WAIT)
      fail($sformatf("output stopped at words %0d %0d %0d of %0d", received[0], received[1],
                     received[2], words));
  endtask

  task automatic check_injection();
    for (int unit = 0; unit < UNITS; unit++) begin
      string seen = $sformatf("unit %0d ECC kind %0d: %0d corrected, %0d failed, %0d reads of bank %0d row %0d",
                              unit, inject_kind, events_corrected[unit], events_failed[unit],
                              inject_reads[unit], inject_bank[unit], inject_addr[unit]);
      $display("ECC %s %s", case_name, seen);
      case (inject_kind)
        0: if (events_corrected[unit] != 0 || events_failed[unit] != 0)
             fail({seen, ", expected no events"});
        1: if (!inject_done[unit] || events_corrected[unit] < 1 ||
               events_corrected[unit] > inject_reads[unit] || events_failed[unit] != 0)
             fail({seen, ", expected a correction per read"});
        default:
           if (!inject_done[unit] || events_failed[unit] < 1 ||
               events_failed[unit] > inject_reads[unit] || events_corrected[unit] != 0)
             fail({seen, ", expected a failure per read"});
      endcase
      if (inject_kind != 0 && inject_done[unit] &&
          g_unit_check_bits(unit) !== inject_word[unit][71:64])
        fail($sformatf("unit %0d: buffer word is not {check, data} of uci_secded_encode", unit));
    end
  endtask

  function automatic logic [7:0] g_unit_check_bits(int unit);
    case (unit)
      0:       return g_unit[0].check_bits;
      1:       return g_unit[1].check_bits;
      default: return g_unit[2].check_bits;
    endcase
  endfunction

  task automatic arm_injection(int kind);
    int first, second;
    inject_kind = kind;
    for (int unit = 0; unit < UNITS; unit++) begin
      inject_reads[unit]     = 0;
      events_corrected[unit] = 0;
      events_failed[unit]    = 0;
      inject_bank[unit]      = 0;
      inject_addr[unit]      = '0;
      first  = $urandom_range(63);
      second = $urandom_range(7);
      case (kind)
        1:       inject_mask[unit] = 72'(1) << first;
        2:       inject_mask[unit] = (72'(1) << (64 + second)) | (72'(1) << (64 + (second + 1) % 8));
        default: inject_mask[unit] = '0;
      endcase
    end
    inject_done  = '0;
    inject_armed = (kind == 0) ? '0 : '1;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic run_stimulus(string path);
    int    file;
    int    number = 0;
    bit    ended = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!ended && $fgets(line, file) > 0) begin
      logic [159:0]         value;
      logic [31:0]          a, b, c, d, e, f, g, h;
      logic [WORD_BITS-1:0] llr;
      bit                   bad = 0;
      number++;
      line = chomp(line);
      if (line.len() > 0 && line[0] == "#")
        continue;
      if (line.len() == 0) begin
        bad = 1;
      end else begin
        case (line[0])
          "W": begin
            if (!well_formed(line, 3) || $sscanf(line, "W %h %h %h", a, b, llr) != 3 || a > 7 || b > 16)
              bad = 1;
            else
              drive_word(a[2:0], b[4:0], llr);
          end
          "R": begin
            if (!well_formed(line, 3) || $sscanf(line, "R %h %h %h", a, b, llr) != 3 || b > 16)
              bad = 1;
            else
              for (int word = 0; word < int'(a); word++)
                drive_word(3'b000, b[4:0], llr);
          end
          "S": begin
            if (!well_formed(line, 8) || $sscanf(line, "S %h %h %h %h %h %h %h %h", a, b, c, d, e, f, g, h) != 8 ||
                b > 4 || d > 2 || f >= (1 << 21) || g >= (1 << 14))
              bad = 1;
            else begin
              target_slot       = a[7:0];
              target            = '0;
              target.code       = code_t'(b[2:0]);
              target.two_blocks = c[0];
              target.mode       = polar_mode_t'(d[1:0]);
              target.log2_n     = e[3:0];
              target.e_total    = f[20:0];
              target.e_block    = g[13:0];
              target.qm_code    = h[2:0];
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
          "A": begin
            if (!well_formed(line, 1) || $sscanf(line, "A %h", a) != 1 || a > 1)
              bad = 1;
            else begin
              int waited = 0;
              while (field_room !== {UNITS{a[0]}} && waited < 200) begin
                idle();
                waited++;
              end
              if (field_room !== {UNITS{a[0]}})
                fail($sformatf("field_room %b, expected %0d", field_room, a[0]));
            end
          end
          "X": begin
            if (!well_formed(line, 1) || $sscanf(line, "X %h", a) != 1 || a > 2)
              bad = 1;
            else begin
              if (inject_pending) check_last_injection();
              arm_injection(int'(a));
              inject_pending = 1;
            end
          end
          "T": begin
            if (!well_formed(line, 1) || $sscanf(line, "T %h", value) != 1)
              bad = 1;
            else begin
              @(negedge clk);
              pattern = value;
            end
          end
          "L": begin
            if (!well_formed(line, 1) || $sscanf(line, "L %h", a) != 1)
              bad = 1;
            else begin
              latency_budget = int'(a);
              latency_slot   = target_slot;
              latency_open   = 1'b1;
              latency_start  = -1;
            end
          end
          "E": if (line.len() == 1) ended = 1; else bad = 1;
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
    idle();
  endtask

  bit inject_pending = 0;

  task automatic check_last_injection();
    check_injection();
    inject_pending = 0;
    inject_armed   = '0;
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

    for (int unit = 0; unit < UNITS; unit++) begin
      received[unit] = 0;
      params[unit]   = '0;
    end
    for (int entry = 0; entry < 32; entry++)
      pattern[5*entry +: 5] = 5'(entry);

    load_expect(expect_path);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    run_stimulus(stim_path);
    wait_drain(expect_slot.size());
    if (inject_pending) check_last_injection();
    repeat (END_QUIET) @(negedge clk);
    for (int unit = 0; unit < UNITS; unit++)
      if (received[unit] != expect_slot.size())
        fail($sformatf("unit %0d gave %0d words, expected %0d", unit, received[unit],
                       expect_slot.size()));
    if (latency_open)
      fail("the latency slot never finished");

    if (errors == 0)
      $display("PASS %s (%0d words per unit, %0d cycles)", case_name, expect_slot.size(), cycle);
    else
      $display("FAIL %s (%0d errors)", case_name, errors);
    $finish;
  end

endmodule
