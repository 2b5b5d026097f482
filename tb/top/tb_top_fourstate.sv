// ============================================================================
// tb_top_fourstate.sv : unknown-value check of the top-level outputs
// ============================================================================

module tb_top_fourstate;

  timeunit 1ps;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Clocks, reset and idle link pins
  // --------------------------------------------------------------------------
  // RESET_N starts unknown and falls at 10 ns, because a flop with an
  // asynchronous reset sees no edge from a level held since time 0
  reg CLK25   = 1'b0;
  reg RESET_N = 1'bx;
  reg RX_CLK  = 1'b0;

  always #20000 CLK25 = ~CLK25;
  always #1667 RX_CLK = ~RX_CLK;

  wire        STATUS;
  wire        RX_CRD;
  wire        TX_CLK;
  wire [10:0] TX_D;
  wire [31:0] USB_DQ;
  wire        USB_PCLK;
  wire        USB_SLWR_N;
  wire        USB_SLRD_N;
  wire        USB_SLOE_N;
  wire        USB_PKTEND_N;
  wire        USB_A0;
  reg         USB_FLAGA = 1'b0;
  reg         USB_FLAGB = 1'b0;
  wire [31:0] SDRAM_DQ;
  wire [12:0] SDRAM_A;
  wire [1:0]  SDRAM_BA;
  wire        SDRAM_CLK;
  wire        SDRAM_CKE;
  wire        SDRAM_CS_N;
  wire        SDRAM_RAS_N;
  wire        SDRAM_CAS_N;
  wire        SDRAM_WE_N;

  canoas_top dut (
    .CLK25        (CLK25),
    .RESET_N      (RESET_N),
    .STATUS       (STATUS),
    .RX_CLK       (RX_CLK),
    .RX_D         (10'd0),
    .RX_CRD       (RX_CRD),
    .TX_CLK       (TX_CLK),
    .TX_D         (TX_D),
    .TX_CRD       (1'b1),
    .USB_DQ       (USB_DQ),
    .USB_PCLK     (USB_PCLK),
    .USB_SLWR_N   (USB_SLWR_N),
    .USB_SLRD_N   (USB_SLRD_N),
    .USB_SLOE_N   (USB_SLOE_N),
    .USB_PKTEND_N (USB_PKTEND_N),
    .USB_A0       (USB_A0),
    .USB_FLAGA    (USB_FLAGA),
    .USB_FLAGB    (USB_FLAGB),
    .SDRAM_DQ     (SDRAM_DQ),
    .SDRAM_A      (SDRAM_A),
    .SDRAM_BA     (SDRAM_BA),
    .SDRAM_CLK    (SDRAM_CLK),
    .SDRAM_CKE    (SDRAM_CKE),
    .SDRAM_CS_N   (SDRAM_CS_N),
    .SDRAM_RAS_N  (SDRAM_RAS_N),
    .SDRAM_CAS_N  (SDRAM_CAS_N),
    .SDRAM_WE_N   (SDRAM_WE_N)
  );

  sdram_model u_sdram (
    .clk   (SDRAM_CLK),
    .cke   (SDRAM_CKE),
    .cs_n  (SDRAM_CS_N),
    .ras_n (SDRAM_RAS_N),
    .cas_n (SDRAM_CAS_N),
    .we_n  (SDRAM_WE_N),
    .ba    (SDRAM_BA),
    .a     (SDRAM_A),
    .dq    (SDRAM_DQ)
  );

  integer errors = 0;

  // --------------------------------------------------------------------------
  // Control outputs, sampled every nanosecond once checking starts
  // --------------------------------------------------------------------------
  wire [40:0] control = {STATUS, RX_CRD, TX_CLK, TX_D, USB_PCLK, USB_SLWR_N, USB_SLRD_N,
                         USB_SLOE_N, USB_PKTEND_N, USB_A0, SDRAM_CLK, SDRAM_CKE, SDRAM_CS_N,
                         SDRAM_RAS_N, SDRAM_CAS_N, SDRAM_WE_N, SDRAM_A, SDRAM_BA};
  reg     checking = 1'b0;
  integer unknown_samples = 0;
  integer samples = 0;

  always #1000 begin
    if (checking) begin
      samples = samples + 1;
      if ((^control) === 1'bx) begin
        unknown_samples = unknown_samples + 1;
        if (unknown_samples <= 5)
          $display("ERROR %0.3f us: unknown control output %b", $realtime / 1.0e6, control);
      end
    end
  end

  // --------------------------------------------------------------------------
  // USB slave FIFO chip, one word a visit
  // --------------------------------------------------------------------------
  reg  [31:0] host_word [0:4095];
  integer     host_head = 0;
  integer     host_tail = 0;
  reg  [31:0] want_word [0:255];
  reg  [31:0] want_mask [0:255];
  integer     want_head = 0;
  integer     want_tail = 0;
  reg  [31:0] dq_out = 32'd0;
  reg  [1:0]  read_pipe = 2'b00;
  reg  [31:0] read_word0;
  reg  [31:0] read_word1;
  reg  [2:0]  nonempty_history = 3'b000;

  assign USB_DQ = (USB_SLOE_N === 1'b0 && USB_A0 === 1'b0) ? dq_out : 32'hzzzz_zzzz;

  always @(posedge USB_PCLK) begin
    if (read_pipe[1]) dq_out <= #1000 read_word1;
    read_pipe[1] = read_pipe[0];
    read_word1   = read_word0;
    read_pipe[0] = 1'b0;
    if (USB_SLRD_N === 1'b0) begin
      if (host_head == host_tail) begin
        $display("ERROR %0.3f us: read from an empty host FIFO", $realtime / 1.0e6);
        errors = errors + 1;
      end else begin
        read_pipe[0] = 1'b1;
        read_word0   = host_word[host_head];
        host_head    = host_head + 1;
      end
    end
    if (USB_SLWR_N === 1'b0) begin
      if (want_head == want_tail) begin
        $display("ERROR %0.3f us: unexpected word %h", $realtime / 1.0e6, USB_DQ);
        errors = errors + 1;
      end else begin
        if (((USB_DQ ^ want_word[want_head]) & want_mask[want_head]) !== 32'd0) begin
          $display("ERROR %0.3f us: read %h, expected %h under mask %h", $realtime / 1.0e6,
                   USB_DQ, want_word[want_head], want_mask[want_head]);
          errors = errors + 1;
        end
        want_head = want_head + 1;
      end
    end
    nonempty_history = {nonempty_history[1:0], host_head != host_tail};
    USB_FLAGA <= #1000 nonempty_history[2];
    USB_FLAGB <= #1000 1'b1;
  end

  task push_word(input [31:0] word);
    begin
      host_word[host_tail] = word;
      host_tail = host_tail + 1;
    end
  endtask

  task read_compare(input [15:0] address, input [31:0] data, input [31:0] mask);
    begin
      push_word({4'd2, 12'd1, address});
      want_word[want_tail] = {4'd2, 12'd1, address};
      want_mask[want_tail] = 32'hFFFF_FFFF;
      want_word[want_tail + 1] = data;
      want_mask[want_tail + 1] = mask;
      want_tail = want_tail + 2;
    end
  endtask

  task write_word(input [15:0] address, input [31:0] data);
    begin
      push_word({4'd1, 12'd1, address});
      push_word(data);
    end
  endtask

  task wait_idle;
    integer waited;
    begin
      waited = 0;
      while ((host_head != host_tail || want_head != want_tail) && waited < 4000) begin
        #100000;
        waited = waited + 1;
      end
      if (waited >= 4000) begin
        $display("ERROR %0.3f us: bridge did not finish", $realtime / 1.0e6);
        errors = errors + 1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Case files: apb.hex as writes, llr_in.hex as stimulus packets
  // --------------------------------------------------------------------------
  task apply_apb(input [8*256-1:0] path);
    integer file;
    integer fields;
    reg [8*16-1:0] op;
    reg [31:0] address;
    reg [31:0] data;
    reg [31:0] mask;
    reg [8*256-1:0] line;
    begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("ERROR cannot open %0s", path);
        errors = errors + 1;
      end else begin
        while ($fgets(line, file) != 0) begin
          if ($sscanf(line, "%s %h %h %h", op, address, data, mask) >= 3) begin
            if (op[7:0] == "W")
              write_word(address[15:0], data);
            else if (op[7:0] == "R")
              read_compare(address[15:0], data, mask);
          end
        end
        $fclose(file);
      end
    end
  endtask

  task apply_stimulus(input [8*256-1:0] path);
    integer file;
    integer words;
    reg [31:0] flags;
    reg [31:0] slot;
    reg [31:0] count;
    reg [127:0] lanes;
    reg [8*256-1:0] line;
    reg [31:0] packet [0:4095];
    begin
      words = 0;
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("ERROR cannot open %0s", path);
        errors = errors + 1;
      end else begin
        while ($fgets(line, file) != 0) begin
          if ($sscanf(line, "%h %h %h %h", flags, slot, count, lanes) == 4) begin
            packet[words]     = {16'd0, slot[7:0], 1'b0, count[4:0], flags[1:0]};
            packet[words + 1] = lanes[31:0];
            packet[words + 2] = lanes[63:32];
            packet[words + 3] = lanes[95:64];
            packet[words + 4] = lanes[127:96];
            words = words + 5;
          end
        end
        $fclose(file);
        push_word({4'd3, words[11:0], 16'd0});
        for (integer i = 0; i < words; i = i + 1) push_word(packet[i]);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  reg [8*256-1:0] case_path;

  // Waveform of the first microseconds, with +vcd
  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("fourstate.vcd");
      $dumpvars(0, tb_top_fourstate);
      #8000000;
      $dumpoff;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_path)) case_path = "tests/cases/top/fourstate";
    #10000;
    RESET_N = 1'b0;
    #990000;
    RESET_N = 1'b1;

    // Planted fault for the self-check: the status flop made unknown
    if ($test$plusargs("plant_x")) begin
      $display("NOTE  status flop forced unknown");
      force dut.status_q = 1'bx;
    end

    // Checking starts once the PLLs have locked and every reset is released
    #5000000;
    checking = 1'b1;

    // A few register accesses, then one small slot through the stimulus path
    read_compare(16'h0000, 32'h5543_0100, 32'hFFFF_FFFF);
    write_word(16'h0040, 32'h0000_0001);
    read_compare(16'h0040, 32'h0000_0001, 32'h0000_0001);
    wait_idle;
    apply_apb({case_path, "/apb.hex"});
    wait_idle;
    apply_stimulus({case_path, "/llr_in.hex"});
    wait_idle;
    #5000000;
    read_compare(16'h0020, 32'h0000_0001, 32'h0000_0000);
    wait_idle;

    $display("%0d samples of %0d control outputs, %0d with an unknown value", samples, 41,
             unknown_samples);
    if (errors == 0 && unknown_samples == 0 && samples > 0)
      $display("PASS tb_top_fourstate");
    else
      $display("FAIL tb_top_fourstate: %0d errors, %0d unknown samples", errors,
               unknown_samples);
    $finish;
  end

endmodule
