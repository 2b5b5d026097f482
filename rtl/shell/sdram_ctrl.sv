// ============================================================================
// sdram_ctrl.sv : SDR SDRAM controller with open-row policy
// ============================================================================

module sdram_ctrl #(
  parameter int INIT_CYCLES   = 25_000,
  // Controller edges from the edge that puts a READ on the pins to the edge
  // that samples its data in the I/O cell. CL + 1 holds for the assumed
  // board of the read budget. Another board may need another edge.
  parameter int CAPTURE_EDGES = 4
) (
  input  logic        clk_sdram,
  input  logic        clk_sdram_ext,
  input  logic        rst_sdram_n,

  // Request port
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [23:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        ready,

  // SDRAM pins
  inout  wire  [31:0] sdram_dq,
  (* syn_useioff *)
  output logic [12:0] sdram_a,
  (* syn_useioff *)
  output logic [1:0]  sdram_ba,
  (* syn_useioff *)
  output logic        sdram_cs_n,
  (* syn_useioff *)
  output logic        sdram_ras_n,
  (* syn_useioff *)
  output logic        sdram_cas_n,
  (* syn_useioff *)
  output logic        sdram_we_n,
  (* syn_useioff *)
  output logic        sdram_cke,
  output logic        sdram_clk
);

  // --------------------------------------------------------------------------
  // Local reset stage
  // --------------------------------------------------------------------------
  // The controller logic is reset from a stage of its own, so that the
  // release leaves a nearby register and not the shell's synchronizer on the
  // far side of the device. It releases a cycle after rst_sdram_n, with the
  // pin registers.
  (* replica *) logic rst_n;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
    if (!rst_sdram_n) rst_n <= 1'b0;
    else              rst_n <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Timing in 8 ns cycles
  // --------------------------------------------------------------------------
  localparam int CL             = 3;
  localparam int T_RCD          = 3;
  localparam int T_RP           = 3;
  localparam int T_RAS          = 6;
  localparam int T_RC           = 8;
  localparam int T_RRD          = 2;
  localparam int T_RFC          = 9;
  localparam int T_WR           = 2;
  localparam int T_MRD          = 2;
  localparam int T_REFI         = 960;
  localparam int INIT_REFRESHES = 8;

  // Fabric stages that drive only the pins
  localparam int PIN_STAGES     = 2;

  // DQM is tied low, so the data of a READ always reaches the bus. The
  // SDRAM drives DQ until tHZ (5.4 ns) after the edge CL cycles after the
  // READ, and that edge lies half a cycle into a controller cycle, so a
  // WRITE must wait CL + 2 cycles. A READ may follow a WRITE at once,
  // because the controller releases DQ a cycle and a half before the SDRAM
  // can drive it.
  localparam int READ_TO_WRITE  = CL + 2;

  // burst length 1, sequential, CL 3, programmed burst write
  localparam logic [12:0] MODE_WORD = 13'(CL << 4);

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  typedef enum logic [2:0] {
    ST_POWER_UP,
    ST_PRECHARGE,
    ST_REFRESH,
    ST_MODE,
    ST_RUN
  } state_t;

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------
  // Two fixed slots. Each slot keeps its own row-hit flag, recomputed every
  // cycle from registers, so the decision reads a flag rather than a row
  // compare. The flags are stale for two cycles after a command that
  // changes the bank table, and nothing is issued from the queue then.
  logic [1:0]  slot_write;
  logic [23:0] slot_addr [2];
  logic [31:0] slot_wdata [2];
  logic [1:0]  slot_hit;
  logic [1:0]  slot_open;
  logic        read_ptr;
  logic        write_ptr;
  logic [1:0]  queue_count;
  logic        push;
  logic        pop;

  assign push = req_valid && req_ready;

  // Bank table
  logic [3:0]  bank_open;
  logic [12:0] open_row [4];
  logic [1:0]  table_stale;

  // Decision
  state_t      state;
  logic [14:0] wait_count;
  logic [2:0]  refreshes_left;
  logic [9:0]  refresh_count;
  logic        refresh_pending;

  logic [3:0]  cmd;
  logic [1:0]  cmd_bank;
  logic [12:0] cmd_addr;

  logic        head_write;
  logic [23:0] head_addr;
  logic [1:0]  head_bank;
  logic [12:0] head_row;
  logic [8:0]  head_column;

  assign head_write  = slot_write[read_ptr];
  assign head_addr   = read_ptr ? slot_addr[1] : slot_addr[0];
  assign head_bank   = head_addr[10:9];
  assign head_row    = head_addr[23:11];
  assign head_column = head_addr[8:0];

  // --------------------------------------------------------------------------
  // Command timers
  // --------------------------------------------------------------------------
  // The timers and the bank table follow the fabric command stage, a cycle
  // after the decision, so the decision drives only the stage and the queue.
  // Each timer therefore counts one cycle less. In the cycle after a
  // command its own timer has not started yet: ACTIVE, PRECHARGE and
  // REFRESH hold off the queue for two cycles (table_stale), and the stage
  // flags cover WRITE before PRECHARGE and READ before WRITE.
  logic [3:0]  rcd_done;
  logic [3:0]  ras_done;
  logic [3:0]  rc_done;
  logic [3:0]  rp_done;
  logic [3:0]  wr_done;
  logic        rrd_done;
  logic        rfc_done;
  logic        read_to_write_done;

  logic        issued_activate;
  logic        issued_precharge;
  logic        issued_all_banks;
  logic        issued_refresh;
  logic        issued_write;
  logic        issued_read;
  logic [1:0]  issued_bank;
  logic [12:0] issued_addr;
  logic [3:0]  issued_activate_bank;
  logic [3:0]  issued_precharge_bank;
  logic [3:0]  issued_write_bank;

  for (genvar b = 0; b < 4; b++) begin : g_bank_timer
    assign issued_activate_bank[b]  = issued_activate && issued_bank == 2'(b);
    assign issued_precharge_bank[b] = issued_precharge && (issued_all_banks || issued_bank == 2'(b));
    assign issued_write_bank[b]     = issued_write && issued_bank == 2'(b);

    sdram_timer #(.CYCLES(T_RCD - 1)) u_rcd (
      .clk (clk_sdram), .rst_n (rst_n), .start (issued_activate_bank[b]), .done (rcd_done[b]));
    sdram_timer #(.CYCLES(T_RAS - 1)) u_ras (
      .clk (clk_sdram), .rst_n (rst_n), .start (issued_activate_bank[b]), .done (ras_done[b]));
    sdram_timer #(.CYCLES(T_RC - 1)) u_rc (
      .clk (clk_sdram), .rst_n (rst_n), .start (issued_activate_bank[b]), .done (rc_done[b]));
    sdram_timer #(.CYCLES(T_RP - 1)) u_rp (
      .clk (clk_sdram), .rst_n (rst_n), .start (issued_precharge_bank[b]), .done (rp_done[b]));
    sdram_timer #(.CYCLES(T_WR - 1)) u_wr (
      .clk (clk_sdram), .rst_n (rst_n), .start (issued_write_bank[b]), .done (wr_done[b]));
  end

  sdram_timer #(.CYCLES(T_RRD - 1)) u_rrd (
    .clk (clk_sdram), .rst_n (rst_n), .start (issued_activate), .done (rrd_done));
  sdram_timer #(.CYCLES(T_RFC - 1)) u_rfc (
    .clk (clk_sdram), .rst_n (rst_n), .start (issued_refresh), .done (rfc_done));
  sdram_timer #(.CYCLES(READ_TO_WRITE - 1)) u_read_to_write (
    .clk (clk_sdram), .rst_n (rst_n), .start (issued_read), .done (read_to_write_done));

  // --------------------------------------------------------------------------
  // Command decision
  // --------------------------------------------------------------------------
  logic [3:0] precharge_ok;
  logic       all_precharge_ok;
  logic       all_rp_done;
  logic       head_precharge_ok;
  logic       head_activate_ok;
  logic       head_access_ok;
  logic       head_valid;

  assign precharge_ok      = ras_done & wr_done & ~issued_write_bank;
  assign all_precharge_ok  = &(precharge_ok | ~bank_open);
  assign all_rp_done       = &rp_done;
  assign head_valid        = queue_count != 2'd0 && table_stale == '0;
  assign head_precharge_ok = precharge_ok[head_bank];
  assign head_activate_ok  = rp_done[head_bank] && rc_done[head_bank] && rrd_done && rfc_done;
  assign head_access_ok    = rcd_done[head_bank] &&
                             (!head_write || (read_to_write_done && !issued_read));

  // Run commands, one flag each
  logic issue_activate;
  logic issue_precharge;
  logic issue_read;
  logic issue_write;
  logic issue_refresh;
  logic refresh_close;
  logic row_close;
  logic head_hit;
  logic head_open;
  logic queue_turn;
  logic refresh_turn;
  logic issue_access;
  logic init_precharge;
  logic init_refresh;
  logic init_mode;

  assign head_hit        = slot_hit[read_ptr];
  assign head_open       = slot_open[read_ptr];
  assign queue_turn      = ready && !refresh_pending && head_valid;

  assign refresh_turn    = ready && refresh_pending && table_stale == '0;
  assign refresh_close   = refresh_turn && bank_open != '0 && all_precharge_ok;
  assign issue_refresh   = refresh_turn && bank_open == '0 && all_rp_done && rfc_done;
  assign issue_access    = queue_turn && head_hit && head_access_ok;
  assign issue_write     = issue_access && head_write;
  assign issue_read      = issue_access && !head_write;
  assign row_close       = queue_turn && !head_hit && head_open && head_precharge_ok;
  assign issue_activate  = queue_turn && !head_hit && !head_open && head_activate_ok;
  assign issue_precharge = refresh_close || row_close;
  assign pop             = issue_access;

  // Init commands
  assign init_precharge  = state == ST_POWER_UP && wait_count == '0;
  assign init_refresh    = wait_count == '0 &&
                           (state == ST_PRECHARGE || (state == ST_REFRESH && refreshes_left != '0));
  assign init_mode       = wait_count == '0 && state == ST_REFRESH && refreshes_left == '0;

  // Command, bank and address for the pins. The address follows the head
  // whether or not a command goes out, and A10 selects all banks only for
  // the precharges of the power-up sequence and ahead of a refresh.
  always_comb begin
    cmd = CMD_NOP;
    if (issue_activate)
      cmd = CMD_ACTIVE;
    if (issue_read)
      cmd = CMD_READ;
    if (issue_write)
      cmd = CMD_WRITE;
    if (issue_precharge || init_precharge)
      cmd = CMD_PRECHARGE;
    if (issue_refresh || init_refresh)
      cmd = CMD_REFRESH;
    if (init_mode)
      cmd = CMD_MODE;

    if (!ready) begin
      cmd_bank = 2'd0;
      cmd_addr = MODE_WORD | {2'b00, init_precharge, 10'd0};
    end else if (refresh_pending) begin
      cmd_bank = 2'd0;
      cmd_addr = 13'h0400;
    end else if (head_hit) begin
      cmd_bank = head_bank;
      cmd_addr = {4'b0000, head_column};
    end else begin
      cmd_bank = head_bank;
      cmd_addr = {head_row[12:11], head_row[10] && !head_open, head_row[9:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Power-up sequence and refresh interval
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      state           <= ST_POWER_UP;
      wait_count      <= 15'(INIT_CYCLES);
      refreshes_left  <= '0;
      refresh_count   <= '0;
      refresh_pending <= 1'b0;
      ready           <= 1'b0;
    end else begin
      if (wait_count != '0)
        wait_count <= wait_count - 1'b1;

      unique case (state)
        ST_POWER_UP:
          if (wait_count == '0) begin
            state      <= ST_PRECHARGE;
            wait_count <= 15'(T_RP - 1);
          end
        ST_PRECHARGE:
          if (wait_count == '0) begin
            state          <= ST_REFRESH;
            wait_count     <= 15'(T_RFC - 1);
            refreshes_left <= 3'(INIT_REFRESHES - 1);
          end
        ST_REFRESH:
          if (wait_count == '0) begin
            if (refreshes_left != '0) begin
              wait_count     <= 15'(T_RFC - 1);
              refreshes_left <= refreshes_left - 1'b1;
            end else begin
              // ready waits for the MODE command to reach the pins
              state      <= ST_MODE;
              wait_count <= 15'(T_MRD - 1 + PIN_STAGES);
            end
          end
        ST_MODE:
          if (wait_count == '0) begin
            state <= ST_RUN;
            ready <= 1'b1;
          end
        default: ;
      endcase

      // One refresh falls due every T_REFI cycles, counted from the last
      // refresh of the power-up sequence. Counting from ready instead put
      // the first refresh in service tRFC + tMRD later than the others, 978
      // cycles after the sequence's last one, past the 976 of 64 ms / 8,192.
      if (init_refresh) begin
        refresh_count   <= '0;
        refresh_pending <= 1'b0;
      end else begin
        if (issue_refresh)
          refresh_pending <= 1'b0;
        if (refresh_count == 10'(T_REFI - 1)) begin
          refresh_count   <= '0;
          refresh_pending <= 1'b1;
        end else begin
          refresh_count <= refresh_count + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank table and queue
  // --------------------------------------------------------------------------
  logic [1:0] queue_next;

  assign queue_next = queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      bank_open   <= '0;
      table_stale <= '0;
      read_ptr    <= 1'b0;
      write_ptr   <= 1'b0;
      queue_count <= '0;
      req_ready   <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (issued_activate_bank[b])
          bank_open[b] <= 1'b1;
        if (issued_precharge_bank[b])
          bank_open[b] <= 1'b0;
      end
      table_stale <= {table_stale[0], issue_activate || issue_precharge || issue_refresh};

      if (push)
        write_ptr <= !write_ptr;
      if (pop)
        read_ptr <= !read_ptr;
      queue_count <= queue_next;
      req_ready   <= ready && queue_next != 2'd2;
    end
  end

  always_ff @(posedge clk_sdram) begin
    for (int b = 0; b < 4; b++)
      if (issued_activate_bank[b])
        open_row[b] <= issued_addr;
  end

  // Slot contents and hit flags. The flags of the request arriving now are
  // computed beside those of the stored slots, so push only selects. Each
  // slot is written with a constant index, which keeps it in registers.
  function automatic logic page_hit(input logic [23:9] page);
    return bank_open[page[10:9]] && open_row[page[10:9]] == page[23:11];
  endfunction

  // The write data slots take their enables from copies of the ready flag
  // and the write pointer, so that the data slots, which feed the data pins
  // on the top bank, and the address slots, which feed the command pins on
  // the bottom banks, need not share one enable.
  (* replica *) logic req_ready_data;
  (* replica *) logic write_ptr_data;

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      req_ready_data <= 1'b0;
      write_ptr_data <= 1'b0;
    end else begin
      req_ready_data <= ready && queue_next != 2'd2;
      if (req_valid && req_ready_data)
        write_ptr_data <= !write_ptr_data;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_sdram) begin
    if (req_ready_data != req_ready || write_ptr_data != write_ptr)
      $error("%m: write data copies differ from the queue's ready flag or write pointer");
  end
`endif

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic arrive;
    logic arrive_data;

    assign arrive      = push && write_ptr == 1'(s);
    assign arrive_data = req_valid && req_ready_data && write_ptr_data == 1'(s);

    always_ff @(posedge clk_sdram or negedge rst_n) begin
      if (!rst_n) begin
        slot_hit[s]  <= 1'b0;
        slot_open[s] <= 1'b0;
      end else if (arrive) begin
        slot_hit[s]  <= page_hit(req_addr[23:9]);
        slot_open[s] <= bank_open[req_addr[10:9]];
      end else begin
        slot_hit[s]  <= page_hit(slot_addr[s][23:9]);
        slot_open[s] <= bank_open[slot_addr[s][10:9]];
      end
    end

    // The address resets so that no unknown reaches the address pins
    always_ff @(posedge clk_sdram or negedge rst_n) begin
      if (!rst_n) begin
        slot_write[s] <= 1'b0;
        slot_addr[s]  <= '0;
      end else if (arrive) begin
        slot_write[s] <= req_write;
        slot_addr[s]  <= req_addr;
      end
    end

    always_ff @(posedge clk_sdram)
      if (arrive_data)
        slot_wdata[s] <= req_wdata;
  end


  // --------------------------------------------------------------------------
  // Command stages in the fabric
  // --------------------------------------------------------------------------
  // Three fabric registers stand in front of the pin registers. The first
  // (issued_*) also starts the timers and updates the bank table. The other
  // two (relay_*, stage_*) drive only the pins, so the placer can spread
  // them between the controller and pins that lie on three sides of the
  // device: the data pins are on the top bank, and the command and address
  // pins on both ends of the bottom banks. Every command, its write data and
  // the read capture move by the same cycles, so the command timing is
  // unchanged.
  logic [3:0]  issued_cmd;
  logic [31:0] issued_wdata;
  logic        issued_cke;

  logic [3:0]  relay_cmd;
  logic [1:0]  relay_bank;
  logic [12:0] relay_addr;
  logic        relay_cke;
  logic        relay_write;
  logic        relay_read;
  logic [31:0] relay_wdata;

  logic [3:0]  stage_cmd;
  logic [1:0]  stage_bank;
  logic [12:0] stage_addr;
  logic        stage_cke;
  logic        stage_write;
  logic        stage_read;
  logic [31:0] stage_wdata;

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      issued_cmd       <= CMD_NOP;
      issued_bank      <= '0;
      issued_addr      <= '0;
      issued_activate  <= 1'b0;
      issued_precharge <= 1'b0;
      issued_all_banks <= 1'b0;
      issued_refresh   <= 1'b0;
      issued_write     <= 1'b0;
      issued_read      <= 1'b0;
      issued_cke       <= 1'b0;
    end else begin
      issued_cmd       <= cmd;
      issued_bank      <= cmd_bank;
      issued_addr      <= cmd_addr;
      issued_activate  <= issue_activate;
      issued_precharge <= issue_precharge;
      issued_all_banks <= refresh_close;
      issued_refresh   <= issue_refresh;
      issued_write     <= issue_write;
      issued_read      <= issue_read;
      issued_cke       <= 1'b1;
    end
  end

  always_ff @(posedge clk_sdram)
    issued_wdata <= read_ptr ? slot_wdata[1] : slot_wdata[0];

  // The relay and pin stages have no reset, so that the reset need not
  // reach them near the pins. The reset synchronizer holds rst_sdram_n low
  // for two edges after its release, and the local stage holds the issued
  // stage a cycle longer, so both stages are filled with its NOP and low
  // CKE before the pins leave reset.
  always_ff @(posedge clk_sdram) begin
    relay_cmd   <= issued_cmd;
    relay_bank  <= issued_bank;
    relay_addr  <= issued_addr;
    relay_cke   <= issued_cke;
    relay_write <= issued_write;
    relay_read  <= issued_read;
    stage_cmd   <= relay_cmd;
    stage_bank  <= relay_bank;
    stage_addr  <= relay_addr;
    stage_cke   <= relay_cke;
    stage_write <= relay_write;
    stage_read  <= relay_read;
  end


  always_ff @(posedge clk_sdram) begin
    relay_wdata <= issued_wdata;
    stage_wdata <= relay_wdata;
  end

  // The data pins of each byte take their output enable from a copy of the
  // write stage of their own, because one register cannot reach all 32 I/O
  // cells of the top bank in a cycle. The copies hold the release, so that
  // no inverter sits between a copy and its pins.
  logic [3:0] stage_release;

  for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : g_release
    (* replica *) logic release_copy;

    always_ff @(posedge clk_sdram)
      release_copy <= !relay_write;

    assign stage_release[byte_lane] = release_copy;
  end

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  // Every pin register sits in its I/O cell with nothing between it and the
  // pad. The DQ registers are in sdram_dq_pin. The pins are reset from five
  // copies of a last reset stage, one for the command and address pins and
  // one per data byte, so that the release reaches the I/O cells of both
  // banks from nearby registers. The pins leave reset with the controller,
  // which is then in its power-up wait. The pin reset is active high, the
  // polarity of the I/O cell's set/reset line, so no inverter sits between
  // a stage and its pins.
  logic [31:0] dq_in;
  logic [4:0]  pin_reset;

  // The copies start in reset, so the pins are also held in simulation
  // before the first clock edge of a reset that is low from time zero.
  for (genvar group = 0; group < 5; group++) begin : g_pin_reset
    /* verilator lint_off PROCASSINIT */
    (* replica *) logic held = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_sdram or negedge rst_sdram_n) begin
      if (!rst_sdram_n) held <= 1'b1;
      else              held <= 1'b0;
    end

    assign pin_reset[group] = held;
  end

  always_ff @(posedge clk_sdram or posedge pin_reset[0]) begin
    if (pin_reset[0]) begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_NOP | 4'b1000;
      sdram_ba  <= '0;
      sdram_a   <= '0;
      sdram_cke <= 1'b0;
    end else begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= stage_cmd;
      sdram_ba  <= stage_bank;
      sdram_a   <= stage_addr;
      sdram_cke <= stage_cke;
    end
  end

`ifndef SYNTHESIS
  // Idle stages as the pins leave reset
  logic [1:0] pin_loads;

  always_ff @(posedge clk_sdram or posedge pin_reset[0]) begin
    if (pin_reset[0]) begin
      pin_loads <= '0;
    end else if (pin_loads != 2'(PIN_STAGES)) begin
      pin_loads <= pin_loads + 2'd1;
      if (stage_cmd != CMD_NOP || stage_cke || stage_write || stage_read)
        $error("%m: pin stage not idle as the pins leave reset, command %h CKE %b",
               stage_cmd, stage_cke);
    end
  end
`endif

  for (genvar i = 0; i < 32; i++) begin : g_dq
    sdram_dq_pin u_pin (
      .clk          (clk_sdram),
      .reset        (pin_reset[1 + i / 8]),
      .release_next (stage_release[i / 8]),
      .out_next     (stage_wdata[i]),
      .in_data      (dq_in[i]),
      .pad          (sdram_dq[i])
    );
  end

  // Clock pin, 180 degrees from clk_sdram by way of clk_sdram_ext. It runs
  // through reset, so the SDRAM always sees a stable clock while CKE is low.
  ODDRX1F u_clock_out (
    .SCLK (clk_sdram_ext),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sdram_clk)
  );

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------
  // read_pipe[k] is high in the cycle k edges after a READ reached the pins
  logic [CAPTURE_EDGES:0] read_pipe;

  always_ff @(posedge clk_sdram or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      rsp_valid <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[CAPTURE_EDGES-1:0], stage_read};
      rsp_valid <= read_pipe[CAPTURE_EDGES];
    end
  end

  always_ff @(posedge clk_sdram)
    if (read_pipe[CAPTURE_EDGES])
      rsp_rdata <= dq_in;

endmodule
