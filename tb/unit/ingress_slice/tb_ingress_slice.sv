// ============================================================================
// tb_ingress_slice.sv : ingress register slice unit bench
// ============================================================================

`timescale 1ns/1ps

module tb_ingress_slice;

  // ==========================================================================
  // Run options
  // ==========================================================================
  int unsigned seed             = 1;
  string       scenario         = "random";
  int          run_cycles       = 200000;
  int          reset_gap        = 3000;
  bit          check_reset_port = 0;
  int          throughput_words = 1000;
  int          show_errors      = 5;

  // Words from entry to delivery in the throughput phase, one word per cycle
  // plus the cycle that the slice adds
  localparam int THROUGHPUT_SLACK = 1;
  localparam int PLACES           = 2;

  // ==========================================================================
  // Clock and unit under test
  // ==========================================================================
  logic   clk   = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  typedef struct packed {
    logic [127:0] llr;
    logic [4:0]   count;
    logic         sos;
    logic [7:0]   slot;
    logic         eosym;
  } word_t;

  logic         s_valid = 1'b0;
  logic         s_ready;
  word_t        s_word  = '0;
  logic         s_abort = 1'b0;
  logic         m_valid;
  logic         m_ready = 1'b0;
  word_t        m_word;
  logic         m_abort;

  ingress_slice dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .s_valid (s_valid),
    .s_ready (s_ready),
    .s_llr   (s_word.llr),
    .s_count (s_word.count),
    .s_sos   (s_word.sos),
    .s_slot  (s_word.slot),
    .s_eosym (s_word.eosym),
    .s_abort (s_abort),
    .m_valid (m_valid),
    .m_ready (m_ready),
    .m_llr   (m_word.llr),
    .m_count (m_word.count),
    .m_sos   (m_word.sos),
    .m_slot  (m_word.slot),
    .m_eosym (m_word.eosym),
    .m_abort (m_abort)
  );

  // ==========================================================================
  // Check bookkeeping
  // ==========================================================================
  string check_names[$] = '{"word order", "no bubble", "ready model", "ready probe",
                            "abort timing", "abort alone", "abort order", "reset quiet",
                            "reset port", "throughput", "drain", "coverage"};
  int    checks[string];
  int    errors[string];

  task automatic check(bit ok, string name, string message);
    checks[name] = checks.exists(name) ? checks[name] + 1 : 1;
    if (!ok) begin
      errors[name] = errors.exists(name) ? errors[name] + 1 : 1;
      if (errors[name] <= show_errors)
        $display("ERROR cycle %0d %s: %s", cycle, name, message);
    end
  endtask

  // ==========================================================================
  // Reference queue
  // ==========================================================================
  // A held word keeps the abort count at its entry, and is marked when an
  // abort arrives while it is the last word held.
  typedef struct {
    word_t  word;
    longint accepted;
    longint aborts_before;
    bit     marked;
  } entry_t;

  entry_t held[$];
  longint abort_due[$];
  longint abort_words_before[$];
  longint words_in   = 0;
  longint words_out  = 0;
  longint aborts_in  = 0;
  longint aborts_out = 0;
  bit     word_since_abort = 1'b1;

  // Cases reached
  longint abort_held[PLACES+1];
  longint both_marked      = 0;
  longint resets           = 0;
  longint reset_held[PLACES+1];
  longint first_cycle_word  = 0;
  longint first_cycle_abort = 0;
  longint stall_longest    = 0;
  longint stall_length     = 0;
  longint ready_high_longest = 0;
  longint ready_high_length  = 0;

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic string show(word_t word);
    return $sformatf("llr %032h count %0d sos %0d slot %0d eosym %0d",
                     word.llr, word.count, word.sos, word.slot, word.eosym);
  endfunction

  function automatic word_t random_word();
    word_t word;
    word.llr   = {$urandom, $urandom, $urandom, $urandom};
    word.count = 5'($urandom_range(16, 1));
    word.sos   = $urandom_range(7) == 0;
    word.slot  = 8'($urandom);
    word.eosym = $urandom_range(3) == 0;
    return word;
  endfunction

  // Reset clears the slice, so every word and abort it held is lost
  function automatic void flush_reference();
    held.delete();
    abort_due.delete();
    abort_words_before.delete();
    words_out  = words_in;
    aborts_out = aborts_in;
  endfunction

  // ==========================================================================
  // Traffic profile
  // ==========================================================================
  int valid_percent = 100;
  int ready_percent = 100;
  int abort_percent = 0;
  int profile_left  = 0;

  function automatic void next_profile();
    int valid_choices[5] = '{5, 30, 60, 90, 100};
    int ready_choices[5] = '{0, 10, 50, 90, 100};
    int abort_choices[4] = '{0, 2, 10, 40};
    valid_percent = valid_choices[$urandom_range(4)];
    ready_percent = ready_choices[$urandom_range(4)];
    abort_percent = abort_choices[$urandom_range(3)];
    profile_left  = ready_percent == 0 ? $urandom_range(500, 50) : $urandom_range(2000, 50);
  endfunction

  // ==========================================================================
  // One cycle
  // ==========================================================================
  // Inputs change three times inside the cycle before they settle, and every
  // output is sampled after each change. The outputs must leave registers, so
  // none of them may follow these changes. The last setting is the one the
  // clock edge takes.
  typedef struct packed {
    logic  s_ready;
    logic  m_valid;
    logic  m_abort;
    word_t m_word;
  } outputs_t;

  function automatic outputs_t outputs_now();
    return '{s_ready: s_ready, m_valid: m_valid, m_abort: m_abort, m_word: m_word};
  endfunction

  bit release_now   = 1'b0;
  bit first_after   = 1'b0;
  bit reset_pending = 1'b0;
  bit assert_early  = 1'b0;
  int reset_hold    = 0;

  task automatic assert_reset();
    rst_n = 1'b0;
    #0.1;
    check(!m_valid && !m_abort, "reset quiet",
          $sformatf("m_valid %0d m_abort %0d right after rst_n fell", m_valid, m_abort));
    if (check_reset_port)
      check(!s_ready, "reset port", "s_ready high right after rst_n fell");
    reset_held[held.size() > PLACES ? PLACES : held.size()]++;
    resets++;
    flush_reference();
  endtask

  task automatic run_cycle(bit want_valid, bit want_ready, bit want_abort);
    outputs_t probe[3];
    outputs_t settled;
    bit       in_reset;
    bit       abort_expected;
    bit       push;
    bit       pop;

    @(posedge clk);

    // Synchronous release just after the edge
    #0.5;
    first_after = 1'b0;
    if (release_now) begin
      rst_n       = 1'b1;
      release_now = 1'b0;
      first_after = 1'b1;
    end
    if (reset_pending && assert_early) begin
      reset_pending = 1'b0;
      assert_reset();
    end

    // Probe settings
    #0.5;
    s_valid = 1'b0; s_abort = 1'b0; m_ready = 1'b0; s_word = random_word();
    #0.5 probe[0] = outputs_now();
    #0.5;
    s_valid = 1'b1; s_abort = 1'b0; m_ready = 1'b1; s_word = random_word();
    #0.5 probe[1] = outputs_now();
    #0.5;
    s_valid = 1'b0; s_abort = 1'b1; m_ready = 1'b0; s_word = random_word();
    #0.5 probe[2] = outputs_now();

    // Final setting
    #0.5;
    s_valid = want_valid;
    s_abort = want_abort && !want_valid;
    m_ready = want_ready;
    s_word  = random_word();
    #0.5;
    settled = outputs_now();
    foreach (probe[i])
      check(probe[i] == settled, "ready probe",
            $sformatf("outputs moved with the inputs inside the cycle (setting %0d): s_ready %0d->%0d m_valid %0d->%0d m_abort %0d->%0d word changed %0d",
                      i, probe[i].s_ready, settled.s_ready, probe[i].m_valid, settled.m_valid,
                      probe[i].m_abort, settled.m_abort, probe[i].m_word != settled.m_word));

    in_reset = !rst_n;

    // Reset and the first cycle after it
    if (in_reset || first_after)
      check(!m_valid && !m_abort, "reset quiet",
            $sformatf("m_valid %0d m_abort %0d %s", m_valid, m_abort,
                      in_reset ? "in reset" : "in the first cycle after reset"));
    if (in_reset) begin
      if (check_reset_port)
        check(!s_ready, "reset port", "s_ready high in reset");
    end else begin

      // Ready from the held count, low in the first cycle after reset
      check(s_ready == (held.size() < PLACES && !first_after), "ready model",
            $sformatf("s_ready %0d with %0d words held%s", s_ready, held.size(),
                      first_after ? " in the first cycle after reset" : ""));
      check(held.size() <= PLACES, "ready model",
            $sformatf("%0d words held in a slice of %0d", held.size(), PLACES));

      // Abort out
      while (abort_due.size() > 0 && abort_due[0] < cycle) begin
        check(0, "abort timing", $sformatf("abort due in cycle %0d never given", abort_due[0]));
        void'(abort_due.pop_front());
      end
      abort_expected = abort_due.size() > 0 && abort_due[0] == cycle;
      check(m_abort == abort_expected, "abort timing",
            $sformatf("m_abort %0d, %0s", m_abort, abort_expected ? "abort due" : "no abort due"));
      if (abort_expected) void'(abort_due.pop_front());
      if (m_abort) begin
        check(!m_valid, "abort alone", "m_abort with m_valid");
        if (abort_words_before.size() == 0)
          check(0, "abort order", "m_abort with no abort held");
        else begin
          check(abort_words_before[0] == words_out, "abort order",
                $sformatf("abort given after %0d words, arrived after %0d", words_out,
                          abort_words_before[0]));
          void'(abort_words_before.pop_front());
        end
        aborts_out++;
      end

      // Word out
      pop = 1'b0;
      if (m_valid) begin
        if (held.size() == 0)
          check(0, "word order", $sformatf("word shown with none held: %s", show(m_word)));
        else begin
          check(m_word == held[0].word, "word order",
                $sformatf("word %0d shown as %s, expected %s", words_out, show(m_word),
                          show(held[0].word)));
          check(aborts_out == held[0].aborts_before, "abort order",
                $sformatf("word %0d given after %0d aborts, arrived after %0d", words_out,
                          aborts_out, held[0].aborts_before));
          pop = m_ready;
        end
      end
      if (held.size() > 0 && held[0].accepted < cycle && !abort_expected)
        check(m_valid, "no bubble", $sformatf("word %0d held since cycle %0d not shown", words_out,
                                              held[0].accepted));
      if (pop) begin
        if (held[0].marked) abort_due.push_back(cycle + 1);
        void'(held.pop_front());
        words_out++;
      end

      // Word and abort in
      push = s_valid && s_ready;
      if (first_after && s_valid) first_cycle_word++;
      if (push) begin
        held.push_back('{word: s_word, accepted: cycle, aborts_before: aborts_in, marked: 1'b0});
        words_in++;
        word_since_abort = 1'b1;
      end
      if (s_abort) begin
        abort_held[held.size() + pop > PLACES ? PLACES : held.size() + pop]++;
        abort_words_before.push_back(words_in);
        aborts_in++;
        word_since_abort = 1'b0;
        if (first_after) first_cycle_abort++;
        if (held.size() == 0) abort_due.push_back(cycle + 1);
        else begin
          held[$].marked = 1'b1;
          if (held.size() == PLACES && held[0].marked) both_marked++;
        end
      end
    end

    // Stall lengths reached
    if (!in_reset && !m_ready) begin
      stall_length++;
      if (stall_length > stall_longest) stall_longest = stall_length;
    end else stall_length = 0;
    if (!in_reset && m_ready) begin
      ready_high_length++;
      if (ready_high_length > ready_high_longest) ready_high_longest = ready_high_length;
    end else ready_high_length = 0;

    // Asynchronous assertion late in the cycle
    if (reset_pending && !assert_early) begin
      #1.8;
      reset_pending = 1'b0;
      assert_reset();
    end
  endtask

  // Source rules of the specification: an abort never comes with a word, and
  // a word is accepted between two aborts
  function automatic bit abort_allowed(bit want_valid);
    return !want_valid && word_since_abort;
  endfunction

  // ==========================================================================
  // Phases
  // ==========================================================================
  task automatic hold_reset(int hold_cycles);
    repeat (hold_cycles) run_cycle($urandom_range(1), $urandom_range(1), 1'b0);
    release_now = 1'b1;
  endtask

  task automatic throughput_phase();
    longint first_in  = -1;
    longint last_out  = -1;
    longint start_in  = words_in;
    longint start_out = words_out;
    int     limit     = throughput_words * 2 + 20;

    while (words_out - start_out < throughput_words && limit > 0) begin
      run_cycle(words_in - start_in < throughput_words, 1'b1, 1'b0);
      if (first_in < 0 && words_in > start_in) first_in = cycle;
      if (words_out - start_out == throughput_words && last_out < 0) last_out = cycle;
      limit--;
    end
    check(last_out >= 0 && last_out - first_in + 1 <= throughput_words + THROUGHPUT_SLACK,
          "throughput", $sformatf("%0d words took %0d cycles from first entry to last delivery",
                                  throughput_words, last_out - first_in + 1));
    $display("throughput: %0d words in %0d cycles from first entry to last delivery",
             throughput_words, last_out - first_in + 1);
  endtask

  task automatic random_phase(int count);
    bit want_valid;
    bit want_abort;
    int until_reset = $urandom_range(2 * reset_gap, 1);

    for (int i = 0; i < count; i++) begin
      if (profile_left == 0) next_profile();
      profile_left--;

      want_valid = $urandom_range(99) < valid_percent;
      if (release_now) want_valid = $urandom_range(9) < 7;
      want_abort = abort_allowed(want_valid) &&
                   ($urandom_range(99) < abort_percent || (release_now && $urandom_range(1)));

      until_reset--;
      if (until_reset <= 0 && rst_n) begin
        reset_pending = 1'b1;
        assert_early  = $urandom_range(1);
        until_reset   = $urandom_range(2 * reset_gap, 1);
      end
      run_cycle(want_valid, $urandom_range(99) < ready_percent, want_abort);
      if (!rst_n && !release_now) hold_reset($urandom_range(4, 1) - 1);
    end
  endtask

  task automatic drain_phase();
    repeat (PLACES + 4) run_cycle(1'b0, 1'b1, 1'b0);
    check(held.size() == 0 && abort_due.size() == 0 && abort_words_before.size() == 0, "drain",
          $sformatf("%0d words and %0d aborts left after the drain", held.size(),
                    abort_words_before.size()));
    check(words_in == words_out && aborts_in == aborts_out, "drain",
          $sformatf("words %0d in %0d out, aborts %0d in %0d out", words_in, words_out,
                    aborts_in, aborts_out));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    bit passed = 1'b1;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scenario=%s", scenario));
    case (scenario)
      "random":     begin run_cycles = 200000; reset_gap = 3000; check_reset_port = 0; end
      "reset_port": begin run_cycles = 20000;  reset_gap = 60;   check_reset_port = 1; end
      default: begin
        $display("FAIL unit-ingress-slice: unknown scenario %s", scenario);
        $finish;
      end
    endcase
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($urandom(seed));
    $display("ingress slice: scenario %s, seed %0d, %0d random cycles", scenario, seed, run_cycles);

    // Power-up reset
    rst_n = 1'b0;
    resets++;
    hold_reset(3);

    throughput_phase();
    random_phase(run_cycles);
    if (!rst_n) begin
      while (!rst_n) run_cycle(1'b0, 1'b1, 1'b0);
    end
    drain_phase();

    // Cases the run must reach
    check(abort_held[0] > 0 && abort_held[1] > 0 && abort_held[2] > 0, "coverage",
          "an abort with 0, 1 and 2 words held");
    check(both_marked > 0, "coverage", "both held words marked");
    check(first_cycle_word > 0 && first_cycle_abort > 0, "coverage",
          "a word offered and an abort in the first cycle after reset");
    check(reset_held[0] > 0 && reset_held[1] > 0 && reset_held[2] > 0, "coverage",
          "reset with 0, 1 and 2 words held");
    if (scenario == "random")
      check(stall_longest >= 200 && ready_high_longest >= 1000, "coverage",
            "an m_ready stall of 200 cycles and m_ready high for 1000");

    $display("cycles %0d, words %0d, aborts %0d, resets %0d", cycle, words_in, aborts_in, resets);
    $display("aborts with 0/1/2 words held %0d/%0d/%0d, both held words marked %0d",
             abort_held[0], abort_held[1], abort_held[2], both_marked);
    $display("resets with 0/1/2 words held %0d/%0d/%0d, first cycle after reset: %0d words, %0d aborts",
             reset_held[0], reset_held[1], reset_held[2], first_cycle_word, first_cycle_abort);
    $display("longest m_ready stall %0d cycles, longest m_ready high %0d cycles",
             stall_longest, ready_high_longest);
    $display("%s %s %s", pad("check", 14), pad("samples", 10), pad("errors", 8));
    foreach (check_names[i]) begin
      string name;
      int    samples;
      int    failed;
      name    = check_names[i];
      samples = checks.exists(name) ? checks[name] : 0;
      failed  = errors.exists(name) ? errors[name] : 0;
      if (name == "reset port" && !check_reset_port) begin
        $display("%s %s %s", pad(name, 14), pad("not run", 10), pad("-", 8));
        continue;
      end
      $display("%s %s %s", pad(name, 14), pad($sformatf("%0d", samples), 10),
               pad($sformatf("%0d", failed), 8));
      if (failed > 0 || samples == 0) passed = 1'b0;
    end
    foreach (check_names[i])
      if (errors.exists(check_names[i]) ||
          !checks.exists(check_names[i]) && !(check_names[i] == "reset port" && !check_reset_port))
        $display("FAIL check %s", check_names[i]);
    $display("%s unit-ingress-slice", passed ? "PASS" : "FAIL");
    $finish;
  end

endmodule
