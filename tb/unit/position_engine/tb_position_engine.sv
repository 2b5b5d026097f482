// ============================================================================
// tb_position_engine.sv : position engine unit testbench
// ============================================================================

module tb_position_engine;

  import uci_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int RING_MARGIN_WORDS = 48;
  localparam int MAX_BATCHES       = 8;

  string case_dir;
  string scenario      = "plain";
  string baddesc_kind  = "";
  int    stall_percent = 0;
  int    room_percent  = 0;
  int    field_percent = 0;
  int    ring_margin   = RING_MARGIN_WORDS;
  int    seed          = 1;
  int    corrupt       = 0;
  int    cycle_limit   = 3_000_000;

  // Negative runs: +refuse_open leaves tables and field room open where a
  // refusal is checked, +force_rate checks the rate even with stalls
  bit    refuse_open   = 1'b0;
  bit    force_rate    = 1'b0;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                 in_valid = 1'b0;
  logic                 in_ready;
  logic [WORD_BITS-1:0] in_llr = '0;
  logic [4:0]           in_count = 5'd1;
  logic                 in_sos = 1'b0;
  logic [7:0]           in_slot = '0;
  logic                 in_eosym = 1'b0;
  logic                 in_abort;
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
  logic [15:0]          desc_valid = '0;
  logic                 tables_valid = 1'b0;
  logic                 core_enable = 1'b0;
  logic                 desc_release;
  logic [3:0]           desc_release_entry;
  logic                 ring_room = 1'b1;
  logic [2:0]           field_room = 3'b111;
  logic                 flush = 1'b0;
  abort_cause_t         flush_cause = ABORT_FLUSH;
  logic                 input_open;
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

  // ==========================================================================
  // Behavioural table space, two-cycle read
  // ==========================================================================
  logic [31:0] table_memory [4096];
  logic [31:0] read_stage;
  int          releases = 0;
  int          stale_releases = 0;

  always @(posedge clk) begin
    if (tbl_rd_en) read_stage <= table_memory[tbl_rd_addr];
    tbl_rd_data <= read_stage;
  end

  // ==========================================================================
  // Vector files
  // ==========================================================================
  typedef struct {
    logic [3:0]           flags;
    logic [7:0]           slot;
    logic [4:0]           count;
    logic [WORD_BITS-1:0] llr;
  } input_word_t;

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
    bit                   optional;
    bit                   has_params;
    slot_params_t         params;
    int                   slot_index;
  } output_word_t;

  typedef struct {
    int          batch;
    logic [7:0]  slot;
    int          first_in;
    int          inputs;
    int          first_out;
    int          outputs;
    bit          has_descriptor;
    bit          polar;
    bit          aborted;
  } slot_t;

  typedef struct {
    int          batch;
    logic [15:0] address;
    logic [31:0] data;
  } apb_write_t;

  input_word_t  file_inputs [$];
  output_word_t file_outputs [$];
  slot_t        slots [$];
  apb_write_t   apb_writes [$];
  logic [31:0]  descriptors [MAX_BATCHES][16][64];

  function automatic string strip(input string line);
    if (line.len() > 0 && line[line.len() - 1] == "\n") return line.substr(0, line.len() - 2);
    return line;
  endfunction

  function automatic int open_file(input string folder, input string name);
    int handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/%s", folder, name);
    return handle;
  endfunction

  task automatic load_apb(input string folder, input int batch);
    int          handle = open_file(folder, "apb.hex");
    string       line, kind;
    logic [31:0] address, data, mask;
    int          number = 0;
    while ($fgets(line, handle)) begin
      number++;
      line = strip(line);
      if (line.len() > 0 && line[0] == "#") continue;
      if (line.len() > 0 && line[0] == "R") begin
        if ($sscanf(line, "R %h %h %h", address, data, mask) != 3 ||
            $sformatf("R %04h %08h %08h", address[15:0], data, mask) != line)
          $fatal(1, "%s/apb.hex:%0d: cannot parse '%s'", folder, number, line);
        continue;
      end
      if ($sscanf(line, "W %h %h", address, data) != 2 ||
          $sformatf("W %04h %08h", address[15:0], data) != line)
        $fatal(1, "%s/apb.hex:%0d: cannot parse '%s'", folder, number, line);
      apb_writes.push_back('{batch, address[15:0], data});
      if (address >= 32'h1000 && address < 32'h2000)
        descriptors[batch][address[11:8]][address[7:2]] = data;
    end
    $fclose(handle);
  endtask

  task automatic load_inputs(input string folder, input int batch);
    int          handle = open_file(folder, "llr_in.hex");
    string       line;
    int          number = 0;
    input_word_t word;
    while ($fgets(line, handle)) begin
      number++;
      line = strip(line);
      if (line.len() > 0 && line[0] == "#") continue;
      if ($sscanf(line, "%h %h %h %h", word.flags, word.slot, word.count, word.llr) != 4 ||
          $sformatf("%0h %02h %02h %032h", word.flags, word.slot, word.count, word.llr) != line ||
          word.count == 0 || word.count > 16 || word.flags > 7)
        $fatal(1, "%s/llr_in.hex:%0d: cannot parse '%s'", folder, number, line);
      if (word.flags[0]) begin
        slot_t entry = '{default: 0};
        entry.batch    = batch;
        entry.slot     = word.slot;
        entry.first_in = file_inputs.size();
        slots.push_back(entry);
      end
      if (slots.size() == 0) $fatal(1, "%s/llr_in.hex:%0d: word before the first slot", folder, number);
      slots[slots.size() - 1].inputs++;
      file_inputs.push_back(word);
    end
    $fclose(handle);
  endtask

  task automatic load_outputs(input string folder, input int first_slot);
    int           handle = open_file(folder, "pe_out.hex");
    string        line;
    int           number = 0;
    int           slot_index = first_slot - 1;
    output_word_t word;
    while ($fgets(line, handle)) begin
      number++;
      line = strip(line);
      if (line.len() > 0 && line[0] == "#") continue;
      word = '{default: 0};
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h", word.flags, word.count, word.llr, word.dest,
                  word.punct, word.punct_dest, word.ph, word.punct_ph, word.cause) != 9 ||
          $sformatf("%0h %02h %032h %08h %04h %08h %08h %08h %02h", word.flags, word.count,
                    word.llr, word.dest, word.punct, word.punct_dest, word.ph, word.punct_ph,
                    word.cause) != line)
        $fatal(1, "%s/pe_out.hex:%0d: cannot parse '%s'", folder, number, line);
      if (word.flags[0]) begin
        slot_index++;
        if (slot_index >= slots.size())
          $fatal(1, "%s/pe_out.hex:%0d: more slots than llr_in.hex", folder, number);
        slots[slot_index].first_out = file_outputs.size();
      end
      if (slot_index < first_slot) $fatal(1, "%s/pe_out.hex:%0d: line before the first slot", folder, number);
      word.slot_index = slot_index;
      slots[slot_index].outputs++;
      if (word.flags[2]) slots[slot_index].aborted = 1'b1;
      file_outputs.push_back(word);
    end
    $fclose(handle);
    if (slot_index != slots.size() - 1) $fatal(1, "%s: pe_out.hex and llr_in.hex differ in slots", folder);
  endtask

  // --------------------------------------------------------------------------
  // Expected parameters from the descriptor
  // --------------------------------------------------------------------------
  function automatic logic [20:0] g_value(input int batch, input int entry, input int step,
                                          input int hop);
    return descriptors[batch][entry][16 + 2 * step + hop][20:0];
  endfunction

  function automatic slot_params_t expected_params(input int batch, input int entry);
    slot_params_t params = '0;
    logic [31:0]  word0  = descriptors[batch][entry][0];
    int           per_re = int'(qm_bits(word0[10:8])) * (int'(word0[13:12]) + 1);
    longint       total  = 0;
    field_params_t field;
    for (int symbol = 0; symbol < int'(word0[19:16]) && symbol < 14; symbol++)
      total += longint'(descriptors[batch][entry][2 + symbol][11:0]) * per_re;
    params.total_llrs  = 24'(total);
    params.trace_quota = 21'(total / 10);
    total -= g_value(batch, entry, 2, 0) + g_value(batch, entry, 2, 1);
    total -= g_value(batch, entry, 3, 0) + g_value(batch, entry, 3, 1);
    if (descriptors[batch][entry][1][21:20] == 2'd2)
      total -= g_value(batch, entry, 1, 0) + g_value(batch, entry, 1, 1);
    params.slot       = word0[7:0];
    params.entry      = 4'(entry);
    params.data_count = 24'(total);
    for (int f = 0; f < 3; f++) begin
      logic [31:0] code_word = descriptors[batch][entry][24 + 4 * f];
      field.code       = code_t'(code_word[2:0]);
      field.two_blocks = code_word[3];
      field.mode       = polar_mode_t'(code_word[5:4]);
      field.log2_n     = code_word[11:8];
      field.e_total    = g_value(batch, entry, f + 1, 0) + g_value(batch, entry, f + 1, 1);
      field.e_block    = descriptors[batch][entry][25 + 4 * f][13:0];
      field.qm_code    = word0[10:8];
      if (f == 0) params.ack = field;
      if (f == 1) params.csi1 = field;
      if (f == 2) params.csi2 = field;
    end
    return params;
  endfunction

  function automatic string field_mismatch(input string name, input field_params_t got,
                                           input field_params_t want);
    if (got.code != want.code) return $sformatf("%s code %0d, want %0d", name, got.code, want.code);
    if (want.code == CODE_NONE) return "";
    if (got.e_total != want.e_total)
      return $sformatf("%s e_total %0d, want %0d", name, got.e_total, want.e_total);
    if (want.code == CODE_POLAR && (got.two_blocks != want.two_blocks || got.mode != want.mode ||
                                    got.log2_n != want.log2_n || got.e_block != want.e_block))
      return $sformatf("%s polar C/mode/log2 N/E_BLOCK %0d/%0d/%0d/%0d, want %0d/%0d/%0d/%0d",
                       name, got.two_blocks, got.mode, got.log2_n, got.e_block,
                       want.two_blocks, want.mode, want.log2_n, want.e_block);
    if ((want.code == CODE_ONE || want.code == CODE_TWO) && got.qm_code != want.qm_code)
      return $sformatf("%s qm_code %0d, want %0d", name, got.qm_code, want.qm_code);
    return "";
  endfunction

  function automatic string params_mismatch(input slot_params_t got, input slot_params_t want);
    string text;
    if (got.slot != want.slot) return $sformatf("slot %02h, want %02h", got.slot, want.slot);
    if (got.entry != want.entry) return $sformatf("entry %0d, want %0d", got.entry, want.entry);
    if (got.data_count != want.data_count)
      return $sformatf("data_count %0d, want %0d", got.data_count, want.data_count);
    if (got.total_llrs != want.total_llrs || got.trace_quota != want.trace_quota)
      return $sformatf("total/quota %0d/%0d, want %0d/%0d", got.total_llrs, got.trace_quota,
                       want.total_llrs, want.trace_quota);
    text = field_mismatch("ack", got.ack, want.ack);
    if (text == "") text = field_mismatch("csi1", got.csi1, want.csi1);
    if (text == "") text = field_mismatch("csi2", got.csi2, want.csi2);
    return text;
  endfunction

  // ==========================================================================
  // Scenario program
  // ==========================================================================
  typedef enum int {
    STEP_WORD,      // present one input word
    STEP_IDLE,      // value cycles without input
    STEP_DRAIN,     // wait until the outputs expected so far are seen, then value cycles
    STEP_APB,       // apply the table writes of batch value, extra bit 0 holds the
                    // DOORBELL writes back and bit 1 the CTRL write
    STEP_PATCH,     // table word value set to extra
    STEP_DOORBELL,  // entry value valid
    STEP_TABLES,    // tables_valid set to value, core_enable set
    STEP_FIELD,     // field_room set to value, random field_room off while 0..6
    STEP_FLUSH,     // flush for value cycles with cause extra
    STEP_ABORT,     // in_abort pulse without a word
    STEP_REFUSE     // present the next word for value cycles, it must not be taken
  } step_kind_t;

  typedef struct {
    step_kind_t  kind;
    int          value;
    int          extra;
    input_word_t word;
    int          slot_index;
  } step_t;

  step_t        steps [$];
  output_word_t expected [$];
  int           expect_abort_idle = 0;
  int           expect_drop_words = 0;
  bit           check_drop_words  = 1'b0;
  bit           check_gaps        = 1'b0;
  logic [15:0]  expect_left_valid = '0;

  function automatic void add_step(input step_kind_t kind, input int value = 0,
                                   input int extra = 0);
    step_t step;
    step.word       = '{default: 0};
    step.slot_index = -1;
    step.kind  = kind;
    step.value = value;
    step.extra = (kind == STEP_DRAIN) ? expected.size() : extra;
    steps.push_back(step);
  endfunction

  function automatic void add_word(input input_word_t word, input int slot_index);
    step_t step;
    step.value      = 0;
    step.extra      = 0;
    step.kind       = STEP_WORD;
    step.word       = word;
    step.slot_index = slot_index;
    steps.push_back(step);
  endfunction

  // The slot's words from first to first + count - 1, with their expected
  // outputs. The sos output carries the parameters to compare.
  function automatic void add_slot_words(input int index, input int first, input int count);
    slot_t slot = slots[index];
    for (int i = first; i < first + count; i++) add_word(file_inputs[slot.first_in + i], index);
  endfunction

  function automatic void expect_outputs(input int index, input int first, input int count,
                                         input bit last_optional = 1'b0);
    slot_t slot = slots[index];
    for (int i = first; i < first + count; i++) begin
      output_word_t word = file_outputs[slot.first_out + i];
      if (word.flags[0] && word.flags[3] && slot.has_descriptor) begin
        word.has_params = 1'b1;
        word.params     = expected_params(slot.batch, int'(slot.slot[3:0]));
      end
      word.optional = last_optional && (i == first + count - 1);
      expected.push_back(word);
    end
  endfunction

  function automatic void expect_abort(input int index, input logic [7:0] cause,
                                       input bit at_start = 1'b0);
    output_word_t word = '{default: 0};
    word.flags      = at_start ? 4'b0101 : 4'b0100;
    word.cause      = cause;
    word.slot_index = index;
    expected.push_back(word);
  endfunction

  function automatic void add_slot(input int index);
    add_slot_words(index, 0, slots[index].inputs);
    expect_outputs(index, 0, slots[index].outputs);
  endfunction

  function automatic void add_batch_start(input int batch);
    if (batch > 0) add_step(STEP_DRAIN, 20);
    add_step(STEP_APB, batch);
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor faults of the range check
  // --------------------------------------------------------------------------
  function automatic bit fault_applies(input string kind, input int index);
    slot_t       slot = slots[index];
    logic [31:0] word0, word1;
    int          per_re;
    if (!slot.has_descriptor || slot.aborted) return 1'b0;
    word0  = descriptors[slot.batch][slot.slot[3:0]][0];
    word1  = descriptors[slot.batch][slot.slot[3:0]][1];
    per_re = int'(qm_bits(word0[10:8])) * (int'(word0[13:12]) + 1);
    case (kind)
      "ack_start1":       return word1[21:20] != 0;
      "ack_start2",
      "hop2_start",
      "csi_start2":       return word0[20];
      "g_multiple":       return per_re > 1 && descriptors[slot.batch][slot.slot[3:0]][28][2:0] != 0;
      "e_block_8193",
      "c_times_e_block",
      "log2_n_4",
      "log2_n_11":        return slot.polar;
      "no_fit":           return descriptors[slot.batch][slot.slot[3:0]][28][2:0] != 0;
      "none":             return 1'b1;
      default:            return 1'b1;
    endcase
  endfunction

  // Table patches for fault kind on slot index, as (word, value) of the entry
  function automatic void add_fault(input string kind, input int index);
    slot_t       slot  = slots[index];
    int          entry = int'(slot.slot[3:0]);
    int          base  = 'h400 + 64 * entry;
    logic [31:0] word0 = descriptors[slot.batch][entry][0];
    logic [31:0] word1 = descriptors[slot.batch][entry][1];
    logic [31:0] value;
    int          field = 0;
    int          per_re = int'(qm_bits(word0[10:8])) * (int'(word0[13:12]) + 1);
    int          res = 0;
    for (int f = 0; f < 3; f++)
      if (descriptors[slot.batch][entry][24 + 4 * f][2:0] == 3'd4) field = f;
    case (kind)
      "none":            add_step(STEP_PATCH, base, word0);
      "slot_mismatch":   add_step(STEP_PATCH, base, {word0[31:8], word0[7:0] ^ 8'h10});
      "qm_5":            add_step(STEP_PATCH, base, {word0[31:11], 3'd5, word0[7:0]});
      "qm_7":            add_step(STEP_PATCH, base, {word0[31:11], 3'd7, word0[7:0]});
      "symbols_0":       add_step(STEP_PATCH, base, {word0[31:20], 4'd0, word0[15:0]});
      "symbols_15":      add_step(STEP_PATCH, base, {word0[31:20], 4'd15, word0[15:0]});
      "ack_start1":      add_step(STEP_PATCH, base + 1, {word1[31:8], word0[19:16], word1[3:0]});
      "ack_start2":      add_step(STEP_PATCH, base + 1, {word1[31:12], word0[19:16], word1[7:0]});
      "csi_start1":      add_step(STEP_PATCH, base + 1, {word1[31:16], word0[19:16], word1[11:0]});
      "csi_start2":      add_step(STEP_PATCH, base + 1, {word1[31:20], word0[19:16], word1[15:0]});
      "hop2_start":      add_step(STEP_PATCH, base + 1, {word1[31:4], word0[19:16]});
      "g_multiple":      add_step(STEP_PATCH, base + 20, descriptors[slot.batch][entry][20] + 1);
      "code_5":          add_step(STEP_PATCH, base + 24,
                                  {descriptors[slot.batch][entry][24][31:3], 3'd5});
      "code_7":          add_step(STEP_PATCH, base + 32,
                                  {descriptors[slot.batch][entry][32][31:3], 3'd7});
      "e_block_8193":    add_step(STEP_PATCH, base + 25 + 4 * field, 32'd8193);
      "c_times_e_block": begin
        value = 32'(g_value(slot.batch, entry, field + 1, 0) + g_value(slot.batch, entry, field + 1, 1));
        if (descriptors[slot.batch][entry][24 + 4 * field][3]) value = value / 2;
        add_step(STEP_PATCH, base + 25 + 4 * field, value + 1);
      end
      "log2_n_4":        add_step(STEP_PATCH, base + 24 + 4 * field,
                                  {descriptors[slot.batch][entry][24 + 4 * field][31:12], 4'd4,
                                   descriptors[slot.batch][entry][24 + 4 * field][7:0]});
      "log2_n_11":       add_step(STEP_PATCH, base + 24 + 4 * field,
                                  {descriptors[slot.batch][entry][24 + 4 * field][31:12], 4'd11,
                                   descriptors[slot.batch][entry][24 + 4 * field][7:0]});
      "no_fit": begin
        for (int symbol = 0; symbol < 14; symbol++)
          res += int'(descriptors[slot.batch][entry][2 + symbol][11:0]);
        add_step(STEP_PATCH, base + 20, (res + 1) * per_re);
      end
      default: $fatal(1, "unknown descriptor fault '%s'", kind);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------
  function automatic int first_word_where(input int index, input bit want_eosym,
                                          input int from = 1);
    slot_t slot = slots[index];
    for (int i = from; i < slot.inputs - 1; i++)
      if (file_inputs[slot.first_in + i].flags[1] == want_eosym &&
          (want_eosym || file_inputs[slot.first_in + i].count == 16))
        return i;
    return -1;
  endfunction

  function automatic int plain_slot(input int from);
    for (int i = from; i < slots.size(); i++)
      if (slots[i].has_descriptor && !slots[i].aborted && slots[i].batch == 0) return i;
    $fatal(1, "no plain slot from %0d in %s", from, case_dir);
    return -1;
  endfunction

  function automatic void build_scenario();
    int    target = -1;
    int    word_index;
    int    batch = -1;

    case (scenario)
      "plain", "throughput": begin
        check_gaps = (scenario == "throughput");
        foreach (slots[i]) begin
          if (slots[i].batch != batch) begin
            batch = slots[i].batch;
            add_batch_start(batch);
          end
          add_slot(i);
        end
      end

      "back_to_back": begin
        // First pass with each DOORBELL held back to time the planner, then
        // the same slots back to back
        add_step(STEP_APB, 0, 1);
        foreach (slots[i]) begin
          if (slots[i].batch != 0) break;
          add_step(STEP_DRAIN, 8);
          add_step(STEP_DOORBELL, int'(slots[i].slot[3:0]), -1);
          add_slot(i);
        end
        add_step(STEP_DRAIN, 8);
        add_step(STEP_APB, 0);
        foreach (slots[i]) begin
          if (slots[i].batch != 0) break;
          add_slot(i);
        end
        check_gaps = 1'b1;
      end

      "abort_idle": begin
        add_step(STEP_APB, 0);
        add_step(STEP_ABORT);
        add_step(STEP_IDLE, 3);
        add_step(STEP_ABORT);
        expect_abort_idle = 2;
        foreach (slots[i]) begin
          add_slot(i);
          add_step(STEP_DRAIN, 6);
          add_step(STEP_ABORT);
          expect_abort_idle++;
        end
      end

      "drop_words": begin
        input_word_t stray;
        check_drop_words = 1'b1;
        add_step(STEP_APB, 0);
        target = plain_slot(0);
        stray = file_inputs[slots[target].first_in + 1];
        stray.flags = 4'h0;
        repeat (3) add_word(stray, -1);
        expect_drop_words = 3;
        foreach (slots[i]) begin
          add_slot(i);
          add_step(STEP_DRAIN, 4);
          add_word(stray, -1);
          stray.flags = 4'h2;
          add_word(stray, -1);
          stray.flags = 4'h0;
          expect_drop_words += 2;
        end
      end

      "length_early", "length_late", "length_sos": begin
        add_step(STEP_APB, 0);
        target = plain_slot(1);
        foreach (slots[i]) begin
          if (i != target) begin
            add_slot(i);
            continue;
          end
          if (scenario == "length_sos") begin
            word_index = first_word_where(i, 1'b1) + 1;
            add_slot_words(i, 0, word_index);
            expect_outputs(i, 0, word_index);
            expect_abort(i, ABORT_LENGTH);
            $display("note: slot %02h is cut after input word %0d by the next in_sos", slots[i].slot,
                     word_index - 1);
            continue;
          end
          word_index = first_word_where(i, scenario == "length_late");
          if (word_index < 0) $fatal(1, "slot %02h has no word for %s", slots[i].slot, scenario);
          add_slot_words(i, 0, word_index);
          begin
            input_word_t word = file_inputs[slots[i].first_in + word_index];
            word.flags[1] = (scenario == "length_early");
            add_word(word, i);
          end
          add_slot_words(i, word_index + 1, slots[i].inputs - word_index - 1);
          expect_outputs(i, 0, word_index + 1, 1'b1);
          expect_abort(i, ABORT_LENGTH);
          $display("note: slot %02h input word %0d %s its in_eosym", slots[i].slot, word_index,
                   scenario == "length_early" ? "gains" : "loses");
        end
      end

      "length_last": begin
        add_step(STEP_APB, 0);
        target = plain_slot(1);
        foreach (slots[i]) begin
          if (i != target) begin
            add_slot(i);
            continue;
          end

          // The last word loses its in_eosym. If the engine still sends it,
          // it must not carry pe_eos.
          add_slot_words(i, 0, slots[i].inputs - 1);
          begin
            input_word_t word = file_inputs[slots[i].first_in + slots[i].inputs - 1];
            word.flags[1] = 1'b0;
            add_word(word, i);
          end
          expect_outputs(i, 0, slots[i].outputs, 1'b1);
          expected[expected.size() - 1].flags[1] = 1'b0;
          expect_abort(i, ABORT_LENGTH);
          $display("note: the last word of slot %02h loses its in_eosym", slots[i].slot);
        end
      end

      "baddesc": begin
        add_step(STEP_APB, 0);
        for (int i = 0; i < slots.size() && target < 0; i++)
          if (slots[i].batch == 0 && fault_applies(baddesc_kind, i)) target = i;
        if (target < 0) $fatal(1, "no slot in %s takes fault %s", case_dir, baddesc_kind);
        add_fault(baddesc_kind, target);
        foreach (slots[i]) begin
          if (slots[i].batch != 0) break;
          if (i != target) begin
            add_slot(i);
            continue;
          end
          add_slot_words(i, 0, slots[i].inputs);
          expect_abort(i, baddesc_kind == "slot_mismatch" ? ABORT_NODESC : ABORT_BADDESC, 1'b1);

          // The entry holds the descriptor of another slot number, which
          // must stay valid for that slot
          if (baddesc_kind == "slot_mismatch") expect_left_valid[slots[i].slot[3:0]] = 1'b1;
          $display("note: slot %02h gets descriptor fault %s", slots[i].slot, baddesc_kind);
        end
      end

      "abort_between": begin
        add_step(STEP_APB, 0);
        target = plain_slot(1);
        foreach (slots[i]) begin
          if (i != target) begin
            add_slot(i);
            continue;
          end
          word_index = slots[i].inputs / 2;
          add_slot_words(i, 0, word_index);
          expect_outputs(i, 0, word_index);
          add_step(STEP_IDLE, 2);
          add_step(STEP_ABORT);
          expect_abort(i, ABORT_LINK);
          add_step(STEP_IDLE, 2);
          add_slot_words(i, word_index, slots[i].inputs - word_index);
        end
      end

      "flush", "flush_tables": begin
        add_step(STEP_APB, 0);
        target = plain_slot(1);
        foreach (slots[i]) begin
          if (i != target) begin
            add_slot(i);
            continue;
          end
          word_index = slots[i].inputs / 2;
          add_slot_words(i, 0, word_index);
          expect_outputs(i, 0, word_index);
          add_step(STEP_DRAIN, 10);
          add_step(STEP_FLUSH, 3, scenario == "flush" ? ABORT_FLUSH : ABORT_TABLES);
          expect_abort(i, scenario == "flush" ? ABORT_FLUSH : ABORT_TABLES);
          add_step(STEP_IDLE, 10);
          add_slot_words(i, word_index, slots[i].inputs - word_index);
        end
      end

      "tables_low": begin
        add_step(STEP_APB, 0, 2);
        target = plain_slot(1);
        foreach (slots[i]) begin
          if (i == 0 || i == target + 1) begin
            add_step(STEP_REFUSE, 200);
            add_step(STEP_TABLES, 1);
          end
          if (i != target) begin
            add_slot(i);
            continue;
          end
          add_slot_words(i, 0, 3);
          add_step(STEP_TABLES, 0);
          add_slot_words(i, 3, slots[i].inputs - 3);
          expect_outputs(i, 0, slots[i].outputs);
          add_step(STEP_DRAIN, 2);
        end
      end

      "field_room": begin
        add_step(STEP_APB, 0);
        foreach (slots[i]) begin
          if (slots[i].polar && slots[i].batch == 0) begin
            add_step(STEP_DRAIN, 2);
            add_step(STEP_FIELD, 0);
            add_step(STEP_REFUSE, 100);
            add_step(STEP_FIELD, 7);
          end
          add_slot(i);
        end
      end

      default: $fatal(1, "unknown scenario '%s'", scenario);
    endcase
  endfunction

  // ==========================================================================
  // Input driver
  // ==========================================================================
  int    cycle = 0;
  int    step_at = 0;
  int    step_timer = -1;
  bit    word_abort = 1'b0;
  bit    idle_abort = 1'b0;
  bit    random_field_room = 1'b1;
  int    refused_taken = 0;
  int    doorbell_cycle = -1;
  int    accepted = 0;
  int    held_cycles = 0;

  // Per slot measurements
  int    sos_cycle [$];
  int    last_cycle [$];
  int    words_in_slot [$];
  int    planner_time [$];
  int    slot_of_measure [$];

  always_comb in_abort = (in_valid && in_ready && word_abort) || idle_abort;

  task automatic present(input input_word_t word);
    in_valid   <= 1'b1;
    in_llr     <= word.llr;
    in_count   <= word.count;
    in_sos     <= word.flags[0];
    in_eosym   <= word.flags[1];
    word_abort <= word.flags[2];
    in_slot    <= word.slot;
  endtask

  logic [15:0] valid_next;

  task automatic apply_batch(input int batch, input int hold);
    foreach (apb_writes[i]) begin
      apb_write_t write = apb_writes[i];
      if (write.batch != batch) continue;
      if (write.address == 16'h0004) begin
        if (!hold[1]) begin
          core_enable  <= write.data[0];
          tables_valid <= write.data[1];
        end
      end else if (write.address == 16'h0014) begin
        if (!hold[0]) valid_next[write.data[3:0]] = 1'b1;
      end else if (write.address >= 16'h0100) begin
        if (write.address >= 16'h1000 && desc_valid[write.address[11:8]])
          $fatal(1, "descriptor write to valid entry %0d: the batch was applied too early",
                 write.address[11:8]);
        table_memory[write.address[13:2]] <= write.data;
      end
    end
  endtask

  int refuse_word_at = -1;
  logic [2:0] field_room_forced = 3'b111;

  always @(posedge clk) begin
    step_t step;
    bit    taken;
    if (rst_n) begin
      cycle <= cycle + 1;
      idle_abort <= 1'b0;
      taken = in_valid && in_ready;
      if (in_valid && !in_ready) held_cycles++;

      // Releases and DOORBELLs of this cycle, release first
      valid_next = desc_valid;
      if (desc_release) begin
        releases++;
        if (!desc_valid[desc_release_entry]) stale_releases++;
        valid_next[desc_release_entry] = 1'b0;
      end

      // Accepted word
      if (taken) begin
        step = steps[step_at];
        accepted++;
        if (step.kind == STEP_REFUSE) begin
          refused_taken++;
          steps[refuse_word_at].kind  = STEP_IDLE;
          steps[refuse_word_at].value = 0;
          step_timer = -1;
          step_at++;
        end else begin
          if (step.slot_index >= 0 && step.word.flags[0]) begin
            sos_cycle.push_back(cycle);
            last_cycle.push_back(cycle);
            words_in_slot.push_back(0);
            slot_of_measure.push_back(step.slot_index);
            if (doorbell_cycle >= 0) planner_time.push_back(cycle - doorbell_cycle);
            else                     planner_time.push_back(-1);
            doorbell_cycle = -1;
          end
          if (step.slot_index >= 0 && words_in_slot.size() > 0) begin
            last_cycle[last_cycle.size() - 1] = cycle;
            words_in_slot[words_in_slot.size() - 1]++;
          end
          step_at++;
        end
        in_valid <= 1'b0;
      end

      // Next step. A word once presented is held until taken, except the
      // word of a refusal.
      if (step_at < steps.size() && (!(in_valid && !taken) || steps[step_at].kind == STEP_REFUSE))
      begin
        step = steps[step_at];
        case (step.kind)
          STEP_WORD:
            if ($urandom_range(99) >= stall_percent) present(step.word);
          STEP_IDLE, STEP_FLUSH: begin
            if (step_timer < 0) step_timer = step.value;
            flush       <= (step.kind == STEP_FLUSH) && step_timer > 0;
            flush_cause <= abort_cause_t'(step.extra);
            if (step_timer == 0) begin
              step_timer = -1;
              step_at++;
            end else step_timer--;
          end
          STEP_DRAIN: begin
            if (checked >= step.extra) begin
              if (step_timer < 0) step_timer = step.value;
              if (step_timer == 0) begin
                step_timer = -1;
                step_at++;
              end else step_timer--;
            end
          end
          STEP_APB: begin
            apply_batch(step.value, step.extra);
            step_at++;
          end
          STEP_PATCH: begin
            table_memory[step.value] <= step.extra;
            step_at++;
          end
          STEP_DOORBELL: begin
            valid_next[step.value] = 1'b1;
            doorbell_cycle = cycle;
            step_at++;
          end
          STEP_TABLES: begin
            tables_valid <= step.value[0] || refuse_open;
            core_enable  <= 1'b1;
            step_at++;
          end
          STEP_FIELD: begin
            random_field_room = (step.value == 7);
            field_room_forced = refuse_open ? 3'b111 : step.value[2:0];
            step_at++;
          end
          STEP_ABORT: begin
            idle_abort <= 1'b1;
            step_at++;
          end
          STEP_REFUSE: begin
            if (step_timer < 0) begin
              step_timer = step.value;
              refuse_word_at = step_at + 1;
              while (steps[refuse_word_at].kind != STEP_WORD) refuse_word_at++;
            end
            if (step_timer == 0) begin
              step_timer = -1;
              in_valid <= 1'b0;
              step_at++;
            end else begin
              present(steps[refuse_word_at].word);
              step_timer--;
            end
          end
          default: step_at++;
        endcase
      end
      desc_valid <= valid_next;
    end
  end

  // ==========================================================================
  // Ring and field room
  // ==========================================================================
  int ring_low_cycles  = 0;
  int ring_low_left    = 0;
  int words_since_fall = 0;
  int most_after_fall  = 0;
  int late_accepts     = 0;
  int ring_drops       = 0;
  int field_low_left [3] = '{0, 0, 0};

  always @(posedge clk) begin
    if (rst_n) begin
      // Words that leave while ring_room is low and words taken after it fell
      if (!ring_room) begin
        ring_low_cycles++;
        if (pe_valid) words_since_fall++;
        if (words_since_fall > most_after_fall) most_after_fall = words_since_fall;
        if (ring_low_cycles >= 2 && in_valid && in_ready) late_accepts++;
      end

      if (ring_low_left > 0) ring_low_left--;
      else if (ring_room && $urandom_range(999) < 10 * room_percent) begin
        ring_low_left = ($urandom_range(99) < 30) ? $urandom_range(120, 50) : $urandom_range(8, 1);
        ring_drops++;
      end
      ring_room <= (ring_low_left == 0);
      if (ring_low_left == 0) begin
        ring_low_cycles  = 0;
        words_since_fall = 0;
      end

      for (int f = 0; f < 3; f++) begin
        if (field_low_left[f] > 0) field_low_left[f]--;
        else if ($urandom_range(999) < 10 * field_percent)
          field_low_left[f] = $urandom_range(40, 1);
        field_room[f] <= random_field_room ? (field_low_left[f] == 0) : field_room_forced[f];
      end
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================
  int checked = 0;
  int errors  = 0;
  int abort_events = 0;

  // Every abort on the engine output is reported once on last_abort_*,
  // in the same order
  always @(posedge clk) begin
    int found;
    int seen;
    if (rst_n && last_abort_valid) begin
      found = -1;
      seen  = 0;
      foreach (expected[i])
        if (expected[i].flags[2] && found < 0) begin
          if (seen == abort_events) found = i;
          seen++;
        end
      if (found < 0) fail("last_abort_valid without an expected abort");
      else if (last_abort_slot != slots[expected[found].slot_index].slot ||
               last_abort_cause != expected[found].cause)
        fail($sformatf("last abort slot %02h cause %0d, want slot %02h cause %0d",
                       last_abort_slot, last_abort_cause,
                       slots[expected[found].slot_index].slot, expected[found].cause));
      abort_events++;
    end
  end
  int skipped_optional = 0;
  int seen_abort_idle = 0;
  int seen_drop_words = 0;

  function automatic bit checked_all();
    return checked >= expected.size();
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $display("FAIL %s at cycle %0d", message, cycle);
  endfunction

  function automatic bit output_matches(input output_word_t want, input logic [3:0] flags);
    return flags == want.flags && (!pe_valid || (pe_count == want.count && pe_llr == want.llr &&
           pe_dest == want.dest && pe_punct == want.punct &&
           pe_punct_dest == want.punct_dest && pe_ph == want.ph &&
           pe_punct_ph == want.punct_ph)) &&
           (!pe_abort || pe_abort_cause == want.cause);
  endfunction

  always @(posedge clk) begin
    output_word_t want;
    logic [3:0]   flags;
    string        text;
    if (rst_n) begin
      if (count_abort_idle) seen_abort_idle++;
      if (count_drop_word)  seen_drop_words++;
    end
    if (rst_n && (pe_valid || pe_sos || pe_eos || pe_abort)) begin
      flags = {pe_valid, pe_abort, pe_eos, pe_sos};
      if (checked < expected.size() && expected[checked].optional &&
          !output_matches(expected[checked], flags)) begin
        checked++;
        skipped_optional++;
      end
      if (checked >= expected.size()) begin
        fail($sformatf("extra output, flags %h", flags));
      end else begin
        want = expected[checked];
        if (!output_matches(want, flags)) begin
          fail($sformatf("output %0d of slot %02h", checked,
                         want.slot_index >= 0 ? slots[want.slot_index].slot : 8'hFF));
          if (errors <= 10) begin
            $display("  got  %0h %02h %032h %08h %04h %08h %08h %08h %02h", flags, pe_count, pe_llr,
                     pe_dest, pe_punct, pe_punct_dest, pe_ph, pe_punct_ph,
                     pe_abort ? pe_abort_cause : 8'd0);
            $display("  want %0h %02h %032h %08h %04h %08h %08h %08h %02h", want.flags, want.count,
                     want.llr, want.dest, want.punct, want.punct_dest, want.ph, want.punct_ph,
                     want.cause);
          end
        end else if (want.has_params) begin
          text = params_mismatch(pe_params, want.params);
          if (text != "") fail($sformatf("pe_params of slot %02h: %s", want.params.slot, text));
        end
      end
      checked++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic load_case();
    int    handle;
    string folder;
    for (int batch = 0; batch < MAX_BATCHES; batch++) begin
      folder = $sformatf("%s/batch%02d", case_dir, batch);
      handle = $fopen({folder, "/llr_in.hex"}, "r");
      if (handle == 0) begin
        if (batch == 0) folder = case_dir;
        else break;
      end else $fclose(handle);
      begin
        int first = slots.size();
        load_apb(folder, batch);
        load_inputs(folder, batch);
        load_outputs(folder, first);
      end
      if (folder == case_dir) break;
    end
    foreach (slots[i]) begin
      int entry = int'(slots[i].slot[3:0]);
      slots[i].has_descriptor = descriptors[slots[i].batch][entry][0][7:0] == slots[i].slot &&
                                descriptors[slots[i].batch][entry][0] != '0;
      for (int f = 0; f < 3; f++)
        if (descriptors[slots[i].batch][entry][24 + 4 * f][2:0] == 3'd4) slots[i].polar = 1'b1;
    end
  endtask

  function automatic void report_measures();
    int    worst_gap = 0, boundaries = 0, idle_boundaries = 0;
    int    long_words = 0, long_cycles = 0;
    int    planner_max = 0, planner_min = 1 << 30;
    int    first_pass = 0;

    if (scenario == "back_to_back")
      foreach (slots[i]) if (slots[i].batch == 0) first_pass++;

    // Planner time, first pass of back_to_back
    for (int i = 0; i < first_pass && i < planner_time.size(); i++) begin
      if (planner_time[i] > planner_max) planner_max = planner_time[i];
      if (planner_time[i] < planner_min) planner_min = planner_time[i];
    end
    if (first_pass > 0)
      $display("planner: %0d to %0d cycles from DOORBELL to the accepted in_sos", planner_min,
               planner_max);

    // Cycles per word inside each slot without stalls
    for (int i = first_pass; i < sos_cycle.size(); i++) begin
      int span = last_cycle[i] - sos_cycle[i] + 1;
      if (words_in_slot[i] > long_words) begin
        long_words  = words_in_slot[i];
        long_cycles = span;
      end
      if (check_gaps && (stall_percent == 0 || force_rate) && span != words_in_slot[i])
        fail($sformatf("slot %02h took %0d cycles for %0d words", slots[slot_of_measure[i]].slot,
                       span, words_in_slot[i]));

      // Idle cycles between slots where the next plan had time to finish
      if (i + 1 < sos_cycle.size() && scenario == "back_to_back") begin
        int gap = sos_cycle[i + 1] - last_cycle[i] - 1;
        int planned = planner_time[i + 1 - first_pass];
        boundaries++;
        if (gap > 0) idle_boundaries++;
        if (gap > worst_gap) worst_gap = gap;
        $display("slot %02h: %0d words in %0d cycles, then %0d idle (next plan %0d cycles)",
                 slots[slot_of_measure[i]].slot, words_in_slot[i], span, gap, planned);
        if (gap > 0 && span >= planned)
          fail($sformatf("slot %02h: %0d idle cycles before the next slot, although it lasted %0d and the plan takes %0d",
                         slots[slot_of_measure[i]].slot, gap, span, planned));
      end
    end
    if (long_words > 0)
      $display("throughput: longest slot %0d words in %0d cycles, %0.3f cycles per word",
               long_words, long_cycles, real'(long_cycles) / real'(long_words));
    if (boundaries > 0)
      $display("back to back: %0d of %0d slot boundaries idle, at most %0d idle cycles",
               idle_boundaries, boundaries, worst_gap);
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=<folder>");
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("fault=%s", baddesc_kind));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("room=%d", room_percent));
    void'($value$plusargs("field=%d", field_percent));
    void'($value$plusargs("margin=%d", ring_margin));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("cycles=%d", cycle_limit));
    refuse_open = $test$plusargs("refuse_open");
    force_rate  = $test$plusargs("force_rate");
    void'($urandom(seed));

    load_case();
    build_scenario();
    if (steps.size() == 0) $fatal(1, "empty scenario");

    // With +corrupt=N the N-th expected word, or else an event count, is wrong
    if (corrupt > 0 && expected.size() >= corrupt) begin
      expected[corrupt - 1].llr[0]   ^= 1'b1;
      expected[corrupt - 1].cause[0] ^= 1'b1;
    end else if (corrupt > 0 && check_drop_words) expect_drop_words++;
    else if (corrupt > 0) expect_abort_idle++;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    while (cycle < cycle_limit && !(step_at >= steps.size() && checked_all())) @(posedge clk);
    repeat (60) @(posedge clk);

    if (step_at < steps.size() || !checked_all())
      fail($sformatf("timeout: step %0d of %0d, %0d of %0d outputs seen", step_at, steps.size(),
                     checked, expected.size()));
    if (desc_valid != expect_left_valid)
      fail($sformatf("descriptor entries %04h valid at the end, want %04h", desc_valid,
                     expect_left_valid));
    begin
      int aborts = 0;
      foreach (expected[i]) if (expected[i].flags[2]) aborts++;
      if (abort_events != aborts)
        fail($sformatf("last_abort_valid pulsed %0d times for %0d aborts", abort_events, aborts));
    end
    if (refused_taken > 0) fail($sformatf("%0d refused words were taken", refused_taken));
    if (seen_abort_idle != expect_abort_idle)
      fail($sformatf("count_abort_idle pulsed %0d times, want %0d", seen_abort_idle,
                     expect_abort_idle));
    if (check_drop_words && seen_drop_words != expect_drop_words)
      fail($sformatf("count_drop_word pulsed %0d times, want %0d", seen_drop_words,
                     expect_drop_words));
    if (most_after_fall > ring_margin)
      fail($sformatf("%0d words left after ring_room fell, above %0d", most_after_fall, ring_margin));
    if (late_accepts > 0)
      fail($sformatf("%0d input words taken with ring_room low for two cycles", late_accepts));
    report_measures();

    $display("input: %0d words, %0d cycles held by in_ready; %0d ring_room drops, at most %0d words after a fall",
             accepted, held_cycles, ring_drops, most_after_fall);
    $display("counters: %0d ABORT_IDLE, %0d DROP_WORDS, %0d releases (%0d of invalid entries), %0d optional words not sent",
             seen_abort_idle, seen_drop_words, releases, stale_releases, skipped_optional);
    if (errors == 0) $display("PASS %s %s%s: %0d outputs", case_dir, scenario,
                              baddesc_kind != "" ? {" ", baddesc_kind} : "", checked);
    else             $display("FAIL %s %s%s: %0d errors in %0d outputs", case_dir, scenario,
                              baddesc_kind != "" ? {" ", baddesc_kind} : "", errors, checked);
    $finish;
  end

endmodule
