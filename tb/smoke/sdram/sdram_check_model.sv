// ============================================================================
// sdram_check_model.sv : SDR SDRAM model with command timing checks
// ============================================================================

// Zero-delay model of the assumed part. Read data is driven from the clock
// edge CL cycles after the READ until the next edge. Every rule broken is
// counted in errors and printed once per kind.
module sdram_check_model #(
  parameter int INIT_CYCLES = 25_000,
  parameter int CL          = 3,
  parameter int T_RCD       = 3,
  parameter int T_RP        = 3,
  parameter int T_RAS       = 6,
  parameter int T_RAS_MAX   = 12_500,
  parameter int T_RC        = 8,
  parameter int T_RRD       = 2,
  parameter int T_RFC       = 9,
  parameter int T_WR        = 2,
  parameter int T_MRD       = 2,
  parameter int T_REFI_MAX  = 976,
  parameter int INIT_REFRESHES = 8
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  inout  wire  [31:0] dq,
  output logic        driving
);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  int unsigned errors;
  int unsigned commands [8];
  int unsigned refreshes;
  int unsigned worst_refresh_gap;
  int unsigned reads;
  int unsigned writes;

  longint cycle;
  longint cke_high_since;
  longint last_activate [4];
  longint last_precharge [4];
  longint last_write [4];
  longint last_any_activate;
  longint last_refresh;
  longint last_mode;
  longint interval_start;
  logic   bank_active [4];
  logic [12:0] bank_row [4];
  logic   mode_set;
  logic   precharged_at_init;
  int     init_refreshes;
  logic   cke_q;

  logic [31:0] memory [logic [23:0]];
  logic [31:0] read_pipe_data [CL];
  logic        read_pipe_valid [CL];
  logic [31:0] drive_data;
  string       reported [string];

  assign dq      = driving ? drive_data : 'z;

  task automatic fail(input string kind, input string detail);
    errors++;
    if (!reported.exists(kind)) begin
      reported[kind] = detail;
      $display("sdram model: %s at cycle %0d (%s)", kind, cycle, detail);
    end
  endtask

  task automatic after(input string kind, input longint since, input int minimum);
    if (cycle - since < minimum)
      fail(kind, $sformatf("%0d cycles, needs %0d", cycle - since, minimum));
  endtask

  initial begin
    errors            = 0;
    refreshes         = 0;
    worst_refresh_gap = 0;
    reads             = 0;
    writes            = 0;
    cycle             = 0;
    cke_high_since    = -1;
    last_any_activate = -1000;
    last_refresh      = -1000;
    last_mode         = -1000;
    interval_start    = 0;
    mode_set          = 1'b0;
    precharged_at_init = 1'b0;
    init_refreshes    = 0;
    cke_q             = 1'b0;
    driving           = 1'b0;
    drive_data        = '0;
    for (int b = 0; b < 4; b++) begin
      last_activate[b]  = -1000;
      last_precharge[b] = -1000;
      last_write[b]     = -1000;
      bank_active[b]    = 1'b0;
      bank_row[b]       = '0;
    end
    for (int i = 0; i < 8; i++)
      commands[i] = 0;
    for (int i = 0; i < CL; i++) begin
      read_pipe_valid[i] = 1'b0;
      read_pipe_data[i]  = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    logic [2:0] code;
    logic [23:0] address;

    cycle++;

    // read data, CL edges after the READ
    driving    <= read_pipe_valid[CL-1];
    drive_data <= read_pipe_data[CL-1];
    for (int i = CL - 1; i > 0; i--) begin
      read_pipe_valid[i] = read_pipe_valid[i-1];
      read_pipe_data[i]  = read_pipe_data[i-1];
    end
    read_pipe_valid[0] = 1'b0;

    if (cke && !cke_q)
      cke_high_since = cycle;
    if (!cke) begin
      cke_high_since     = -1;
      mode_set           = 1'b0;
      precharged_at_init = 1'b0;
      init_refreshes     = 0;
    end

    code = {ras_n, cas_n, we_n};
    if (cke_q && !cs_n && code != 3'b111) begin
      commands[code]++;

      if (!mode_set && code != 3'b010 && code != 3'b001 && code != 3'b000)
        fail("access before LOAD MODE", $sformatf("command %b", code));

      unique case (code)
        // ACTIVE
        3'b011: begin
          if (bank_active[ba])
            fail("ACTIVE to an active bank", $sformatf("bank %0d", ba));
          after("tRP", last_precharge[ba], T_RP);
          after("tRC", last_activate[ba], T_RC);
          after("tRRD", last_any_activate, T_RRD);
          after("tRFC before ACTIVE", last_refresh, T_RFC);
          after("tMRD", last_mode, T_MRD);
          bank_active[ba]   = 1'b1;
          bank_row[ba]      = a;
          last_activate[ba] = cycle;
          last_any_activate = cycle;
        end

        // READ and WRITE
        3'b101, 3'b100: begin
          if (!bank_active[ba])
            fail("access to an idle bank", $sformatf("bank %0d", ba));
          if (a[10])
            fail("auto precharge", "A10 set on an access");
          if (a[12:11] != '0 || a[9] != 1'b0)
            fail("column above 511", $sformatf("A = %h", a));
          after("tRCD", last_activate[ba], T_RCD);
          address = {bank_row[ba], ba, a[8:0]};
          if (code == 3'b101) begin
            reads++;
            read_pipe_valid[0] = 1'b1;
            read_pipe_data[0]  = memory.exists(address) ? memory[address] : 32'hdead_beef;
          end else begin
            writes++;
            if ($isunknown(dq))
              fail("unknown write data", $sformatf("%h", dq));
            memory[address] = dq;
            last_write[ba]  = cycle;
          end
        end

        // PRECHARGE
        3'b010: begin
          for (int b = 0; b < 4; b++) begin
            if (a[10] || ba == 2'(b)) begin
              if (bank_active[b]) begin
                after("tRAS", last_activate[b], T_RAS);
                after("tWR", last_write[b], T_WR);
                if (cycle - last_activate[b] > T_RAS_MAX)
                  fail("tRAS maximum", $sformatf("bank %0d", b));
              end
              bank_active[b]    = 1'b0;
              last_precharge[b] = cycle;
            end
          end
          if (a[10] && !mode_set) begin
            if (cke_high_since < 0 || cycle - cke_high_since < INIT_CYCLES)
              fail("power-up wait", $sformatf("%0d cycles with CKE high",
                                              cke_high_since < 0 ? 0 : cycle - cke_high_since));
            precharged_at_init = 1'b1;
          end
        end

        // AUTO REFRESH
        3'b001: begin
          for (int b = 0; b < 4; b++) begin
            if (bank_active[b])
              fail("REFRESH with a bank active", $sformatf("bank %0d", b));
            after("tRP before REFRESH", last_precharge[b], T_RP);
          end
          after("tRFC", last_refresh, T_RFC);
          if (mode_set) begin
            refreshes++;
            if (cycle - interval_start > worst_refresh_gap)
              worst_refresh_gap = int'(cycle - interval_start);
            interval_start = cycle;
          end else begin
            if (!precharged_at_init)
              fail("REFRESH before PRECHARGE ALL", "init");
            init_refreshes++;
          end
          last_refresh = cycle;
        end

        // LOAD MODE REGISTER
        3'b000: begin
          for (int b = 0; b < 4; b++)
            if (bank_active[b])
              fail("LOAD MODE with a bank active", $sformatf("bank %0d", b));
          if (init_refreshes < INIT_REFRESHES)
            fail("init refreshes", $sformatf("%0d before LOAD MODE", init_refreshes));
          after("tRFC before LOAD MODE", last_refresh, T_RFC);
          if (a != 13'h030 || ba != 2'b00)
            fail("mode word", $sformatf("BA %b A %h", ba, a));
          mode_set       = 1'b1;
          last_mode      = cycle;
          interval_start = cycle;
        end

        default: fail("unknown command", $sformatf("%b", code));
      endcase
    end

    // Refresh interval once running
    if (mode_set && cycle - interval_start > T_REFI_MAX)
      fail("refresh interval", $sformatf("%0d cycles since the last", cycle - interval_start));

    cke_q = cke;
  end

endmodule
