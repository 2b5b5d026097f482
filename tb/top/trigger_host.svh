// ============================================================================
// trigger_host.svh : trigger window and host stimulus sequences
// ============================================================================

// Included inside tb_top, so u_host, u_demapper, dut and the slot
// bookkeeping of the bench are in scope.

localparam int          TRIG_ENTRIES  = 1536;
localparam int          TRIG_LAST     = TRIG_ENTRIES - 1;
localparam int          TRIG_CHUNK    = 256;          // entries per memory read
localparam int          STIM_CHUNK    = 64;           // input words per stimulus packet

localparam logic [15:0] REG_SHELL_CTRL  = 16'h0040;
localparam logic [15:0] REG_TRIG_CTRL   = 16'h0068;
localparam logic [15:0] REG_TRIG_PRE    = 16'h006C;
localparam logic [15:0] REG_TRIG_STATUS = 16'h0070;
localparam logic [15:0] REG_TRIG_WINDOW = 16'h0074;

localparam logic [31:0] TRIG_ARM      = 32'h0000_0001;
localparam logic [31:0] TRIG_FORCE    = 32'h0000_0002;
localparam logic [31:0] TRIG_ON_SLOT  = 32'h0000_0004;
localparam logic [31:0] TRIG_ON_ABORT = 32'h0000_0008;
localparam logic [31:0] TRIG_ON_ECC   = 32'h0000_0010;

localparam int          SOURCE_SLOT   = 1;
localparam int          SOURCE_ABORT  = 2;
localparam int          SOURCE_ECC    = 3;
localparam int          SOURCE_HOST   = 4;

localparam int          CAUSE_NODESC  = 2;

// ----------------------------------------------------------------------------
// Run selection
// ----------------------------------------------------------------------------
bit trigger_run;
bit trigger_first_only;
bit stimulus_run;
int trigger_corrupt  = -1;     // window word flipped after read back
int register_corrupt = -1;     // register value flipped after read back
int far_corrupt      = -1;     // word of the far address read flipped
int stimulus_corrupt = -1;     // input word whose lane 0 is flipped before sending

initial begin
  trigger_run        = $test$plusargs("trigger_window");
  trigger_first_only = $test$plusargs("trigger_first_only");
  stimulus_run       = $test$plusargs("stimulus");
  if ($value$plusargs("trigger_corrupt=%d", trigger_corrupt))
    note($sformatf("trigger: window word %0d is corrupted after read back", trigger_corrupt));
  if ($value$plusargs("register_corrupt=%d", register_corrupt))
    note($sformatf("trigger: register read %0d is corrupted", register_corrupt));
  if ($value$plusargs("far_corrupt=%d", far_corrupt))
    note($sformatf("trigger: word %0d of the far address read is corrupted", far_corrupt));
  if ($value$plusargs("stimulus_corrupt=%d", stimulus_corrupt))
    note($sformatf("stimulus: lane 0 of input word %0d is corrupted before sending",
                   stimulus_corrupt));
end

// ----------------------------------------------------------------------------
// Case words
// ----------------------------------------------------------------------------
int           word_flags [$];
int           word_slot  [$];
int           word_count [$];
logic [127:0] word_llr   [$];
int           slot_start [$];
int           slot_end   [$];

