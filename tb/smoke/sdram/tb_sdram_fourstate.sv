// ============================================================================
// tb_sdram_fourstate.sv : unknown control outputs after reset, Icarus
// ============================================================================

module tb_sdram_fourstate;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int INIT_CYCLES = 60;

  // --------------------------------------------------------------------------
  // Clocks, resets and units
  // --------------------------------------------------------------------------
  logic clk_sdram = 1'b0;
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  always #4000 clk_sdram = ~clk_sdram;
  always #10000 clk_core = ~clk_core;

  logic        req_valid = 1'b0;
  logic        req_ready;
  logic        req_write = 1'b0;
  logic [23:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        ready;
  wire  [31:0] sdram_dq;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_ba;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic        sdram_cke;
  logic        sdram_clk;

  sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES)) u_sdram (
    .clk_sdram     (clk_sdram),
    .clk_sdram_ext (~clk_sdram),
    .rst_sdram_n   (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata),
    .ready         (ready),
    .sdram_dq      (sdram_dq),
    .sdram_a       (sdram_a),
    .sdram_ba      (sdram_ba),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_cke     (sdram_cke),
    .sdram_clk     (sdram_clk)
  );

  logic         in_valid = 1'b0;
  logic         in_sos = 1'b0;
  logic         trig_write = 1'b0;
  logic [23:0]  trig_wdata = '0;
  logic         rd_en = 1'b0;
  logic [31:0]  trig_ctrl;
  logic [31:0]  trig_pre;
  logic [31:0]  trig_status;
  logic [31:0]  trig_window;
  logic [31:0]  rd_data;

  trigger_buffer u_trigger (
    .clk_core         (clk_core),
    .rst_core_n       (rst_n),
    .in_valid         (in_valid),
    .in_ready         (1'b1),
    .in_llr           ({4{32'h0123_4567}}),
    .in_count         (5'd16),
    .in_sos           (in_sos),
    .in_eosym         (1'b0),
    .in_slot          (8'd3),
    .in_abort         (1'b0),
    .out_valid        (1'b0),
    .out_ready        (1'b0),
    .out_type         (3'd0),
    .out_llr_byte0    (8'd0),
    .trace_ecc_failed (1'b0),
    .trig_ctrl_write  (trig_write),
    .trig_pre_write   (1'b0),
    .reg_wdata        (trig_wdata),
    .trig_ctrl        (trig_ctrl),
    .trig_pre         (trig_pre),
    .trig_status      (trig_status),
    .trig_window      (trig_window),
    .rd_en            (rd_en),
    .rd_addr          (14'd0),
    .rd_data          (rd_data)
  );

  // --------------------------------------------------------------------------
  // Checks from the first edge after reset
  // --------------------------------------------------------------------------
  int unsigned samples = 0;
  int unsigned unknown = 0;

  always @(posedge clk_sdram) begin
    if (rst_n) begin
      samples++;
      if ($isunknown({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke, sdram_ba,
                      sdram_a, sdram_clk, req_ready, ready, rsp_valid})) begin
        unknown++;
        if (unknown <= 5)
          $display("unknown SDRAM output at %0t: cmd %b%b%b%b cke %b ba %b a %b", $time,
                   sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke, sdram_ba, sdram_a);
      end
      for (int i = 0; i < 32; i++)
        if (sdram_dq[i] === 1'bx) begin
          unknown++;
          if (unknown <= 5)
            $display("unknown DQ %0d at %0t", i, $time);
        end
    end
  end

  always @(posedge clk_core) begin
    if (rst_n) begin
      samples++;
      if ($isunknown({trig_ctrl, trig_pre, trig_status, trig_window})) begin
        unknown++;
        if (unknown <= 5)
          $display("unknown trigger register at %0t", $time);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    repeat (3) @(negedge clk_core);
    rst_n = 1'b1;

    // Writes and reads once the controller is ready
    wait (ready);
    for (int i = 0; i < 40; i++) begin
      @(negedge clk_sdram);
      req_valid = 1'b1;
      req_write = i < 20;
      req_addr  = 24'(i * 700);
      req_wdata = 32'(i);
      @(negedge clk_sdram);
      while (!req_ready)
        @(negedge clk_sdram);
    end
    @(negedge clk_sdram);
    req_valid = 1'b0;

    // A capture, a host trigger and a read of the buffer
    @(negedge clk_core);
    trig_write = 1'b1;
    trig_wdata = 24'h000001;
    @(negedge clk_core);
    trig_write = 1'b0;
    in_valid   = 1'b1;
    in_sos     = 1'b1;
    repeat (20) @(negedge clk_core);
    trig_write = 1'b1;
    trig_wdata = 24'h000002;
    @(negedge clk_core);
    trig_write = 1'b0;
    repeat (1600) @(negedge clk_core);
    rd_en = 1'b1;
    @(negedge clk_core);
    rd_en = 1'b0;
    repeat (2) @(negedge clk_core);
    if ($isunknown(rd_data)) begin
      unknown++;
      $display("unknown read data %h", rd_data);
    end

    repeat (500) @(negedge clk_sdram);
    $display("four-state: %0d samples, %0d unknown", samples, unknown);
    if (unknown != 0 || samples < 1000) begin
      $display("FAIL tb_sdram_fourstate");
      $fatal(1);
    end
    $display("PASS tb_sdram_fourstate");
    $finish;
  end

endmodule
