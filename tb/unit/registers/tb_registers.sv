// ============================================================================
// tb_registers.sv : register block unit testbench
// ============================================================================

// ----------------------------------------------------------------------------
// APB pins and master
// ----------------------------------------------------------------------------
interface tb_registers_apb (input logic clk);
  logic        div_phase;
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [15:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
endinterface

// Every wait of the bench lives in this class, so that it is compiled once
// rather than at each call site.
class apb_master;
  virtual tb_registers_apb bus;
  bit          busy;
  logic        sampled_pready;
  logic        sampled_pslverr;
  logic [31:0] sampled_prdata;

  function new(virtual tb_registers_apb bus);
    this.bus = bus;
  endfunction

  // Inputs change 1 ns after a core edge
  task cycles(input int count);
    repeat (count) begin
      @(posedge bus.clk);
      #1;
    end
  endtask

  // Returns just after the next divided edge, with the APB outputs as that
  // edge saw them
  task divided_edge();
    do @(negedge bus.clk); while (bus.div_phase !== 1'b1);
    sampled_pready  = bus.pready;
    sampled_pslverr = bus.pslverr;
    sampled_prdata  = bus.prdata;
    @(posedge bus.clk);
    #1;
  endtask

  function void idle();
    bus.psel    = 1'b0;
    bus.penable = 1'b0;
    bus.pwrite  = 1'b0;
  endfunction

  task access(input logic write, input logic [15:0] address, input logic [31:0] data,
              input int timeout, output logic [31:0] read_data, output logic error,
              output logic completed);
    int waits = 0;
    busy        = 1'b1;
    bus.psel    = 1'b1;
    bus.penable = 1'b0;
    bus.pwrite  = write;
    bus.paddr   = address;
    bus.pwdata  = data;
    divided_edge();
    bus.penable = 1'b1;
    do begin
      divided_edge();
      waits++;
    end while (sampled_pready !== 1'b1 && waits < timeout);
    completed = (sampled_pready === 1'b1);
    read_data = sampled_prdata;
    error     = sampled_pslverr;
    idle();
    busy      = 1'b0;
  endtask
endclass

module tb_registers;

  import uci_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CTRL          = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_ERR           = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h0010;
  localparam logic [15:0] REG_DOORBELL      = 16'h0014;
  localparam logic [15:0] REG_DESC_VALID    = 16'h0018;
  localparam logic [15:0] REG_SLOTS_DONE    = 16'h0020;
  localparam logic [15:0] REG_SLOTS_ABORTED = 16'h0024;
  localparam logic [15:0] REG_ABORT_IDLE    = 16'h0028;
  localparam logic [15:0] REG_DROP_WORDS    = 16'h002C;
  localparam logic [15:0] REG_ECC_CORRECTED = 16'h0030;
  localparam logic [15:0] REG_ECC_FAILED    = 16'h0034;
  localparam logic [15:0] REG_LAST_ABORT    = 16'h0038;

  localparam logic [15:0] TABLE_SUBBLOCK    = 16'h0100;
  localparam logic [15:0] TABLE_SCRAMBLING  = 16'h0200;
  localparam logic [15:0] TABLE_DESCRIPTOR  = 16'h1000;

  localparam logic [31:0] ID_VALUE          = 32'h5543_0100;

  localparam int CTRL_ENABLE        = 0;
  localparam int CTRL_TABLES_VALID  = 1;
  localparam int CTRL_FLUSH         = 2;

  localparam int ERR_DESC_BUSY      = 0;
  localparam int ERR_TABLE_LOCKED   = 1;
  localparam int ERR_DOORBELL_BUSY  = 2;
  localparam int ERR_ECC_FAILED     = 3;
  localparam int ERR_SLOT_ABORTED   = 4;
  localparam int ERR_DONE           = 31;

  localparam logic [31:0] IRQ_ENABLE_BITS = 32'h8000_001F;

  localparam int APB_TIMEOUT = 32;

  // Core events and the engine's releases reach the divided side through a
  // core register and a two-flop synchronizer. A bit set over the bus shows
  // at the core outputs four core cycles after the access edge.
  localparam int EVENT_CYCLES   = 3;
  localparam int VIEW_CYCLES    = 4;

  // A release at the port meets a DOORBELL of the same entry when it comes
  // this many cycles before the access edge, because the release passes the
  // synchronizer while the DOORBELL is applied in the cycle after the edge.
  localparam int RELEASE_LEAD   = 2;

  // ==========================================================================
  // Clocks, resets and device under test
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_div_n  = 1'b0;
  logic clk_div;
  logic div_phase;

  always #10 clk = !clk;

  uci_clock_divider divider (
    .clk_in  (clk),
    .rst_n   (rst_core_n),
    .clk_out (clk_div),
    .phase   (div_phase)
  );

  logic                    apb_psel;
  logic                    apb_penable;
  logic                    apb_pwrite;
  logic [15:0]             apb_paddr;
  logic [31:0]             apb_pwdata;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;

  logic                    tbl_rd_en = 1'b0;
  logic [11:0]             tbl_rd_addr = '0;
  logic [31:0]             tbl_rd_data;

  logic [DESC_ENTRIES-1:0] desc_valid;
  logic                    desc_release = 1'b0;
  logic [3:0]              desc_release_entry = '0;
  logic [DESC_ENTRIES-1:0] desc_held = '0;
  logic                    tables_valid;
  logic                    core_enable;
  logic [32*5-1:0]         subblock_pattern;
  logic                    ctrl_flush;

  logic                    status_busy = 1'b0;
  logic                    status_input_open = 1'b0;
  logic                    slot_done = 1'b0;
  logic                    slot_aborted = 1'b0;
  logic                    abort_idle = 1'b0;
  logic                    drop_word = 1'b0;
  logic [3:0]              ecc_corrected = '0;
  logic [3:0]              ecc_failed = '0;
  logic                    abort_valid = 1'b0;
  logic [SLOT_BITS-1:0]    abort_slot = '0;
  logic [7:0]              abort_cause = '0;
  logic                    irq;

  uci_registers dut (
    .clk                (clk),
    .rst_core_n         (rst_core_n),
    .clk_div            (clk_div),
    .div_phase          (div_phase),
    .rst_div_n          (rst_div_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .tbl_rd_en          (tbl_rd_en),
    .tbl_rd_addr        (tbl_rd_addr),
    .tbl_rd_data        (tbl_rd_data),
    .desc_valid         (desc_valid),
    .desc_release       (desc_release),
    .desc_release_entry (desc_release_entry),
    .desc_held          (desc_held),
    .tables_valid       (tables_valid),
    .core_enable        (core_enable),
    .subblock_pattern   (subblock_pattern),
    .ctrl_flush         (ctrl_flush),
    .status_busy        (status_busy),
    .status_input_open  (status_input_open),
    .slot_done          (slot_done),
    .slot_aborted       (slot_aborted),
    .abort_idle         (abort_idle),
    .drop_word          (drop_word),
    .ecc_corrected      (ecc_corrected),
    .ecc_failed         (ecc_failed),
    .abort_valid        (abort_valid),
    .abort_slot         (abort_slot),
    .abort_cause        (abort_cause),
    .irq                (irq)
  );

  // ==========================================================================
  // Result bookkeeping
  // ==========================================================================
  string current_test = "";
  string corrupt_test = "";
  int    test_errors  = 0;
  int    compares     = 0;
  int    tests_passed = 0;
  int    tests_failed = 0;
  string failed_names [$];

  // With +corrupt=NAME the first compare of test NAME expects a wrong value,
  // so the run shows that the test can fail.
  function automatic logic [31:0] expected_value(input logic [31:0] want);
    compares++;
    if (current_test == corrupt_test && compares == 1) return want ^ 32'h1;
    return want;
  endfunction

  function automatic void fail(input string message);
    test_errors++;
    if (test_errors <= 12) $display("  FAIL %s: %s at %0t", current_test, message, $time);
  endfunction

  function automatic void check(input string what, input logic [31:0] got,
                                input logic [31:0] want);
    logic [31:0] target = expected_value(want);
    if (got !== target) fail($sformatf("%s: got %08h, want %08h", what, got, target));
  endfunction

  function automatic void check_masked(input string what, input logic [31:0] got,
                                       input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] target = expected_value(want);
    if ((got & mask) !== (target & mask))
      fail($sformatf("%s: got %08h, want %08h under mask %08h", what, got, target, mask));
  endfunction

  // ==========================================================================
  // Bus master
  // ==========================================================================
  tb_registers_apb bus (.clk(clk));

  assign bus.div_phase   = div_phase;
  assign bus.prdata      = apb_prdata;
  assign bus.pready      = apb_pready;
  assign bus.pslverr     = apb_pslverr;
  assign apb_psel        = bus.psel;
  assign apb_penable     = bus.penable;
  assign apb_pwrite      = bus.pwrite;
  assign apb_paddr       = bus.paddr;
  assign apb_pwdata      = bus.pwdata;

  apb_master master = new(bus);

  task automatic core_cycles(input int count);
    master.cycles(count);
  endtask

  task automatic divided_edges(input int count);
    repeat (count) master.divided_edge();
  endtask

  task automatic apb_access(input logic write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output logic error);
    logic completed;
    master.access(write, address, data, APB_TIMEOUT, read_data, error, completed);
    if (!completed)
      fail($sformatf("APB %s %04h: no pready in %0d divided cycles", write ? "write" : "read",
                     address, APB_TIMEOUT));
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data,
                           input logic want_error = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== want_error)
      fail($sformatf("write %04h: pslverr %b, want %b", address, error, want_error));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data,
                          input logic want_error = 1'b0);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== want_error)
      fail($sformatf("read %04h: pslverr %b, want %b", address, error, want_error));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want,
                             input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(address, data);
    check_masked($sformatf("read %04h", address), data, want, mask);
  endtask

  // ==========================================================================
  // Table shadow and read port checker
  // ==========================================================================
  // A shadow word is X where the content is not defined (descriptor words
  // after a divided reset).
  logic [31:0] shadow [4096];

  function automatic logic [11:0] word_address(input logic [15:0] byte_address);
    return byte_address[13:2];
  endfunction

  task automatic clear_shadow(input logic descriptors_too);
    for (int i = 0; i < 4096; i++)
      if (i >= 'h400) shadow[i] = descriptors_too ? 32'hx : shadow[i];
      else            shadow[i] = '0;
  endtask

  // Expected data is taken when the read is issued, so a later write to the
  // same word cannot hide a wrong latency. A read that meets a core reset on
  // its way is not compared.
  logic        read_pipe_valid [3];
  logic [31:0] read_pipe_data  [3];
  logic [11:0] read_pipe_addr  [3];
  int          port_reads = 0;

  always @(negedge clk) begin
    read_pipe_valid[2] = read_pipe_valid[1] && rst_core_n;
    read_pipe_data[2]  = read_pipe_data[1];
    read_pipe_addr[2]  = read_pipe_addr[1];
    read_pipe_valid[1] = read_pipe_valid[0] && rst_core_n;
    read_pipe_data[1]  = read_pipe_data[0];
    read_pipe_addr[1]  = read_pipe_addr[0];
    read_pipe_valid[0] = tbl_rd_en && rst_core_n;
    read_pipe_data[0]  = shadow[tbl_rd_addr];
    read_pipe_addr[0]  = tbl_rd_addr;
    if (read_pipe_valid[2] && !$isunknown(read_pipe_data[2])) begin
      port_reads++;
      check($sformatf("table read %03h", read_pipe_addr[2]), tbl_rd_data, read_pipe_data[2]);
    end
  end

  task automatic port_read_burst(input logic [11:0] addresses [$]);
    foreach (addresses[i]) begin
      tbl_rd_en   = 1'b1;
      tbl_rd_addr = addresses[i];
      core_cycles(1);
    end
    tbl_rd_en = 1'b0;
    core_cycles(3);
  endtask

  task automatic table_write(input logic [15:0] address, input logic [31:0] data,
                             input logic accepted);
    apb_write(address, data);
    if (accepted) shadow[word_address(address)] = data;
  endtask

  function automatic logic [32*5-1:0] shadow_pattern();
    logic [32*5-1:0] value;
    for (int i = 0; i < 32; i++) value[5*i +: 5] = shadow['h40 + i][4:0];
    return value;
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================
  // No transfer completes while the divided domain is in reset.
  always @(negedge clk)
    if (rst_core_n && !rst_div_n && apb_pready !== 1'b0)
      fail("apb_pready high during divided reset");

  int flush_pulses = 0;
  int flush_cycles = 0;
  logic flush_last = 1'b0;

  always @(negedge clk) begin
    if (ctrl_flush === 1'b1) flush_cycles++;
    if (ctrl_flush === 1'b1 && !flush_last) flush_pulses++;
    flush_last = (ctrl_flush === 1'b1);
  end

  // ==========================================================================
  // Core-side stimulus
  // ==========================================================================
  task automatic release_entry(input int entry);
    desc_release       = 1'b1;
    desc_release_entry = 4'(entry);
    desc_held[entry]   = 1'b1;
    core_cycles(1);
    desc_release       = 1'b0;
    desc_held[entry]   = 1'b0;
  endtask

  task automatic pulse(ref logic event_signal, input int count);
    repeat (count) begin
      event_signal = 1'b1;
      core_cycles(1);
      event_signal = 1'b0;
      core_cycles(1);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic reset_all();
    master.idle();
    tbl_rd_en = 1'b0; desc_release = 1'b0; desc_held = '0;
    status_busy = 1'b0; status_input_open = 1'b0;
    slot_done = 1'b0; slot_aborted = 1'b0; abort_idle = 1'b0; drop_word = 1'b0;
    ecc_corrected = '0; ecc_failed = '0; abort_valid = 1'b0;
    #3;
    rst_core_n = 1'b0;
    rst_div_n  = 1'b0;
    core_cycles(4);
    rst_core_n = 1'b1;
    divided_edges(2);
    rst_div_n = 1'b1;
    divided_edges(1);
    clear_shadow(1'b1);
  endtask

  task automatic load_tables(input int seed);
    for (int i = 0; i < 32; i++)
      table_write(TABLE_SUBBLOCK + 16'(4 * i), 32'((i * 7 + seed) % 32), 1'b1);
    for (int i = 0; i < 16; i++)
      table_write(TABLE_SCRAMBLING + 16'(4 * i), {1'b0, 31'($urandom)}, 1'b1);
  endtask

  task automatic write_descriptor(input int entry, input int words, input logic accepted);
    for (int i = 0; i < words; i++)
      table_write(TABLE_DESCRIPTOR + 16'(256 * entry + 4 * i), $urandom, accepted);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_reset_values();
    expect_read(REG_ID,            ID_VALUE);
    expect_read(REG_CTRL,          32'h0);
    expect_read(REG_STATUS,        32'h0);
    expect_read(REG_ERR,           32'h0);
    expect_read(REG_IRQ_ENABLE,    32'h0);
    expect_read(REG_DOORBELL,      32'h0);
    expect_read(REG_DESC_VALID,    32'h0);
    expect_read(REG_SLOTS_DONE,    32'h0);
    expect_read(REG_SLOTS_ABORTED, 32'h0);
    expect_read(REG_ABORT_IDLE,    32'h0);
    expect_read(REG_DROP_WORDS,    32'h0);
    expect_read(REG_ECC_CORRECTED, 32'h0);
    expect_read(REG_ECC_FAILED,    32'h0);
    expect_read(REG_LAST_ABORT,    32'h0);
    check("desc_valid", 32'(desc_valid), 32'h0);
    check("tables_valid", 32'(tables_valid), 32'h0);
    check("core_enable", 32'(core_enable), 32'h0);
    check("irq", 32'(irq), 32'h0);
    check("ctrl_flush", 32'(ctrl_flush), 32'h0);
    for (int i = 0; i < 5; i++) check($sformatf("subblock_pattern[%0d]", i),
                                      subblock_pattern[32*i +: 32], 32'h0);
  endtask

  task automatic test_access_types();
    // ID and the other read-only registers ignore writes
    apb_write(REG_ID, 32'hFFFF_FFFF);
    expect_read(REG_ID, ID_VALUE);

    // CTRL read-write and its outputs
    apb_write(REG_CTRL, 32'h3);
    expect_read(REG_CTRL, 32'h3, 32'h7);
    check("core_enable", 32'(core_enable), 32'h1);
    check("tables_valid", 32'(tables_valid), 32'h1);
    expect_read(REG_STATUS, 32'h2, 32'h7);
    apb_write(REG_CTRL, 32'h1);
    expect_read(REG_CTRL, 32'h1, 32'h7);
    check("tables_valid", 32'(tables_valid), 32'h0);
    apb_write(REG_CTRL, 32'h0);
    check("core_enable", 32'(core_enable), 32'h0);

    // FLUSH is self-clearing and pulses ctrl_flush
    flush_pulses = 0;
    flush_cycles = 0;
    apb_write(REG_CTRL, 32'h1 << CTRL_FLUSH);
    core_cycles(8);
    check("ctrl_flush pulses", 32'(flush_pulses), 32'd1);
    if (flush_cycles > 2) fail($sformatf("ctrl_flush high for %0d core cycles", flush_cycles));
    expect_read(REG_CTRL, 32'h0, 32'h7);

    // STATUS follows its inputs and ignores writes
    status_busy = 1'b1;
    core_cycles(4);
    expect_read(REG_STATUS, 32'h1, 32'h7);
    status_busy = 1'b0;
    status_input_open = 1'b1;
    core_cycles(4);
    expect_read(REG_STATUS, 32'h4, 32'h7);
    apb_write(REG_STATUS, 32'h0);
    expect_read(REG_STATUS, 32'h4, 32'h7);
    status_input_open = 1'b0;

    // IRQ_ENABLE read-write on its defined bits
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(REG_IRQ_ENABLE, IRQ_ENABLE_BITS, IRQ_ENABLE_BITS);
    apb_write(REG_IRQ_ENABLE, 32'h8000_0005);
    expect_read(REG_IRQ_ENABLE, 32'h8000_0005, IRQ_ENABLE_BITS);
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // DOORBELL is write-only, DESC_VALID read-only
    apb_write(REG_DOORBELL, 32'h5);
    core_cycles(VIEW_CYCLES);
    expect_read(REG_DOORBELL, 32'h0);
    expect_read(REG_DESC_VALID, 32'h0020);
    check("desc_valid", 32'(desc_valid), 32'h0020);
    apb_write(REG_DESC_VALID, 32'h0);
    expect_read(REG_DESC_VALID, 32'h0020);

    // Counters and LAST_ABORT ignore writes
    for (int i = 0; i < 7; i++) begin
      apb_write(REG_SLOTS_DONE + 16'(4 * i), 32'h1234_5678);
      expect_read(REG_SLOTS_DONE + 16'(4 * i), 32'h0);
    end
    apb_write(REG_LAST_ABORT, 32'hFFFF);
    expect_read(REG_LAST_ABORT, 32'h0);
  endtask

  task automatic test_unmapped();
    logic [15:0] holes [$] = '{16'h001C, 16'h003C, 16'h0080, 16'h00FC, 16'h0180, 16'h01FC,
                               16'h0240, 16'h0300, 16'h0FFC, 16'h2000, 16'h8000, 16'hFFFC};
    logic [31:0] data;
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_IRQ_ENABLE, 32'h3);
    foreach (holes[i]) begin
      apb_read(holes[i], data, 1'b1);
      check($sformatf("unmapped read %04h", holes[i]), data, 32'h0);
      apb_write(holes[i], 32'hFFFF_FFFF, 1'b1);
      apb_read(holes[i], data, 1'b1);
      check($sformatf("unmapped read %04h after write", holes[i]), data, 32'h0);
    end
    expect_read(REG_CTRL, 32'h1, 32'h7);
    expect_read(REG_IRQ_ENABLE, 32'h3, IRQ_ENABLE_BITS);
    expect_read(REG_ERR, 32'h0);
    expect_read(REG_DESC_VALID, 32'h0);
  endtask

  // Raises every ERR bit, then clears them one at a time
  task automatic raise_all_errors();
    apb_write(REG_DOORBELL, 32'h3);
    apb_write(TABLE_DESCRIPTOR + 16'(256 * 3), 32'h1);
    apb_write(REG_DOORBELL, 32'h3);
    apb_write(REG_CTRL, 32'h2);
    apb_write(TABLE_SUBBLOCK, 32'h1F);
    ecc_failed = 4'b0001;
    core_cycles(1);
    ecc_failed = '0;
    pulse(slot_aborted, 1);
    core_cycles(4);
  endtask

  task automatic test_err_w1c();
    logic [31:0] remaining = 32'h1F;
    raise_all_errors();
    expect_read(REG_ERR, 32'h1F, 32'h1F);
    apb_write(REG_ERR, 32'h0);
    expect_read(REG_ERR, 32'h1F, 32'h1F);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      apb_write(REG_ERR, 32'h1 << bit_index);
      remaining[bit_index] = 1'b0;
      expect_read(REG_ERR, remaining, 32'h1F);
    end
  endtask

  task automatic test_irq();
    raise_all_errors();
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      apb_write(REG_IRQ_ENABLE, 32'h1 << bit_index);
      core_cycles(2);
      check($sformatf("irq with ERR bit %0d enabled", bit_index), 32'(irq), 32'h1);
      apb_write(REG_ERR, 32'h1 << bit_index);
      core_cycles(2);
      check($sformatf("irq after clearing ERR bit %0d", bit_index), 32'(irq), 32'h0);
    end

    // Pending but masked errors never raise irq
    raise_all_errors();
    apb_write(REG_IRQ_ENABLE, 32'h0);
    core_cycles(2);
    check("irq with every bit masked", 32'(irq), 32'h0);
    apb_write(REG_ERR, 32'h1F);

    // DONE is read here as ERR bit 31, set by slot_done and cleared by W1C
    apb_write(REG_IRQ_ENABLE, 32'h1 << ERR_DONE);
    core_cycles(2);
    check("irq before DONE", 32'(irq), 32'h0);
    pulse(slot_done, 1);
    core_cycles(2 + EVENT_CYCLES);
    check("irq on DONE", 32'(irq), 32'h1);
    expect_read(REG_ERR, 32'h1 << ERR_DONE, 32'h1 << ERR_DONE);
    apb_write(REG_ERR, 32'h1 << ERR_DONE);
    core_cycles(2);
    check("irq after clearing DONE", 32'(irq), 32'h0);
  endtask

  task automatic test_table_lock();
    logic [11:0] addresses [$];
    load_tables(3);
    for (int i = 0; i < 48; i++) addresses.push_back(12'('h40 + (i < 32 ? i : 'h40 + i - 32)));
    port_read_burst(addresses);
    check("subblock_pattern", subblock_pattern[31:0], shadow_pattern()[31:0]);
    for (int i = 1; i < 5; i++)
      check($sformatf("subblock_pattern[%0d]", i), subblock_pattern[32*i +: 32],
            shadow_pattern()[32*i +: 32]);

    // Locked by TABLES_VALID
    apb_write(REG_CTRL, 32'h2);
    table_write(TABLE_SUBBLOCK + 16'h8, 32'h1E, 1'b0);
    table_write(TABLE_SCRAMBLING + 16'h3C, 32'h0ABC_DEF0, 1'b0);
    expect_read(REG_ERR, 32'h1 << ERR_TABLE_LOCKED, 32'h1F);
    apb_write(REG_ERR, 32'h1F);
    port_read_burst(addresses);
    check("subblock_pattern while locked", subblock_pattern[31:0], shadow_pattern()[31:0]);

    // Locked by BUSY, and TABLES_VALID stays writable meanwhile
    status_busy = 1'b1;
    core_cycles(4);
    apb_write(REG_CTRL, 32'h0);
    expect_read(REG_CTRL, 32'h0, 32'h7);
    table_write(TABLE_SUBBLOCK + 16'h10, 32'h1D, 1'b0);
    table_write(TABLE_SCRAMBLING, 32'h1111_1111, 1'b0);
    expect_read(REG_ERR, 32'h1 << ERR_TABLE_LOCKED, 32'h1F);
    apb_write(REG_ERR, 32'h1F);
    apb_write(REG_CTRL, 32'h2);
    expect_read(REG_CTRL, 32'h2, 32'h7);
    apb_write(REG_CTRL, 32'h0);
    status_busy = 1'b0;
    core_cycles(4);

    // Free again
    table_write(TABLE_SUBBLOCK + 16'h10, 32'h1D, 1'b1);
    table_write(TABLE_SCRAMBLING, 32'h1111_1111, 1'b1);
    expect_read(REG_ERR, 32'h0, 32'h1F);
    port_read_burst(addresses);
    check("subblock_pattern after unlock", subblock_pattern[63:32], shadow_pattern()[63:32]);
  endtask

  task automatic test_descriptor_lock();
    logic [11:0] addresses [$];
    write_descriptor(6, 64, 1'b1);
    write_descriptor(7, 8, 1'b1);
    apb_write(REG_DOORBELL, 32'h6);
    expect_read(REG_DESC_VALID, 32'h0040);

    // Valid entry refuses writes, its neighbour does not
    table_write(TABLE_DESCRIPTOR + 16'(256 * 6 + 4 * 5), 32'hDEAD_BEEF, 1'b0);
    expect_read(REG_ERR, 32'h1 << ERR_DESC_BUSY, 32'h1F);
    table_write(TABLE_DESCRIPTOR + 16'(256 * 7 + 4 * 5), 32'hCAFE_F00D, 1'b1);
    expect_read(REG_ERR, 32'h1 << ERR_DESC_BUSY, 32'h1F);

    // DOORBELL on a valid entry
    apb_write(REG_DOORBELL, 32'h6);
    expect_read(REG_ERR, (32'h1 << ERR_DESC_BUSY) | (32'h1 << ERR_DOORBELL_BUSY), 32'h1F);
    expect_read(REG_DESC_VALID, 32'h0040);
    apb_write(REG_ERR, 32'h1F);

    for (int i = 0; i < 64; i++) addresses.push_back(12'('h400 + 64 * 6 + i));
    for (int i = 0; i < 8; i++) addresses.push_back(12'('h400 + 64 * 7 + i));
    port_read_burst(addresses);

    // Release frees the entry for writing
    release_entry(6);
    core_cycles(2);
    check("desc_valid after release", 32'(desc_valid), 32'h0);
    expect_read(REG_DESC_VALID, 32'h0);
    table_write(TABLE_DESCRIPTOR + 16'(256 * 6 + 4 * 5), 32'h0BAD_F00D, 1'b1);
    expect_read(REG_ERR, 32'h0, 32'h1F);
    port_read_burst(addresses);
  endtask

  task automatic test_release_phases();
    for (int entry = 0; entry < 16; entry++) apb_write(REG_DOORBELL, 32'(entry));
    core_cycles(VIEW_CYCLES);
    check("desc_valid all set", 32'(desc_valid), 32'hFFFF);

    // One release in each core phase, then two in consecutive cycles
    do core_cycles(1); while (div_phase !== 1'b1);
    release_entry(1);
    release_entry(2);
    release_entry(3);
    core_cycles(2);
    check("desc_valid after three releases", 32'(desc_valid), 32'hFFF1);
    do core_cycles(1); while (div_phase !== 1'b0);
    release_entry(9);
    core_cycles(2);
    check("desc_valid after a release in the other phase", 32'(desc_valid), 32'hFDF1);
    core_cycles(EVENT_CYCLES);
    expect_read(REG_DESC_VALID, 32'hFDF1);
  endtask

  // Core cycle numbers, and the cycle whose closing edge completes the
  // last APB transfer
  int cycle_number = 0;
  int access_cycle = -1;

  always @(posedge clk) cycle_number++;

  always @(negedge clk)
    if (apb_psel && apb_penable && apb_pready === 1'b1 && div_phase === 1'b1)
      access_cycle = cycle_number;

  // DOORBELL on a valid entry, with a release of that entry placed at an
  // offset from the start of the transfer
  task automatic doorbell_with_release(input int entry, input int offset,
                                       output int release_cycle);
    master.divided_edge();
    fork
      apb_write(REG_DOORBELL, 32'(entry));
      begin
        core_cycles(offset);
        release_cycle      = cycle_number;
        desc_release       = 1'b1;
        desc_release_entry = 4'(entry);
        desc_held[entry]   = 1'b1;
        core_cycles(1);
        desc_release       = 1'b0;
        desc_held[entry]   = 1'b0;
      end
    join
  endtask

  // A release that meets the DOORBELL in the same cycle, or comes earlier,
  // is applied first and the DOORBELL then sets the entry. A later release
  // clears the entry that the DOORBELL found busy.
  task automatic test_doorbell_release();
    logic [31:0] err_value, valid_value;
    int          release_cycle;
    int          doorbell_cycle;
    string       when;

    for (int offset = 0; offset <= 8; offset++) begin
      reset_all();
      apb_write(REG_DOORBELL, 32'h4);
      doorbell_with_release(4, offset, release_cycle);
      doorbell_cycle = access_cycle;
      core_cycles(4);
      apb_read(REG_ERR, err_value);
      apb_read(REG_DESC_VALID, valid_value);
      release_cycle += RELEASE_LEAD;
      when = release_cycle < doorbell_cycle  ? "before" :
             release_cycle == doorbell_cycle ? "same" : "after";
      $display("  release meets the DOORBELL %0d cycles from its access edge (%s): DESC_VALID %0d DOORBELL_BUSY %0d",
               release_cycle - doorbell_cycle, when, valid_value[4], err_value[ERR_DOORBELL_BUSY]);
      if (release_cycle <= doorbell_cycle) begin
        check($sformatf("DESC_VALID, release %s", when), 32'(valid_value[4]), 32'h1);
        check($sformatf("DOORBELL_BUSY, release %s", when),
              32'(err_value[ERR_DOORBELL_BUSY]), 32'h0);
      end else begin
        check($sformatf("DESC_VALID, release %s", when), 32'(valid_value[4]), 32'h0);
        check($sformatf("DOORBELL_BUSY, release %s", when),
              32'(err_value[ERR_DOORBELL_BUSY]), 32'h1);
      end
    end
  endtask

  task automatic test_read_latency();
    logic [11:0] addresses [$];
    load_tables(11);
    for (int entry = 0; entry < 16; entry++) write_descriptor(entry, 64, 1'b1);

    // Back-to-back reads of distinct words catch a latency of one or three
    for (int i = 0; i < 600; i++) begin
      int pick = $urandom_range(2);
      if (pick == 0)      addresses.push_back(12'('h40 + $urandom_range(31)));
      else if (pick == 1) addresses.push_back(12'('h80 + $urandom_range(15)));
      else                addresses.push_back(12'('h400 + $urandom_range(1023)));
    end
    port_reads = 0;
    port_read_burst(addresses);

    // Sparse reads with gaps
    for (int i = 0; i < 60; i++) begin
      tbl_rd_en   = 1'b1;
      tbl_rd_addr = 12'('h400 + $urandom_range(1023));
      core_cycles(1);
      tbl_rd_en   = 1'b0;
      core_cycles($urandom_range(3));
    end
    core_cycles(3);
    check("table reads compared", 32'(port_reads), 32'd660);
  endtask

  task automatic event_burst(input int slots, input int aborts, input int idles, input int drops);
    fork
      pulse(slot_done, slots);
      pulse(slot_aborted, aborts);
      begin
        core_cycles(1);
        pulse(abort_idle, idles);
      end
      begin
        drop_word = 1'b1;
        core_cycles(drops);
        drop_word = 1'b0;
      end
    join
    core_cycles(2);
  endtask

  task automatic test_counters();
    // Events in every core phase, some on consecutive cycles. The ECC ports
    // carry a count of words per cycle, as the subsystem sums its buffers.
    event_burst(5, 3, 7, 9);
    ecc_corrected = 4'b0001; core_cycles(1);
    ecc_corrected = 4'b0100; core_cycles(1);
    ecc_corrected = 4'b1111; core_cycles(1);
    ecc_corrected = 4'b0000;
    ecc_failed    = 4'b1000; core_cycles(1);
    ecc_failed    = 4'b0110; core_cycles(1);
    ecc_failed    = 4'b0000;
    abort_valid = 1'b1; abort_slot = 8'h3C; abort_cause = 8'd4; core_cycles(1);
    abort_valid = 1'b0; core_cycles(3);
    abort_valid = 1'b1; abort_slot = 8'hA7; abort_cause = 8'd1; core_cycles(1);
    abort_valid = 1'b0; abort_slot = 8'h00; abort_cause = 8'd0; core_cycles(3);

    expect_read(REG_SLOTS_DONE,    32'd5);
    expect_read(REG_SLOTS_ABORTED, 32'd3);
    expect_read(REG_ABORT_IDLE,    32'd7);
    expect_read(REG_DROP_WORDS,    32'd9);
    expect_read(REG_ECC_CORRECTED, 32'd20);
    expect_read(REG_ECC_FAILED,    32'd14);
    expect_read(REG_LAST_ABORT,    32'h0000_01A7, 32'h0000_FFFF);

    // Core reset alone keeps the counts
    #7;
    rst_core_n = 1'b0;
    core_cycles(3);
    rst_core_n = 1'b1;
    core_cycles(1);
    expect_read(REG_SLOTS_DONE,    32'd5);
    expect_read(REG_DROP_WORDS,    32'd9);
    expect_read(REG_ECC_FAILED,    32'd14);

    // Divided reset alone clears them
    #5;
    rst_div_n = 1'b0;
    divided_edges(3);
    rst_div_n = 1'b1;
    divided_edges(1);
    expect_read(REG_SLOTS_DONE,    32'd0);
    expect_read(REG_SLOTS_ABORTED, 32'd0);
    expect_read(REG_ABORT_IDLE,    32'd0);
    expect_read(REG_DROP_WORDS,    32'd0);
    expect_read(REG_ECC_CORRECTED, 32'd0);
    expect_read(REG_ECC_FAILED,    32'd0);
    expect_read(REG_LAST_ABORT,    32'd0);
  endtask

  // ECC_CORRECTED takes 15 per cycle for 286,331,154 cycles, which is
  // 2^32 + 14. Only run with +wrap, because it takes minutes.
  task automatic test_counter_wrap();
    longint total = 64'd286_331_154;
    longint done  = 0;
    void'($value$plusargs("wrap_cycles=%d", total));
    ecc_corrected = 4'hF;
    while (done < total) begin
      core_cycles(total - done > 1_000_000 ? 1_000_000 : int'(total - done));
      done += (total - done > 1_000_000) ? 1_000_000 : total - done;
    end
    ecc_corrected = 4'h0;
    core_cycles(2);
    expect_read(REG_ECC_CORRECTED, 32'(total * 15));
  endtask

  // Keeps state that a core reset must not touch, then checks the port and
  // the bus in the first cycle after the release.
  task automatic test_core_reset();
    logic [31:0] data;
    logic [11:0] addresses [$];
    load_tables(5);
    write_descriptor(2, 64, 1'b1);
    apb_write(REG_DOORBELL, 32'h2);
    apb_write(REG_CTRL, 32'h3);
    apb_write(REG_IRQ_ENABLE, 32'h4);
    event_burst(2, 1, 1, 4);

    // Reset in mid-traffic, with table reads running
    for (int i = 0; i < 64; i++) addresses.push_back(12'('h400 + 64 * 2 + i));
    fork
      port_read_burst(addresses);
      begin
        core_cycles(20);
        #4;
        rst_core_n = 1'b0;
      end
    join
    core_cycles(5);
    read_pipe_valid[0] = 1'b0;
    read_pipe_valid[1] = 1'b0;
    read_pipe_valid[2] = 1'b0;

    // Table read in the first core cycle after the release, and an APB
    // read in the first divided cycle
    core_cycles(1);
    rst_core_n = 1'b1;
    fork
      begin
        tbl_rd_en   = 1'b1;
        tbl_rd_addr = 12'h400 + 12'(64 * 2 + 7);
        core_cycles(1);
        tbl_rd_addr = 12'h041;
        core_cycles(1);
        tbl_rd_en   = 1'b0;
        core_cycles(3);
      end
      apb_read(REG_SLOTS_DONE, data);
    join
    check("SLOTS_DONE read first after core reset", data, 32'd2);
    expect_read(REG_CTRL, 32'h3, 32'h7);
    expect_read(REG_IRQ_ENABLE, 32'h4, IRQ_ENABLE_BITS);
    expect_read(REG_DROP_WORDS, 32'd4);
    check("tables_valid after core reset", 32'(tables_valid), 32'h1);
    check("subblock_pattern after core reset", subblock_pattern[31:0], shadow_pattern()[31:0]);
    port_read_burst(addresses);
  endtask

  task automatic test_divided_reset();
    logic [31:0] data;
    logic        error;
    logic [11:0] addresses [$];
    load_tables(9);
    write_descriptor(12, 64, 1'b1);
    apb_write(REG_DOORBELL, 32'hC);
    apb_write(REG_CTRL, 32'h3);
    apb_write(REG_IRQ_ENABLE, 32'h1F);
    event_burst(3, 2, 1, 1);

    // Access phase waiting through the reset: pready stays low until the
    // release and the read then completes
    fork
      apb_access(1'b0, REG_ID, '0, data, error);
      begin
        do core_cycles(1); while (bus.penable !== 1'b1);
        #3;
        rst_div_n = 1'b0;
        divided_edges(6);
        rst_div_n = 1'b1;
      end
    join
    check("ID read across divided reset", data, ID_VALUE);
    check("pslverr of that read", 32'(error), 32'h0);

    // Everything cleared
    clear_shadow(1'b1);
    check("desc_valid after divided reset", 32'(desc_valid), 32'h0);
    check("tables_valid after divided reset", 32'(tables_valid), 32'h0);
    check("core_enable after divided reset", 32'(core_enable), 32'h0);
    check("irq after divided reset", 32'(irq), 32'h0);
    for (int i = 0; i < 5; i++)
      check($sformatf("subblock_pattern[%0d] after divided reset", i),
            subblock_pattern[32*i +: 32], 32'h0);
    for (int i = 0; i < 48; i++) addresses.push_back(12'('h40 + (i < 32 ? i : 'h40 + i - 32)));
    port_read_burst(addresses);
    expect_read(REG_CTRL,       32'h0, 32'h7);
    expect_read(REG_IRQ_ENABLE, 32'h0);
    expect_read(REG_ERR,        32'h0);
    expect_read(REG_DESC_VALID, 32'h0);
    expect_read(REG_SLOTS_DONE, 32'h0);

    // Reset with the bus idle, then a setup phase in the first divided
    // cycle after the release
    #5;
    rst_div_n = 1'b0;
    divided_edges(4);
    rst_div_n = 1'b1;
    apb_write(REG_IRQ_ENABLE, 32'h0000_0011);
    expect_read(REG_IRQ_ENABLE, 32'h0000_0011, IRQ_ENABLE_BITS);

    // The first access after release is a table write that must land
    #5;
    rst_div_n = 1'b0;
    divided_edges(4);
    rst_div_n = 1'b1;
    table_write(TABLE_SUBBLOCK + 16'h4, 32'h13, 1'b1);
    addresses = '{12'h041};
    port_read_burst(addresses);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic run(input string name);
    string only;
    if ($value$plusargs("test=%s", only) && only != name) return;
    current_test = name;
    test_errors  = 0;
    compares     = 0;
    reset_all();
    case (name)
      "reset_values":    test_reset_values();
      "access_types":    test_access_types();
      "unmapped":        test_unmapped();
      "err_w1c":         test_err_w1c();
      "irq":             test_irq();
      "table_lock":      test_table_lock();
      "descriptor_lock": test_descriptor_lock();
      "release_phases":  test_release_phases();
      "doorbell_release": test_doorbell_release();
      "read_latency":    test_read_latency();
      "counters":        test_counters();
      "counter_wrap":    test_counter_wrap();
      "core_reset":      test_core_reset();
      "divided_reset":   test_divided_reset();
      default:           fail("unknown test");
    endcase
    core_cycles(4);
    if (compares == 0) fail("no compare made");
    if (test_errors == 0) begin
      tests_passed++;
      $display("PASS %s (%0d compares)", name, compares);
    end else begin
      tests_failed++;
      failed_names.push_back(name);
      $display("FAIL %s (%0d errors in %0d compares)", name, test_errors, compares);
    end
    current_test = "";
  endtask

  // One call site of run(), because Verilator inlines every test into it
  string tests [$] = '{"reset_values", "access_types", "unmapped", "err_w1c", "irq",
                       "table_lock", "descriptor_lock", "release_phases", "doorbell_release",
                       "read_latency", "counters", "core_reset", "divided_reset"};

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%s", corrupt_test));
    void'($urandom(seed));

    if ($test$plusargs("wrap")) tests.push_back("counter_wrap");
    foreach (tests[i]) run(tests[i]);

    $display("registers: %0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  // Watchdog
  initial begin
    if ($test$plusargs("wrap")) #100s;
    else                        #200ms;
    $display("FAIL watchdog: simulation time limit reached in test '%s'", current_test);
    $display("registers: %0d passed, %0d failed", tests_passed, tests_failed + 1);
    $fatal(1, "timeout");
  end

endmodule
