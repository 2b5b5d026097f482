// ============================================================================
// tb_trigger_smoke.sv : trigger buffer windows against a reference
// ============================================================================

module tb_trigger_smoke;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD_PS = 20000;
  localparam int ENTRIES   = 1536;

  // --------------------------------------------------------------------------
  // Clock, reset and device under test
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_PS / 2) clk = ~clk;

  logic         in_valid = 1'b0;
  logic         in_ready = 1'b0;
  logic [127:0] in_llr = '0;
  logic [4:0]   in_count = '0;
  logic         in_sos = 1'b0;
  logic         in_eosym = 1'b0;
  logic [7:0]   in_slot = '0;
  logic         in_abort = 1'b0;
  logic         out_valid = 1'b0;
  logic         out_ready = 1'b0;
  logic [2:0]   out_type = '0;
  logic [7:0]   out_cause = '0;
  logic         ecc_failed = 1'b0;
  logic         ctrl_write = 1'b0;
  logic         pre_write = 1'b0;
  logic [23:0]  wdata = '0;
  logic [31:0]  trig_ctrl;
  logic [31:0]  trig_pre;
  logic [31:0]  trig_status;
  logic [31:0]  trig_window;
  logic         rd_en = 1'b0;
  logic [13:0]  rd_addr = '0;
  logic [31:0]  rd_data;

  trigger_buffer u_dut (
    .clk_core         (clk),
    .rst_core_n       (rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_llr           (in_llr),
    .in_count         (in_count),
    .in_sos           (in_sos),
    .in_eosym         (in_eosym),
    .in_slot          (in_slot),
    .in_abort         (in_abort),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_type         (out_type),
    .out_llr_byte0    (out_cause),
    .trace_ecc_failed (ecc_failed),
    .trig_ctrl_write  (ctrl_write),
    .trig_pre_write   (pre_write),
    .reg_wdata        (wdata),
    .trig_ctrl        (trig_ctrl),
    .trig_pre         (trig_pre),
    .trig_status      (trig_status),
    .trig_window      (trig_window),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data)
  );

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  // Every accepted word since ARM as the five words a reader sees
  typedef logic [4:0][31:0] entry_t;

  entry_t      captured [$];
  logic        abort_seen;
  logic [7:0]  slot_number;
  int unsigned failures = 0;
  int unsigned words_compared = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // One cycle of input, driven at the falling edge. An accepted word is
  // recorded with the abort flag of the aborts seen since the last word.
  task automatic cycle_input(input logic accept, input logic sos, input logic abort);
    entry_t word;
    in_valid = accept || $urandom_range(3) == 0;
    in_ready = accept;
    in_sos   = sos;
    in_eosym = $urandom_range(7) == 0;
    in_count = 5'($urandom_range(15) + 1);
    in_slot  = slot_number;
    in_llr   = {$urandom(), $urandom(), $urandom(), $urandom()};
    in_abort = abort;
    if (accept) begin
      word[0] = {15'd0, abort_seen, in_slot, 1'b0, in_count, in_eosym, in_sos};
      word[1] = in_llr[31:0];
      word[2] = in_llr[63:32];
      word[3] = in_llr[95:64];
      word[4] = in_llr[127:96];
      captured.push_back(word);
      abort_seen = 1'b0;
    end
    if (abort)
      abort_seen = 1'b1;
    @(negedge clk);
    ctrl_write = 1'b0;
    pre_write  = 1'b0;
    out_valid  = 1'b0;
    ecc_failed = 1'b0;
  endtask

  task automatic traffic(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      logic sos;
      sos = $urandom_range(40) == 0;
      if (sos)
        slot_number = slot_number + 1'b1;
      cycle_input($urandom_range(4) != 0, sos, $urandom_range(60) == 0);
    end
  endtask

  task automatic write_pre(input int value);
    pre_write = 1'b1;
    wdata     = 24'(value);
  endtask

  // ARM with the given enables, slot and cause; the capture starts empty
  task automatic arm(input logic [2:0] enables, input logic [7:0] slot, input logic [7:0] cause);
    ctrl_write = 1'b1;
    wdata      = {cause, slot, 3'd0, enables, 2'b01};
    cycle_input(1'b0, 1'b0, 1'b0);
    captured.delete();
  endtask

  // The window the specification gives for a trigger entry k
  task automatic check_window(input int k, input int pre, input int source, input string name);
    int preceding;
    int kept;
    int count;
    int oldest;
    int settle;

    preceding = k > ENTRIES - 1 ? ENTRIES - 1 : k;
    kept      = preceding < pre ? preceding : pre;
    count     = preceding < pre ? preceding + 1 : ENTRIES;
    oldest    = (k - kept) % ENTRIES;

    // Keep the input running until DONE, then a little longer
    settle = 0;
    while (!trig_status[2] && settle < 4 * ENTRIES) begin
      cycle_input($urandom_range(3) != 0, 1'b0, 1'b0);
      settle++;
    end
    traffic(50);

    check(trig_status[2:0] == 3'b110, $sformatf("%s: status %h, expected DONE", name, trig_status));
    check(trig_status[6:4] == 3'(source), $sformatf("%s: source %0d, expected %0d", name,
                                                    trig_status[6:4], source));
    check(trig_status[26:16] == 11'(k % ENTRIES), $sformatf("%s: trigger entry %0d, expected %0d",
                                                            name, trig_status[26:16], k % ENTRIES));
    check(trig_window[10:0] == 11'(oldest), $sformatf("%s: oldest %0d, expected %0d", name,
                                                      trig_window[10:0], oldest));
    check(trig_window[26:16] == 11'(count), $sformatf("%s: %0d entries, expected %0d", name,
                                                      trig_window[26:16], count));
    check(captured.size() >= k - kept + count, $sformatf("%s: only %0d words captured", name,
                                                         captured.size()));

    // Read the window back, a word per cycle. The word seen one falling edge
    // after a read is requested belongs to the read before, which checks
    // the two-cycle latency exactly.
    begin
      logic [31:0] want [$];
      for (int e = 0; e < count; e++)
        for (int w = 0; w < 8; w++)
          want.push_back(w < 5 ? captured[k - kept + e][w] : 32'd0);
      for (int i = 0; i <= count * 8; i++) begin
        rd_en   = i < count * 8;
        rd_addr = 14'(((oldest + i / 8) % ENTRIES) * 8 + i % 8);
        @(negedge clk);
        if (i >= 1) begin
          words_compared++;
          if (rd_data !== want[i - 1])
            check(1'b0, $sformatf("%s: word %0d of the window read %h, expected %h", name,
                                  i - 1, rd_data, want[i - 1]));
        end
        if (failures > 20) begin
          $display("FAIL tb_trigger_smoke: too many failures");
          $fatal(1);
        end
      end
      rd_en = 1'b0;
    end
    $display("%s: trigger entry %0d, window %0d entries from %0d, read back", name, k % ENTRIES,
             count, oldest);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    int k;

    abort_seen  = 1'b0;
    slot_number = 8'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Slot trigger after the buffer has wrapped, 100 entries kept before
    write_pre(100);
    cycle_input(1'b0, 1'b0, 1'b0);
    arm(3'b001, 8'd77, 8'd0);
    traffic(2500);
    slot_number = 8'd77;
    k = captured.size();
    cycle_input(1'b1, 1'b1, 1'b0);
    check_window(k, 100, 1, "slot");

    // Host trigger before TRIG_PRE entries have arrived stops at once
    write_pre(1000);
    cycle_input(1'b0, 1'b0, 1'b0);
    arm(3'b000, 8'd0, 8'd0);
    traffic(30);
    k = captured.size();
    ctrl_write = 1'b1;
    wdata      = 24'h000002;
    cycle_input(1'b0, 1'b0, 1'b0);
    check_window(k, 1000, 4, "short");

    // Exactly TRIG_PRE entries before the trigger keeps the full window
    write_pre(40);
    cycle_input(1'b0, 1'b0, 1'b0);
    arm(3'b000, 8'd0, 8'd0);
    while (captured.size() < 40)
      cycle_input($urandom_range(1), 1'b0, 1'b0);
    k = captured.size();
    ctrl_write = 1'b1;
    wdata      = 24'h000002;
    cycle_input(1'b1, 1'b0, 1'b0);
    check_window(k, 40, 4, "exact");

    // Abort of another cause is ignored, then cause 3 triggers between words
    write_pre(500);
    cycle_input(1'b0, 1'b0, 1'b0);
    arm(3'b010, 8'd0, 8'd3);
    traffic(700);
    out_valid = 1'b1;
    out_ready = 1'b1;
    out_type  = 3'd5;
    out_cause = 8'd2;
    cycle_input(1'b0, 1'b0, 1'b0);
    traffic(20);
    check(!trig_status[1], "abort of cause 2 triggered");
    k = captured.size();
    out_valid = 1'b1;
    out_cause = 8'd3;
    cycle_input(1'b0, 1'b0, 1'b0);
    check_window(k, 500, 2, "abort");

    // ECC and host in the same cycle report the host, TRIG_PRE of 1,535
    write_pre(4000);
    cycle_input(1'b0, 1'b0, 1'b0);
    check(trig_pre == 32'd1535, $sformatf("TRIG_PRE of 4000 reads %0d", trig_pre));
    arm(3'b100, 8'd0, 8'd0);
    traffic(2200);
    k = captured.size();
    ecc_failed = 1'b1;
    ctrl_write = 1'b1;
    wdata      = 24'h000012;
    cycle_input(1'b1, 1'b0, 1'b0);
    check_window(k, 1535, 4, "host and ECC");

    // ECC alone, and ARM again in the middle of the capture
    write_pre(300);
    cycle_input(1'b0, 1'b0, 1'b0);
    arm(3'b100, 8'd0, 8'd0);
    traffic(200);
    arm(3'b100, 8'd0, 8'd0);
    traffic(600);
    k = captured.size();
    ecc_failed = 1'b1;
    cycle_input(1'b0, 1'b0, 1'b0);
    check_window(k, 300, 3, "ECC after re-ARM");

    // A core reset clears the state
    arm(3'b000, 8'd0, 8'd0);
    traffic(10);
    #(PERIOD_PS / 4);
    rst_n = 1'b0;
    @(negedge clk);
    check(trig_status == '0 && trig_window == '0 && trig_pre == '0, "state after reset");
    rst_n = 1'b1;
    @(negedge clk);

    $display("read back %0d words", words_compared);
    if (failures != 0) begin
      $display("FAIL tb_trigger_smoke: %0d failures", failures);
      $fatal(1);
    end
    $display("PASS tb_trigger_smoke");
    $finish;
  end

  initial begin
    #(longint'(PERIOD_PS) * 400_000);
    $display("FAIL tb_trigger_smoke: time-out");
    $fatal(1);
  end

endmodule