task automatic load_case_words(input string path);
  int    file;
  int    line_number;
  string line;
  string fields [$];

  file = $fopen(path, "r");
  if (file == 0) begin
    fail($sformatf("case words: cannot open %s", path));
    return;
  end
  line_number = 0;
  while ($fgets(line, file) != 0) begin
    logic [127:0] flags;
    line_number++;
    line = strip_newline(line);
    if (line.len() > 0 && line[0] == "#") continue;
    if (!split_fields(line, 1'b1, fields) || fields.size() != 4 || fields[0].len() != 1
        || fields[1].len() != 2 || fields[2].len() != 2 || fields[3].len() != 32) begin
      fail($sformatf("case words: %s:%0d: cannot parse '%s'", path, line_number, line));
      break;
    end
    flags = hex_value(fields[0]);
    if (flags[0]) begin
      if (slot_start.size() != 0) slot_end.push_back(word_flags.size());
      slot_start.push_back(word_flags.size());
    end
    word_flags.push_back(int'(flags));
    word_slot.push_back(int'(hex_value(fields[1])));
    word_count.push_back(int'(hex_value(fields[2])));
    word_llr.push_back(hex_value(fields[3]));
  end
  $fclose(file);
  if (slot_start.size() != 0) slot_end.push_back(word_flags.size());
  if (word_flags.size() == 0 || word_flags[0] % 2 == 0)
    fail($sformatf("case words: %s does not start with a slot", path));
endtask

// ----------------------------------------------------------------------------
// Subsystem boundary probe
// ----------------------------------------------------------------------------
// The word count is taken before this edge's word, so an ABORT record
// accepted in a cycle names the entry of that cycle or, without a word, the
// next one.
int         accepted_words = 0;
bit         abort_watch    = 1'b0;
logic [7:0] abort_cause;
int         abort_word     = -1;

always @(posedge dut.clk_core) begin
  if (abort_watch && abort_word < 0 && dut.out_valid && dut.out_ready
      && int'(dut.out_type) == REC_ABORT && (abort_cause == 0 || dut.out_llr[7:0] == abort_cause))
    abort_word = accepted_words;
  if (dut.in_valid && dut.in_ready) accepted_words++;
end

// ----------------------------------------------------------------------------
// Host access
// ----------------------------------------------------------------------------
task automatic register_write(input logic [15:0] address, input logic [31:0] value);
  logic [31:0] data [$];
  data = {value};
  u_host.write_packet(address, data);
  u_host.wait_idle(50.0e6, "register write");
endtask

int registers_read = 0;

task automatic register_expect(input logic [15:0] address, input logic [31:0] want,
                               input string what);
  logic [31:0] value;
  u_host.read_value(address, value);
  if (registers_read++ == register_corrupt) value ^= 32'h0000_0001;
  if (value !== want)
    fail($sformatf("%s read %08x, expected %08x", what, value, want));
endtask

// Lets the first `limit` slots of the case through and waits until the
// subsystem has taken all their words
task automatic release_through(input int limit, input string what);
  real start;
  if (limit > slot_end.size()) begin
    fail($sformatf("%s: the case has %0d slots, %0d needed", what, slot_end.size(), limit));
    limit = slot_end.size();
  end
  u_demapper.slot_limit    = limit;
  u_demapper.release_slots = 1'b1;
  start = $realtime;
  while (accepted_words < slot_end[limit - 1] && $realtime - start < 400.0e6) #(200000);
  if (accepted_words != slot_end[limit - 1])
    fail($sformatf("%s: %0d words taken, %0d expected at the end of slot index %0d", what,
                   accepted_words, slot_end[limit - 1], limit - 1));
endtask

task automatic wait_trigger_done(input string what);
  logic [31:0] status;
  real         start;
  start  = $realtime;
  status = 0;
  while (!status[2] && $realtime - start < 100.0e6) begin
    u_host.read_value(REG_TRIG_STATUS, status);
    if (!status[2]) #(2.0e6);
  end
  if (!status[2]) fail($sformatf("%s: TRIG_STATUS %08x, DONE never set", what, status));
endtask

// First slot at or after slot index `first` that starts at least `distance`
// words after word `from`
function automatic int slot_after(input int first, input int from, input int distance);
  for (int i = first; i < slot_start.size(); i++)
    if (slot_start[i] - from >= distance) return i;
  return slot_start.size();
endfunction

// Slots needed so that word `last` has been sent
function automatic int slots_through(input int last);
  for (int i = 0; i < slot_end.size(); i++)
    if (slot_end[i] > last) return i + 1;
  return slot_end.size() + 1;
endfunction

// ----------------------------------------------------------------------------
// Window check
// ----------------------------------------------------------------------------
int trigger_words_read = 0;
int last_trigger_index = 0;
int last_window_oldest = 0;

function automatic logic [31:0] entry_word(input int index, input int word);
  logic [31:0] flags;
  if (word >= 5) return '0;
  if (word > 0) return word_llr[index][32 * (word - 1) +: 32];
  flags        = '0;
  flags[0]     = word_flags[index][0];
  flags[1]     = word_flags[index][1];
  flags[6:2]   = 5'(word_count[index]);
  flags[15:8]  = 8'(word_slot[index]);
  flags[16]    = index > 0 && word_flags[index - 1][2];
  return flags;
endfunction

// ARM clears the source and keeps the entry index of the last trigger
function automatic logic [31:0] armed_status();
  return {5'd0, 11'(last_trigger_index), 16'h0001};
endfunction

// Triggered, armed and waiting for the trigger entry
function automatic logic [31:0] pending_status(input int after_arm, input int source);
  return {5'd0, 11'(after_arm % TRIG_ENTRIES), 9'd0, 3'(source), 4'b0011};
endfunction

// The capture started at case word arm_word, and trigger_word is the trigger
// entry. Registers and every word of the window are compared with the case.
task automatic check_window(input string what, input int arm_word, input int trigger_word,
                            input int pre, input int source);
  int          after_arm;
  int          preceding;
  bit          short_window;
  int          kept;
  int          length;
  int          oldest;
  int          first_word;
  int          mismatches;
  logic [31:0] want_status;
  logic [31:0] want_window;

  // Expected window
  after_arm    = trigger_word - arm_word;
  preceding    = after_arm > TRIG_LAST ? TRIG_LAST : after_arm;
  short_window = preceding < pre;
  kept         = short_window ? preceding : pre;
  length       = short_window ? preceding + 1 : TRIG_ENTRIES;
  oldest       = (after_arm - kept) % TRIG_ENTRIES;
  first_word   = trigger_word - kept;
  want_status  = {5'd0, 11'(after_arm % TRIG_ENTRIES), 9'd0, 3'(source), 4'b0110};
  want_window  = {5'd0, 11'(length), 5'd0, 11'(oldest)};
  note($sformatf("%s: trigger at case word %0d, %0d after ARM, window of %0d from entry %0d",
                 what, trigger_word, after_arm, length, oldest));
  if (first_word + length > word_flags.size()) begin
    fail($sformatf("%s: window runs past the case", what));
    return;
  end

  // Registers
  register_expect(REG_TRIG_STATUS, want_status, {what, " TRIG_STATUS"});
  register_expect(REG_TRIG_WINDOW, want_window, {what, " TRIG_WINDOW"});
  last_trigger_index = after_arm % TRIG_ENTRIES;
  last_window_oldest = oldest;

  // Every word of the window, read in chunks that wrap at the buffer end
  mismatches = 0;
  for (int done_entries = 0; done_entries < length; done_entries += TRIG_CHUNK) begin
    logic [31:0] data [$];
    bit          not_ready;
    int          entries;
    int          entry;
    entries = length - done_entries < TRIG_CHUNK ? length - done_entries : TRIG_CHUNK;
    entry   = (oldest + done_entries) % TRIG_ENTRIES;
    u_host.memory_read(16'd1, 32'(8 * entry), 8 * entries, data, not_ready);
    if (not_ready || data.size() != 8 * entries) begin
      fail($sformatf("%s: read of %0d entries at %0d failed", what, entries, entry));
      return;
    end
    foreach (data[i]) begin
      int          index;
      logic [31:0] want;
      logic [31:0] got;
      index = first_word + done_entries + i / 8;
      want  = entry_word(index, i % 8);
      got   = data[i];
      if (trigger_words_read == trigger_corrupt) begin
        note($sformatf("%s: window word %0d corrupted before the compare", what,
                       trigger_words_read));
        got ^= 32'h0000_0001;
      end
      trigger_words_read++;
      if (got !== want) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: entry %0d word %0d (case word %0d) is %08x, the case gives %08x",
                         what, (entry + i / 8) % TRIG_ENTRIES, i % 8, index, got, want));
      end
    end
  end
  if (mismatches != 0)
    fail($sformatf("%s: %0d window words differ from the case", what, mismatches));
  else
    note($sformatf("%s: %0d entries (%0d words) equal to the case", what, length, 8 * length));
endtask

// A start address far above the buffer reads modulo 12,288 words. The one
// used here (0xFFFFC000, a multiple of 12,288) sets most of bits 31:12, which
// the bridge reduces by the sum of their base-4 digits.
task automatic check_far_address(input string what, input int case_word);
  logic [31:0] data [$];
  logic [31:0] address;
  bit          not_ready;
  address = 32'(8 * last_window_oldest) + 32'hFFFF_C000;
  u_host.memory_read(16'd1, address, 16, data, not_ready);
  if (not_ready || data.size() != 16) begin
    fail($sformatf("%s: read at %08x failed", what, address));
    return;
  end
  if (far_corrupt >= 0 && far_corrupt < 16) data[far_corrupt] ^= 32'h0000_0001;
  foreach (data[i])
    if (data[i] !== entry_word(case_word + i / 8, i % 8))
      fail($sformatf("%s: word %0d read at %08x is %08x, the case gives %08x", what, i, address,
                     data[i], entry_word(case_word + i / 8, i % 8)));
  note($sformatf("%s: 16 words read at %08x compared with the window start", what, address));
endtask

// ----------------------------------------------------------------------------
// Trigger window sequence
// ----------------------------------------------------------------------------
// The link is held at slot boundaries, so every ARM lands with no word in
// flight and entry 0 is the first word of the next slot.
task automatic trigger_sequence();
  int arm_word;
  int trigger_word;
  int trigger_slot;
  int limit;
  int pre;

  load_case_words({case_path, "/llr_in.hex"});
  if (slot_start.size() < 8) begin
    fail("trigger: the case needs at least eight slots");
    return;
  end

  // ABORT record of cause NODESC, before TRIG_PRE entries have passed
  register_write(REG_TRIG_PRE, 32'(TRIG_LAST));
  register_write(REG_TRIG_CTRL, TRIG_ARM | TRIG_ON_ABORT | (32'(CAUSE_NODESC) << 16));
  register_expect(REG_TRIG_STATUS, armed_status(), "abort trigger: TRIG_STATUS after ARM");
  register_expect(REG_TRIG_WINDOW, 32'h0000_0000, "abort trigger: TRIG_WINDOW after ARM");
  abort_cause = 8'(CAUSE_NODESC);
  abort_word  = -1;
  abort_watch = 1'b1;
  release_through(4, "abort trigger");
  wait_trigger_done("abort trigger");
  abort_watch = 1'b0;
  if (abort_word < 0)
    fail("abort trigger: no ABORT record of cause NODESC left the subsystem");
  else
    check_window("abort trigger", 0, abort_word, TRIG_LAST, SOURCE_ABORT);
  check_far_address("abort trigger", 0);
  if (trigger_first_only) begin
    u_demapper.slot_limit = 256;
    return;
  end

  // Slot start, 200 entries kept before it, window wraps in the buffer
  arm_word     = accepted_words;
  pre          = 200;
  trigger_slot = slot_after(4, arm_word, pre + 100);
  if (trigger_slot >= slot_start.size()) begin
    fail("slot trigger: no slot far enough after the ARM");
    return;
  end
  trigger_word = slot_start[trigger_slot];
  limit        = slots_through(trigger_word + TRIG_LAST - pre);
  register_write(REG_TRIG_PRE, 32'(pre));
  register_write(REG_TRIG_CTRL, TRIG_ARM | TRIG_ON_SLOT | (32'(word_slot[trigger_word]) << 8));
  register_expect(REG_TRIG_STATUS, armed_status(), "slot trigger: TRIG_STATUS after ARM");
  release_through(limit, "slot trigger");
  wait_trigger_done("slot trigger");
  check_window("slot trigger", arm_word, trigger_word, pre, SOURCE_SLOT);

  // Slot start with TRIG_PRE equal to the entries before it, so the window
  // is the whole buffer and its last entry is entry 1,535
  arm_word     = accepted_words;
  trigger_slot = limit + 1;
  if (trigger_slot >= slot_start.size()) begin
    fail("buffer end trigger: the case has too few slots");
    return;
  end
  trigger_word = slot_start[trigger_slot];
  pre          = trigger_word - arm_word;
  if (pre > TRIG_LAST) begin
    fail($sformatf("buffer end trigger: %0d entries before the trigger slot", pre));
    return;
  end
  limit = slots_through(trigger_word + TRIG_LAST - pre);
  register_write(REG_TRIG_PRE, 32'(pre));
  register_write(REG_TRIG_CTRL, TRIG_ARM | TRIG_ON_SLOT | (32'(word_slot[trigger_word]) << 8));
  register_expect(REG_TRIG_STATUS, armed_status(), "buffer end trigger: TRIG_STATUS after ARM");
  release_through(limit, "buffer end trigger");
  wait_trigger_done("buffer end trigger");
  check_window("buffer end trigger", arm_word, trigger_word, pre, SOURCE_SLOT);

  // FORCE written with ARM is ignored, and a second ARM restarts the
  // capture. A later FORCE between two slots takes the first word of the
  // next slot as its entry.
  register_write(REG_TRIG_PRE, 32'h0000_07FF);
  register_expect(REG_TRIG_PRE, 32'(TRIG_LAST), "host trigger: TRIG_PRE written 0x7FF");
  register_write(REG_TRIG_CTRL, TRIG_ARM | TRIG_FORCE);
  register_expect(REG_TRIG_STATUS, armed_status(), "host trigger: TRIG_STATUS after ARM with FORCE");
  release_through(limit + 1, "host trigger");
  arm_word = accepted_words;
  register_write(REG_TRIG_CTRL, TRIG_ARM);
  register_expect(REG_TRIG_STATUS, armed_status(), "host trigger: TRIG_STATUS after the second ARM");
  release_through(limit + 2, "host trigger");
  trigger_word = accepted_words;
  register_write(REG_TRIG_CTRL, TRIG_FORCE);
  register_expect(REG_TRIG_STATUS, pending_status(trigger_word - arm_word, SOURCE_HOST),
                  "host trigger: TRIG_STATUS before the next word");
  register_expect(REG_TRIG_WINDOW, 32'h0000_0000, "host trigger: TRIG_WINDOW before DONE");
  release_through(limit + 3, "host trigger");
  wait_trigger_done("host trigger");
  check_window("host trigger", arm_word, trigger_word, TRIG_LAST, SOURCE_HOST);

  // Uncorrectable read pulse between slots, right after ARM, so the window
  // is the trigger entry alone. The pulse is forced on the subsystem's
  // trace_ecc_failed port, because a real double-bit error in a field
  // buffer cannot be placed at a chosen cycle from the pins.
  arm_word = accepted_words;
  register_write(REG_TRIG_CTRL, TRIG_ARM | TRIG_ON_ECC);
  register_expect(REG_TRIG_STATUS, armed_status(), "ECC trigger: TRIG_STATUS after ARM");
  @(negedge dut.clk_core);
  force dut.trace_ecc_failed = 1'b1;
  @(negedge dut.clk_core);
  release dut.trace_ecc_failed;
  register_expect(REG_TRIG_STATUS, pending_status(0, SOURCE_ECC),
                  "ECC trigger: TRIG_STATUS before the next word");
  release_through(limit + 4, "ECC trigger");
  wait_trigger_done("ECC trigger");
  check_window("ECC trigger", arm_word, arm_word, TRIG_LAST, SOURCE_ECC);

  u_demapper.slot_limit = 256;
endtask

// ----------------------------------------------------------------------------
// Host stimulus sequence
// ----------------------------------------------------------------------------
// The case goes in over the bridge with SHELL_CTRL.STIMULUS set. The
// demapper board sends no slot, and the records are checked as in any run.
task automatic stimulus_sequence();
  logic [31:0] payload [$];
  real         start;
  bit          complete;

  load_case_words({case_path, "/llr_in.hex"});
  u_demapper.slot_limit = 0;
  register_write(REG_SHELL_CTRL, 32'h0000_0001);
  register_expect(REG_SHELL_CTRL, 32'h0000_0001, "stimulus: SHELL_CTRL");

  // Flag word and four LLR words per input word
  payload = {};
  foreach (word_flags[i]) begin
    logic [127:0] lanes;
    if (word_flags[i][2])
      fail($sformatf("stimulus: case word %0d has an abort, which a stimulus word cannot carry",
                     i));
    lanes = word_llr[i];
    if (i == stimulus_corrupt) lanes[0] = ~lanes[0];
    payload.push_back({16'd0, 8'(word_slot[i]), 1'b0, 5'(word_count[i]), 2'(word_flags[i] & 3)});
    for (int w = 0; w < 4; w++) payload.push_back(lanes[32 * w +: 32]);
    if (payload.size() == 5 * STIM_CHUNK || i == word_flags.size() - 1) begin
      u_host.stimulus_packet(payload);
      payload = {};
    end
  end

  // Records of every slot, then the link takes the input back
  start    = $realtime;
  complete = 1'b0;
  while (!complete && $realtime - start < 2.0e9) begin
    #(2.0e6);
    complete = 1'b1;
    for (int i = 0; i < u_demapper.slot_number.size(); i++)
      if (!slot_complete(u_demapper.slot_number[i])) complete = 1'b0;
  end
  if (!complete) fail("stimulus: slots incomplete after 2 ms");
  u_host.wait_idle(50.0e6, "stimulus packets");
  note($sformatf("stimulus: %0d input words taken over the bridge", accepted_words));
  if (accepted_words != word_flags.size())
    fail($sformatf("stimulus: %0d input words taken, the case has %0d", accepted_words,
                   word_flags.size()));
  register_write(REG_SHELL_CTRL, 32'h0000_0000);
endtask
