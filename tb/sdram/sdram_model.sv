// ============================================================================
// sdram_model.sv : 32-bit SDR SDRAM model with timing checks
// ============================================================================

module sdram_model
  import sdram_model_pkg::*;
#(
  parameter int  COLUMN_BITS      = 9,
  parameter int  ROW_BITS         = 13,
  parameter int  POWER_UP_CYCLES  = 25000,
  parameter int  INIT_REFRESHES   = 8,
  parameter int  T_RCD            = 3,
  parameter int  T_RP             = 3,
  parameter int  T_RAS            = 6,
  parameter int  T_RAS_MAX        = 12500,
  parameter int  T_RC             = 8,
  parameter int  T_RRD            = 2,
  parameter int  T_RFC            = 9,
  parameter int  T_WR             = 2,
  parameter int  T_MRD            = 2,
  parameter int  REFRESH_INTERVAL = 976,
  // tAC from the edge before the one at which a beat is valid, and tOH
  // past that edge
  parameter real ACCESS_NS        = 5.4,
  parameter real HOLD_NS          = 2.5
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] a,
  inout  wire [31:0] dq
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS       = 4;
  localparam int PIPE        = 32;
  localparam int PRINT_LIMIT = 20;
  localparam int NEVER       = -1_000_000;

  // --------------------------------------------------------------------------
  // Public results
  // --------------------------------------------------------------------------
  int error_count         = 0;
  int error_counts [ERROR_KINDS];
  int init_count          = 0;
  int refresh_count       = 0;
  int activate_count      = 0;
  int precharge_count     = 0;
  int read_count          = 0;
  int write_count         = 0;
  int longest_refresh_gap = 0;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // Storage is allocated a row at a time on its first write. Icarus has no
  // associative arrays, so a row table points into one growing queue.
  localparam int ROWS    = BANKS << ROW_BITS;
  localparam int COLUMNS = 1 << COLUMN_BITS;

  int          row_slot [ROWS];
  logic [31:0] stored_word [$];
  bit          stored_flag [$];
  int          allocated_rows = 0;

  // --------------------------------------------------------------------------
  // Device state
  // --------------------------------------------------------------------------
  int cycle              = 0;
  int powered_cycles     = 0;
  bit init_precharged    = 1'b0;
  int init_refreshes     = 0;
  bit initialized        = 1'b0;

  int burst_length       = 1;
  int cas_latency        = 3;
  bit interleaved        = 1'b0;
  bit single_write       = 1'b0;

  bit bank_open     [BANKS];
  int bank_row      [BANKS];
  int activate_at   [BANKS];
  int precharge_at  [BANKS];
  int write_at      [BANKS];
  bit open_too_long [BANKS];

  int last_activate_at   = NEVER;
  int last_activate_bank = 0;
  int refresh_at         = NEVER;
  int mode_at            = NEVER;
  bit refresh_overdue    = 1'b0;

  // Read beats waiting for the edge that starts them, indexed by cycle
  // modulo PIPE. A beat starts one edge before the edge at which it is
  // valid, tAC after the first and held tOH past the second.
  bit          beat_due  [PIPE];
  int unsigned beat_key  [PIPE];
  int          beat_bank [PIPE];
  int          last_beat_at = NEVER;
  bit          driving      = 1'b0;

  // Write burst in progress
  int write_left   = 0;
  int write_bank   = 0;
  int write_row    = 0;
  int write_column = 0;
  int write_index  = 0;
  int conflict_at  = NEVER;

  // Bench controls
  int    ignored_kind   = -1;
  bit    trace_commands = 1'b0;
  string ignored_name;

  initial begin
    for (int kind = 0; kind < ERROR_KINDS; kind++)
      error_counts[kind] = 0;
    for (int row = 0; row < ROWS; row++)
      row_slot[row] = -1;
    if ($value$plusargs("sdram_model_ignore=%s", ignored_name)) begin
      for (int kind = 0; kind < ERROR_KINDS; kind++)
        if (error_name(kind) == ignored_name)
          ignored_kind = kind;
      if (ignored_kind < 0)
        $fatal(1, "sdram_model: no check is named %s", ignored_name);
      $display("sdram_model: the %s check is switched off", ignored_name);
    end
    trace_commands = $test$plusargs("sdram_model_trace");
    clear_state();
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void report(input int kind, input string what);
    if (kind == ignored_kind)
      return;
    error_count++;
    error_counts[kind]++;
    if (error_counts[kind] <= PRINT_LIMIT)
      $display("ERROR sdram_model: %s at cycle %0d (%0t): %s", error_name(kind), cycle,
               $realtime, what);
    if (error_counts[kind] == PRINT_LIMIT)
      $display("sdram_model: later %s errors are counted but not printed", error_name(kind));
  endfunction

  task automatic print_summary();
    $display("sdram_model: %0d errors, %0d inits, %0d refreshes (longest gap %0d cycles), %0d activates, %0d precharges, %0d reads, %0d writes",
             error_count, init_count, refresh_count, longest_refresh_gap, activate_count,
             precharge_count, read_count, write_count);
    for (int kind = 0; kind < ERROR_KINDS; kind++)
      if (error_counts[kind] != 0)
        $display("sdram_model:   %-15s %0d", error_name(kind), error_counts[kind]);
  endtask

  // Stops the simulation unless the errors are exactly the expected reads of
  // unwritten words.
  task automatic fatal_on_errors(input int expected_unwritten = 0);
    if (error_count != error_counts[UNWRITTEN] || error_counts[UNWRITTEN] != expected_unwritten) begin
      print_summary();
      $fatal(1, "sdram_model: %0d errors, %0d of them unwritten reads where %0d were expected",
             error_count, error_counts[UNWRITTEN], expected_unwritten);
    end
  endtask

  // --------------------------------------------------------------------------
  // Storage access for benches
  // --------------------------------------------------------------------------
  function automatic int unsigned key_of(input int bank, input int row, input int column);
    int unsigned key = bank;
    key = key << ROW_BITS | row;
    return key << COLUMN_BITS | column;
  endfunction

  function automatic int word_index(input int unsigned key);
    int row = int'(key >> COLUMN_BITS);
    int column = int'(key & (COLUMNS - 1));
    if (row_slot[row] < 0)
      return -1;
    return row_slot[row] * COLUMNS + column;
  endfunction

  function automatic bit written(input int unsigned key);
    int index = word_index(key);
    if (index < 0)
      return 1'b0;
    return stored_flag[index];
  endfunction

  function automatic logic [31:0] stored(input int unsigned key);
    int index = word_index(key);
    if (index < 0 || !stored_flag[index])
      return 'x;
    return stored_word[index];
  endfunction

  function automatic void store(input int unsigned key, input logic [31:0] value);
    int row = int'(key >> COLUMN_BITS);
    int index;
    if (row_slot[row] < 0) begin
      row_slot[row] = allocated_rows;
      allocated_rows++;
      for (int column = 0; column < COLUMNS; column++) begin
        stored_word.push_back('x);
        stored_flag.push_back(1'b0);
      end
    end
    index = word_index(key);
    stored_word[index] = value;
    stored_flag[index] = 1'b1;
  endfunction

  function automatic logic [31:0] peek(input int bank, input int row, input int column);
    return stored(key_of(bank, row, column));
  endfunction

  function automatic string where(input int bank, input int row, input int column);
    return $sformatf("bank %0d row %0d column %0d", bank, row, column);
  endfunction

  // --------------------------------------------------------------------------
  // Power-up state
  // --------------------------------------------------------------------------
  // CKE low is taken as a new power-up, because the board uses neither
  // power-down nor self refresh. The stored words are kept.
  function automatic void clear_state();
    powered_cycles  = 0;
    init_precharged = 1'b0;
    init_refreshes  = 0;
    initialized     = 1'b0;
    refresh_overdue = 1'b0;
    write_left      = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank]     = 1'b0;
      bank_row[bank]      = 0;
      activate_at[bank]   = NEVER;
      precharge_at[bank]  = NEVER;
      write_at[bank]      = NEVER;
      open_too_long[bank] = 1'b0;
    end
    for (int slot = 0; slot < PIPE; slot++)
      beat_due[slot] = 1'b0;
    last_activate_at = NEVER;
    refresh_at       = NEVER;
    mode_at          = NEVER;
  endfunction

  always @(negedge cke)
    clear_state();

  // --------------------------------------------------------------------------
  // DQ output timing
  // --------------------------------------------------------------------------
  // Output changes are queued with their time and applied by one process.
  // Intra-assignment delays are avoided because the two simulators disagree
  // on when their right-hand side is taken.
  logic        dq_enable = 1'b0;
  logic [31:0] dq_value = '0;
  real         drive_time [$];
  logic        drive_enable [$];
  logic [31:0] drive_value [$];
  int          drive_pending = 0;
  real         last_drive_time = 0.0;

  assign dq = dq_enable ? dq_value : 'z;

  function automatic void schedule_drive(input real delay, input logic enable,
                                         input logic [31:0] value);
    real at = $realtime + delay;
    if (at < last_drive_time)
      at = last_drive_time;
    last_drive_time = at;
    drive_time.push_back(at);
    drive_enable.push_back(enable);
    drive_value.push_back(value);
    drive_pending++;
  endfunction

  initial begin
    forever begin
      wait (drive_pending != 0);
      if (drive_time[0] > $realtime)
        #(drive_time[0] - $realtime);
      dq_enable = drive_enable.pop_front();
      dq_value  = drive_value.pop_front();
      void'(drive_time.pop_front());
      drive_pending--;
    end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic int burst_column(input int start, input int index, input int length);
    int base = start & ~(length - 1);
    if (interleaved)
      return base | ((start ^ index) & (length - 1));
    return base | ((start + index) & (length - 1));
  endfunction

  function automatic void cancel_beats(input int from, input int bank, input bit any_bank);
    for (int at = from; at < cycle + PIPE; at++)
      if (beat_due[at % PIPE] && (any_bank || beat_bank[at % PIPE] == bank))
        beat_due[at % PIPE] = 1'b0;
  endfunction

  function automatic bit beats_pending();
    for (int slot = 0; slot < PIPE; slot++)
      if (beat_due[slot])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit any_open();
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_open[bank])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_precharged(input string command);
    for (int bank = 0; bank < BANKS; bank++)
      if (cycle < precharge_at[bank] + T_RP)
        report(TRP, $sformatf("%s %0d cycles after PRECHARGE of bank %0d, tRP is %0d",
                              command, cycle - precharge_at[bank], bank, T_RP));
  endfunction

  function automatic void store_write_beat();
    int column = burst_column(write_column, write_index, single_write ? 1 : burst_length);
    if ($isunknown(dq) && conflict_at != cycle)
      report(UNKNOWN_DATA, $sformatf("DQ is %h at the write of %s", dq,
                                     where(write_bank, write_row, column)));
    store(key_of(write_bank, write_row, column), dq);
    write_at[write_bank] = cycle;
    write_index++;
    write_left--;
  endfunction

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  function automatic void do_active(input int bank, input int row);
    if (bank_open[bank]) begin
      report(ACTIVE_OPEN, $sformatf("ACTIVE row %0d to bank %0d with row %0d open", row, bank,
                                    bank_row[bank]));
      return;
    end
    if (cycle < precharge_at[bank] + T_RP)
      report(TRP, $sformatf("ACTIVE bank %0d %0d cycles after its PRECHARGE, tRP is %0d", bank,
                            cycle - precharge_at[bank], T_RP));
    if (cycle < activate_at[bank] + T_RC)
      report(TRC, $sformatf("ACTIVE bank %0d %0d cycles after its last ACTIVE, tRC is %0d", bank,
                            cycle - activate_at[bank], T_RC));
    if (last_activate_bank != bank && cycle < last_activate_at + T_RRD)
      report(TRRD, $sformatf("ACTIVE bank %0d %0d cycles after ACTIVE of bank %0d, tRRD is %0d",
                             bank, cycle - last_activate_at, last_activate_bank, T_RRD));
    bank_open[bank]     = 1'b1;
    bank_row[bank]      = row;
    activate_at[bank]   = cycle;
    open_too_long[bank] = 1'b0;
    last_activate_at    = cycle;
    last_activate_bank  = bank;
    activate_count++;
  endfunction

  function automatic void do_access(input bit write, input int bank, input int column,
                                    input bit auto_precharge);
    string name = write ? "WRITE" : "READ";
    if (auto_precharge)
      report(UNSUPPORTED, $sformatf("%s with auto precharge, done without it", name));
    if (!bank_open[bank]) begin
      report(NO_ROW, $sformatf("%s to bank %0d with no open row", name, bank));
      return;
    end
    if (cycle < activate_at[bank] + T_RCD)
      report(TRCD, $sformatf("%s bank %0d %0d cycles after ACTIVE, tRCD is %0d", name, bank,
                             cycle - activate_at[bank], T_RCD));
    write_left = 0;

    if (write) begin
      // A WRITE edge must be at least two edges after the edge at which the
      // last read beat is valid. The part alone would take one, but a
      // controller whose clock pin lags its outputs by half a cycle drives
      // the write data while that beat is still inside tHZ.
      if (last_beat_at >= cycle - 2 || beats_pending()) begin
        report(BUS_CONFLICT, $sformatf("WRITE to bank %0d while read data is due on DQ", bank));
        conflict_at = cycle;
      end
      cancel_beats(cycle, 0, 1'b1);
      write_bank   = bank;
      write_row    = bank_row[bank];
      write_column = column;
      write_index  = 0;
      write_left   = single_write ? 1 : burst_length;
      write_count++;
      store_write_beat();
    end else begin
      cancel_beats(cycle + cas_latency - 1, 0, 1'b1);
      for (int index = 0; index < burst_length; index++) begin
        int slot = (cycle + cas_latency - 1 + index) % PIPE;
        beat_due[slot]  = 1'b1;
        beat_bank[slot] = bank;
        beat_key[slot]  = key_of(bank, bank_row[bank], burst_column(column, index, burst_length));
      end
      read_count++;
    end
  endfunction

  function automatic void do_precharge(input bit all, input int bank);
    if (all && !init_precharged)
      init_precharged = 1'b1;
    for (int target = 0; target < BANKS; target++) begin
      if (!(all || target == bank) || !bank_open[target])
        continue;
      if (cycle < activate_at[target] + T_RAS)
        report(TRAS, $sformatf("PRECHARGE bank %0d %0d cycles after ACTIVE, tRAS is %0d", target,
                               cycle - activate_at[target], T_RAS));
      if (cycle < write_at[target] + T_WR)
        report(TWR, $sformatf("PRECHARGE bank %0d %0d cycles after its last write, tWR is %0d",
                              target, cycle - write_at[target], T_WR));
      bank_open[target]    = 1'b0;
      precharge_at[target] = cycle;
      cancel_beats(cycle + cas_latency - 1, target, 1'b0);
      if (write_left != 0 && write_bank == target)
        write_left = 0;
      precharge_count++;
    end
  endfunction

  function automatic void do_refresh();
    if (any_open())
      report(REFRESH_OPEN, "AUTO REFRESH with a bank open");
    check_precharged("AUTO REFRESH");
    if (initialized && refresh_at != NEVER && cycle - refresh_at > longest_refresh_gap)
      longest_refresh_gap = cycle - refresh_at;
    refresh_at      = cycle;
    refresh_overdue = 1'b0;
    refresh_count++;
    if (!initialized)
      init_refreshes++;
  endfunction

  function automatic void do_mode(input logic [12:0] mode);
    if (any_open())
      report(MODE_OPEN, "LOAD MODE REGISTER with a bank open");
    check_precharged("LOAD MODE REGISTER");
    mode_at = cycle;

    case (mode[2:0])
      3'd0:    burst_length = 1;
      3'd1:    burst_length = 2;
      3'd2:    burst_length = 4;
      3'd3:    burst_length = 8;
      default: report(UNSUPPORTED, $sformatf("burst length code %0d", mode[2:0]));
    endcase
    interleaved = mode[3];
    case (mode[6:4])
      3'd2:    cas_latency = 2;
      3'd3:    cas_latency = 3;
      default: report(UNSUPPORTED, $sformatf("CAS latency code %0d", mode[6:4]));
    endcase
    if (mode[8:7] != 2'b00)
      report(UNSUPPORTED, $sformatf("operating mode %0d", mode[8:7]));
    single_write = mode[9];

    if (!initialized) begin
      initialized = 1'b1;
      init_count++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clock edge
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    logic [2:0] code;
    int         slot;
    bit         command;
    string      name;

    cycle++;
    slot = cycle % PIPE;

    if (cke !== 1'b1) begin
      if (cke !== 1'b0)
        report(UNKNOWN_PIN, "CKE is X or Z");
      clear_state();
    end else begin
      // Read beat started by this edge
      if (beat_due[slot]) begin
        beat_due[slot] = 1'b0;
        last_beat_at = cycle;
        driving = 1'b1;
        schedule_drive(HOLD_NS, 1'b1, 'x);
        if (written(beat_key[slot])) begin
          schedule_drive(ACCESS_NS, 1'b1, stored(beat_key[slot]));
        end else begin
          report(UNWRITTEN, $sformatf("READ of %s, which was never written",
                 where(beat_key[slot] >> (ROW_BITS + COLUMN_BITS),
                       (beat_key[slot] >> COLUMN_BITS) & ((1 << ROW_BITS) - 1),
                       beat_key[slot] & ((1 << COLUMN_BITS) - 1))));
          schedule_drive(ACCESS_NS, 1'b1, 'x);
        end
      end else if (driving) begin
        driving = 1'b0;
        schedule_drive(HOLD_NS, 1'b0, 'x);
      end

      // Decode
      command = 1'b0;
      code    = {ras_n, cas_n, we_n};
      if ($isunknown(cs_n)) begin
        report(UNKNOWN_PIN, "CS_N is X or Z");
      end else if (cs_n == 1'b0) begin
        if ($isunknown(code))
          report(UNKNOWN_PIN, $sformatf("RAS_N CAS_N WE_N are %b with CS_N low", code));
        else if (code != 3'b111)
          command = 1'b1;
      end

      // Address pins that the command uses
      if (command) begin
        case (code)
          3'b011:  if ($isunknown({ba, a[ROW_BITS-1:0]})) command = 1'b0;
          3'b101,
          3'b100:  if ($isunknown({ba, a[10], a[COLUMN_BITS-1:0]})) command = 1'b0;
          3'b010:  if ($isunknown(a[10]) || (a[10] == 1'b0 && $isunknown(ba))) command = 1'b0;
          3'b000:  if ($isunknown({ba, a})) command = 1'b0;
          default: ;
        endcase
        if (!command)
          report(UNKNOWN_PIN, $sformatf("address pins BA %b A %b with command %b", ba, a, code));
      end

      // A burst in progress takes this edge's data unless the command ends it
      if (write_left != 0) begin
        if (command && (code == 3'b101 || code == 3'b100 || code == 3'b110
                        || (code == 3'b010 && (a[10] || int'(ba) == write_bank))))
          write_left = 0;
        else
          store_write_beat();
      end

      if (command) begin
        case (code)
          3'b011:  name = "ACTIVE";
          3'b101:  name = "READ";
          3'b100:  name = "WRITE";
          3'b010:  name = "PRECHARGE";
          3'b001:  name = "AUTO REFRESH";
          3'b000:  name = "LOAD MODE REGISTER";
          default: name = "BURST TERMINATE";
        endcase
        if (trace_commands)
          $display("sdram_model: cycle %0d %s ba %0d a %h", cycle, name, ba, a);

        // Power-up and init order. The command is still carried out, so
        // that one early command does not turn every later one into an error.
        if (powered_cycles < POWER_UP_CYCLES)
          report(POWER_UP, $sformatf("%s after %0d of the %0d power-up cycles", name,
                                     powered_cycles, POWER_UP_CYCLES));
        else if (!init_precharged && !(code == 3'b010 && a[10]))
          report(INIT_PRECHARGE, $sformatf("%s before the PRECHARGE ALL of the init", name));
        else if (!initialized && init_refreshes < INIT_REFRESHES
                 && code != 3'b010 && code != 3'b001)
          report(INIT_REFRESH, $sformatf("%s after %0d of the %0d refreshes of the init", name,
                                         init_refreshes, INIT_REFRESHES));
        else if (!initialized && code != 3'b010 && code != 3'b001 && code != 3'b000)
          report(INIT_MODE, $sformatf("%s before the LOAD MODE REGISTER of the init", name));
      end

      if (command) begin
        if (cycle < refresh_at + T_RFC)
          report(TRFC, $sformatf("%s %0d cycles after AUTO REFRESH, tRFC is %0d", name,
                                 cycle - refresh_at, T_RFC));
        if (cycle < mode_at + T_MRD)
          report(TMRD, $sformatf("%s %0d cycles after LOAD MODE REGISTER, tMRD is %0d", name,
                                 cycle - mode_at, T_MRD));
        case (code)
          3'b011: do_active(int'(ba), int'(a[ROW_BITS-1:0]));
          3'b101: do_access(1'b0, int'(ba), int'(a[COLUMN_BITS-1:0]), a[10]);
          3'b100: do_access(1'b1, int'(ba), int'(a[COLUMN_BITS-1:0]), a[10]);
          3'b010: do_precharge(a[10], int'(ba));
          3'b001: do_refresh();
          3'b000: do_mode(a);
          default: begin
            report(UNSUPPORTED, "BURST TERMINATE");
            cancel_beats(cycle + cas_latency - 1, 0, 1'b1);
            write_left = 0;
          end
        endcase
      end

      // Limits that run out without a command
      for (int bank = 0; bank < BANKS; bank++)
        if (bank_open[bank] && !open_too_long[bank] && cycle - activate_at[bank] > T_RAS_MAX) begin
          open_too_long[bank] = 1'b1;
          report(TRAS_MAX, $sformatf("bank %0d open for more than %0d cycles", bank, T_RAS_MAX));
        end
      if (initialized && !refresh_overdue && cycle - refresh_at > REFRESH_INTERVAL) begin
        refresh_overdue = 1'b1;
        report(REFRESH_LATE, $sformatf("no AUTO REFRESH for more than %0d cycles",
                                       REFRESH_INTERVAL));
      end

      powered_cycles++;
    end
  end

endmodule
