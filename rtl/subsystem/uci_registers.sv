// ============================================================================
// uci_registers.sv : APB registers, tables and descriptor RAM
// ============================================================================

module uci_registers
  import uci_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_core_n,
  input  logic                      clk_div,
  input  logic                      div_phase,
  input  logic                      rst_div_n,

  // APB, divided clock
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [15:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // Table read port, core clock
  input  logic                      tbl_rd_en,
  input  logic [11:0]               tbl_rd_addr,
  output logic [31:0]               tbl_rd_data,

  // Control toward the core
  output logic [DESC_ENTRIES-1:0]   desc_valid,
  input  logic                      desc_release,
  input  logic [3:0]                desc_release_entry,
  input  logic [DESC_ENTRIES-1:0]   desc_held,
  output logic                      tables_valid,
  output logic                      core_enable,
  output logic [32*5-1:0]           subblock_pattern,
  output logic                      ctrl_flush,

  // Status and events from the core
  input  logic                      status_busy,
  input  logic                      status_input_open,
  input  logic                      slot_done,
  input  logic                      slot_aborted,
  input  logic                      abort_idle,
  input  logic                      drop_word,
  input  logic [3:0]                ecc_corrected,
  input  logic [3:0]                ecc_failed,
  input  logic                      abort_valid,
  input  logic [SLOT_BITS-1:0]      abort_slot,
  input  logic [7:0]                abort_cause,
  output logic                      irq
);

  // ==========================================================================
  // Map
  // ==========================================================================
  localparam logic [31:0] ID_VALUE = 32'h5543_0100;

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CTRL          = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_ERR           = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE    = 16'h0010;
  localparam logic [15:0] ADDR_DOORBELL      = 16'h0014;
  localparam logic [15:0] ADDR_DESC_VALID    = 16'h0018;
  localparam logic [15:0] ADDR_SLOTS_DONE    = 16'h0020;
  localparam logic [15:0] ADDR_SLOTS_ABORTED = 16'h0024;
  localparam logic [15:0] ADDR_ABORT_IDLE    = 16'h0028;
  localparam logic [15:0] ADDR_DROP_WORDS    = 16'h002C;
  localparam logic [15:0] ADDR_ECC_CORRECTED = 16'h0030;
  localparam logic [15:0] ADDR_ECC_FAILED    = 16'h0034;
  localparam logic [15:0] ADDR_LAST_ABORT    = 16'h0038;

  localparam int ERR_DESC_BUSY     = 0;
  localparam int ERR_TABLE_LOCKED  = 1;
  localparam int ERR_DOORBELL_BUSY = 2;
  localparam int ERR_ECC_FAILED    = 3;
  localparam int ERR_SLOT_ABORTED  = 4;
  localparam int ERR_DONE          = 31;

  localparam logic [31:0] ERR_MASK = 32'h8000_001F;

  // ==========================================================================
  // Reset release
  // ==========================================================================
  logic [1:0] div_reset_sync;
  logic       div_running;

  always_ff @(posedge clk_div or negedge rst_div_n) begin
    if (!rst_div_n)
      div_reset_sync <= 2'b00;
    else
      div_reset_sync <= {div_reset_sync[0], 1'b1};
  end

  assign div_running = div_reset_sync[1];

  // The tables have no asynchronous reset, so they change only on clock
  // edges and the core reads them without a synchronizer. They clear from
  // this retimed copy of the divided reset instead.
  logic [1:0] table_clear_sync;
  logic       table_clear;

  always_ff @(posedge clk_div)
    table_clear_sync <= {table_clear_sync[0], div_running};

  assign table_clear = !table_clear_sync[1];

  // The counters, ERR and the valid bits live on the core clock but clear
  // only with the divided domain, so that reset gets its own synchronizer.
  logic [1:0] core_div_reset_sync;
  logic       rst_div_core_n;

  always_ff @(posedge clk or negedge rst_div_n) begin
    if (!rst_div_n)
      core_div_reset_sync <= 2'b00;
    else
      core_div_reset_sync <= {core_div_reset_sync[0], 1'b1};
  end

  assign rst_div_core_n = core_div_reset_sync[1];

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic        hit_ctrl, hit_err, hit_irq_enable, hit_doorbell;
  logic        hit_register, hit_pattern, hit_scrambling, hit_descriptor;
  logic        hit_table, mapped;
  logic [3:0]  write_entry;
  logic [31:0] read_value;

  assign hit_ctrl       = apb_paddr == ADDR_CTRL;
  assign hit_err        = apb_paddr == ADDR_ERR;
  assign hit_irq_enable = apb_paddr == ADDR_IRQ_ENABLE;
  assign hit_doorbell   = apb_paddr == ADDR_DOORBELL;

  assign hit_pattern    = apb_paddr[15:7] == 9'h002 && apb_paddr[1:0] == 2'b00;
  assign hit_scrambling = apb_paddr[15:6] == 10'h008 && apb_paddr[1:0] == 2'b00;
  assign hit_descriptor = apb_paddr[15:12] == 4'h1 && apb_paddr[1:0] == 2'b00;
  assign hit_table      = hit_pattern | hit_scrambling | hit_descriptor;

  // Tables are write-only, so a read there is answered as unmapped.
  assign mapped      = hit_register | (hit_table & apb_pwrite);
  assign write_entry = apb_paddr[11:8];

  // Divided-domain copies of the control bits
  logic                    core_enable_host;
  logic                    tables_valid_host;
  logic [DESC_ENTRIES-1:0] desc_valid_host;

  // ==========================================================================
  // Core events into the divided domain
  // ==========================================================================
  // Every core signal that divided-domain state takes is registered on the
  // core side and passes a two-flop synchronizer, so a core reset asserted
  // near a clock edge cannot leave a counter or valid bit half-updated.
  localparam int EVENT_BITS = 4 + 4 + 4 + 1 + SLOT_BITS + 8 + 2;

  logic [EVENT_BITS-1:0]        event_core;
  logic [1:0][EVENT_BITS-1:0]   event_sync;
  logic [1:0][DESC_ENTRIES-1:0] held_sync;
  logic [DESC_ENTRIES-1:0]      held_last;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
      event_core <= '0;
    else
      event_core <= {slot_done, slot_aborted, abort_idle, drop_word, ecc_corrected, ecc_failed,
                     abort_valid, abort_slot, abort_cause, status_busy, status_input_open};
  end

  always_ff @(posedge clk or negedge rst_div_core_n) begin
    if (!rst_div_core_n) begin
      event_sync[0] <= '0;
      event_sync[1] <= '0;
      held_sync[0]  <= '0;
      held_sync[1]  <= '0;
      held_last     <= '0;
    end else begin
      event_sync[0] <= event_core;
      event_sync[1] <= event_sync[0];
      held_sync[0]  <= desc_held;
      held_sync[1]  <= held_sync[0];
      held_last     <= held_sync[1];
    end
  end

  logic                 seen_slot_done;
  logic                 seen_slot_aborted;
  logic                 seen_abort_idle;
  logic                 seen_drop_word;
  logic [3:0]           seen_ecc_corrected;
  logic [3:0]           seen_ecc_failed;
  logic                 seen_abort_valid;
  logic [SLOT_BITS-1:0] seen_abort_slot;
  logic [7:0]           seen_abort_cause;
  logic                 seen_busy;
  logic                 seen_input_open;

  assign {seen_slot_done, seen_slot_aborted, seen_abort_idle, seen_drop_word, seen_ecc_corrected,
          seen_ecc_failed, seen_abort_valid, seen_abort_slot, seen_abort_cause, seen_busy,
          seen_input_open} = event_sync[1];

  // An entry is released when the engine stops holding it, which also
  // covers the open slot's entry at a core reset.
  logic [DESC_ENTRIES-1:0] release_mask;
  logic [DESC_ENTRIES-1:0] valid_after_release;

  assign release_mask        = held_last & ~held_sync[1];
  assign valid_after_release = desc_valid_host & ~release_mask;

  // ==========================================================================
  // Bus writes
  // ==========================================================================
  // Divided-domain registers take a write at the divided edge that ends the
  // access phase. The lock and refusal decisions are made there too, and the
  // core-clock registers of the divided domain apply them in the next core
  // cycle, so that no divided-domain flop depends on div_phase.
  logic tables_writable;
  logic write_access;
  logic table_write_ok;
  logic descriptor_write_ok;

  assign tables_writable     = ~tables_valid_host & ~seen_busy;
  assign write_access        = apb_psel & apb_penable & apb_pwrite & apb_pready;
  assign table_write_ok      = write_access & (hit_pattern | hit_scrambling) & tables_writable;
  assign descriptor_write_ok = write_access & hit_descriptor & ~valid_after_release[write_entry];

  logic        host_write;
  logic        host_doorbell;
  logic [3:0]  host_entry;
  logic [31:0] host_err_clear;
  logic        host_desc_refused;
  logic        host_table_refused;
  logic        host_flush;

  always_ff @(posedge clk_div or negedge rst_div_n) begin
    if (!rst_div_n) begin
      host_write         <= 1'b0;
      host_doorbell      <= 1'b0;
      host_entry         <= '0;
      host_err_clear     <= '0;
      host_desc_refused  <= 1'b0;
      host_table_refused <= 1'b0;
      host_flush         <= 1'b0;
    end else begin
      host_write         <= write_access;
      host_doorbell      <= write_access & hit_doorbell;
      host_entry         <= apb_pwdata[3:0];
      host_err_clear     <= (write_access && hit_err) ? (apb_pwdata & ERR_MASK) : '0;
      host_desc_refused  <= write_access & hit_descriptor & valid_after_release[write_entry];
      host_table_refused <= write_access & (hit_pattern | hit_scrambling) & ~tables_writable;
      host_flush         <= write_access & hit_ctrl & apb_pwdata[2];
    end
  end

  // One core cycle per bus write
  logic host_write_taken;
  logic host_apply;

  always_ff @(posedge clk or negedge rst_div_core_n) begin
    if (!rst_div_core_n) host_write_taken <= 1'b0;
    else                 host_write_taken <= host_write;
  end

  assign host_apply = host_write & ~host_write_taken;

  // ==========================================================================
  // Divided-domain registers
  // ==========================================================================
  logic [31:0]  irq_enable;
  logic [4:0]   pattern      [32];
  logic [30:0]  scrambling_id[16];

  always_ff @(posedge clk_div or negedge rst_div_n) begin
    if (!rst_div_n) begin
      core_enable_host  <= 1'b0;
      tables_valid_host <= 1'b0;
      irq_enable        <= '0;
    end else if (write_access) begin
      if (hit_ctrl) begin
        core_enable_host  <= apb_pwdata[0];
        tables_valid_host <= apb_pwdata[1];
      end
      if (hit_irq_enable)
        irq_enable <= apb_pwdata & ERR_MASK;
    end
  end

  // A write accepted in the last cycles of the clear still lands.
  always_ff @(posedge clk_div) begin
    if (table_clear) begin
      for (int i = 0; i < 32; i++)
        pattern[i] <= '0;
      for (int i = 0; i < 16; i++)
        scrambling_id[i] <= '0;
    end
    if (table_write_ok) begin
      if (hit_pattern)
        pattern[apb_paddr[6:2]] <= apb_pwdata[4:0];
      if (hit_scrambling)
        scrambling_id[apb_paddr[5:2]] <= apb_pwdata[30:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++)
      subblock_pattern[5*i +: 5] = pattern[i];
  end

  // ==========================================================================
  // Descriptor RAM
  // ==========================================================================
  logic        descriptor_rd_en;
  logic [31:0] descriptor_rd_data;

  assign descriptor_rd_en = tbl_rd_en & (tbl_rd_addr[11:10] == 2'b01);

  uci_sram_1r1w #(
    .DEPTH (DESC_ENTRIES * DESC_WORDS),
    .WIDTH (32)
  ) descriptor_ram (
    .wr_clk  (clk_div),
    .wr_en   (descriptor_write_ok),
    .wr_addr (apb_paddr[11:2]),
    .wr_data (apb_pwdata),
    .rd_clk  (clk),
    .rd_en   (descriptor_rd_en),
    .rd_addr (tbl_rd_addr[9:0]),
    .rd_data (descriptor_rd_data)
  );

  // ==========================================================================
  // Table read port
  // ==========================================================================
  logic        read_pending;
  logic        read_descriptor;
  logic [31:0] read_small_table;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pending     <= 1'b0;
      read_descriptor  <= 1'b0;
      read_small_table <= '0;
      tbl_rd_data      <= '0;
    end else begin
      read_pending <= tbl_rd_en;

      if (tbl_rd_en) begin
        read_descriptor  <= descriptor_rd_en;
        read_small_table <= '0;
        if (tbl_rd_addr[11:5] == 7'h02)
          read_small_table <= {27'd0, pattern[tbl_rd_addr[4:0]]};
        else if (tbl_rd_addr[11:4] == 8'h08)
          read_small_table <= {1'b0, scrambling_id[tbl_rd_addr[3:0]]};
      end

      if (read_pending)
        tbl_rd_data <= read_descriptor ? descriptor_rd_data : read_small_table;
    end
  end

  // ==========================================================================
  // Descriptor valid bits
  // ==========================================================================
  // A release and a DOORBELL of one entry in one cycle: the release acts first.
  logic doorbell_apply;
  logic doorbell_refused;

  assign doorbell_apply   = host_apply & host_doorbell;
  assign doorbell_refused = doorbell_apply & valid_after_release[host_entry];

  always_ff @(posedge clk or negedge rst_div_core_n) begin
    if (!rst_div_core_n)
      desc_valid_host <= '0;
    else if (doorbell_apply)
      desc_valid_host <= valid_after_release | (DESC_ENTRIES'(1) << host_entry);
    else
      desc_valid_host <= valid_after_release;
  end

  // ==========================================================================
  // ERR and irq
  // ==========================================================================
  logic [31:0] err;
  logic [31:0] err_set;
  logic [31:0] err_clear;

  always_comb begin
    err_set = '0;
    err_set[ERR_DESC_BUSY]     = host_apply & host_desc_refused;
    err_set[ERR_TABLE_LOCKED]  = host_apply & host_table_refused;
    err_set[ERR_DOORBELL_BUSY] = doorbell_refused;
    err_set[ERR_ECC_FAILED]    = |seen_ecc_failed;
    err_set[ERR_SLOT_ABORTED]  = seen_slot_aborted;
    err_set[ERR_DONE]          = seen_slot_done;
  end

  assign err_clear = host_apply ? host_err_clear : '0;

  // Set wins over a clear in the same cycle, so no event is lost.
  always_ff @(posedge clk or negedge rst_div_core_n) begin
    if (!rst_div_core_n) begin
      err <= '0;
      irq <= 1'b0;
    end else begin
      err <= (err & ~err_clear) | err_set;
      irq <= |(err & irq_enable);
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [31:0]          slots_done_count;
  logic [31:0]          slots_aborted_count;
  logic [31:0]          abort_idle_count;
  logic [31:0]          drop_words_count;
  logic [31:0]          ecc_corrected_count;
  logic [31:0]          ecc_failed_count;
  logic [SLOT_BITS-1:0] last_abort_slot;
  logic [7:0]           last_abort_cause;

  always_ff @(posedge clk or negedge rst_div_core_n) begin
    if (!rst_div_core_n) begin
      slots_done_count    <= '0;
      slots_aborted_count <= '0;
      abort_idle_count    <= '0;
      drop_words_count    <= '0;
      ecc_corrected_count <= '0;
      ecc_failed_count    <= '0;
      last_abort_slot     <= '0;
      last_abort_cause    <= '0;
    end else begin
      slots_done_count    <= slots_done_count    + 32'(seen_slot_done);
      slots_aborted_count <= slots_aborted_count + 32'(seen_slot_aborted);
      abort_idle_count    <= abort_idle_count    + 32'(seen_abort_idle);
      drop_words_count    <= drop_words_count    + 32'(seen_drop_word);
      ecc_corrected_count <= ecc_corrected_count + 32'(seen_ecc_corrected);
      ecc_failed_count    <= ecc_failed_count    + 32'(seen_ecc_failed);
      if (seen_abort_valid) begin
        last_abort_slot  <= seen_abort_slot;
        last_abort_cause <= seen_abort_cause;
      end
    end
  end

  // ==========================================================================
  // Core view of the control bits
  // ==========================================================================
  // The core never reads a divided-domain flop directly. CTRL, DESC_VALID
  // and FLUSH reach it through two-flop synchronizers on the core clock.
  logic [1:0][1:0]              control_sync;
  logic [1:0][DESC_ENTRIES-1:0] valid_sync;
  logic [1:0]                   flush_sync;
  logic                         flush_last;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      control_sync[0] <= '0;
      control_sync[1] <= '0;
      valid_sync[0]   <= '0;
      valid_sync[1]   <= '0;
      flush_sync      <= '0;
      flush_last      <= 1'b0;
      ctrl_flush      <= 1'b0;
    end else begin
      control_sync[0] <= {tables_valid_host, core_enable_host};
      control_sync[1] <= control_sync[0];
      valid_sync[0]   <= desc_valid_host;
      valid_sync[1]   <= valid_sync[0];
      flush_sync      <= {flush_sync[0], host_flush};
      flush_last      <= flush_sync[1];
      ctrl_flush      <= flush_sync[1] & ~flush_last;
    end
  end

  // A CTRL write that clears ENABLE or TABLES_VALID is decoded from the bus
  // pins and masks the bit for the three cycles that the synchronizer still
  // shows it. The core thus stops admitting in the cycle after the write, as
  // the lock of the tables assumes. A set bit arrives three cycles late.
  logic            bus_write_edge;
  logic [1:0]      control_clear;
  logic [1:0][1:0] control_clear_last;

  assign bus_write_edge = apb_psel & apb_penable & apb_pwrite & div_phase;
  assign control_clear  = (bus_write_edge && hit_ctrl) ? ~apb_pwdata[1:0] : 2'b00;

  // A DOORBELL shows at once in the same way, so that a slot sent right after
  // it is not taken for NODESC. A refused DOORBELL finds the bit already set.
  localparam int DOORBELL_DELAY = 3;

  logic [DESC_ENTRIES-1:0]                     doorbell_now;
  logic [DOORBELL_DELAY-1:0][DESC_ENTRIES-1:0] doorbell_recent;
  logic [DESC_ENTRIES-1:0]                     doorbell_shown;

  assign doorbell_now = (bus_write_edge && hit_doorbell) ? DESC_ENTRIES'(1) << apb_pwdata[3:0] : '0;

  // Entries released by the engine stay masked until the divided side has
  // cleared them and the synchronizer shows it, six cycles at most.
  localparam int RELEASE_DELAY = 5;

  logic [RELEASE_DELAY-1:0]      release_recent;
  logic [RELEASE_DELAY-1:0][3:0] release_recent_entry;
  logic [DESC_ENTRIES-1:0]       release_hidden;

  always_comb begin
    doorbell_shown = doorbell_now;
    for (int stage = 0; stage < DOORBELL_DELAY; stage++)
      doorbell_shown |= doorbell_recent[stage];

    release_hidden = desc_release ? (DESC_ENTRIES'(1) << desc_release_entry) : '0;
    for (int stage = 0; stage < RELEASE_DELAY; stage++)
      if (release_recent[stage])
        release_hidden |= DESC_ENTRIES'(1) << release_recent_entry[stage];
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      control_clear_last   <= '0;
      doorbell_recent      <= '0;
      release_recent       <= '0;
      release_recent_entry <= '0;
      tables_valid         <= 1'b0;
      core_enable          <= 1'b0;
      desc_valid           <= '0;
    end else begin
      control_clear_last   <= {control_clear_last[0], control_clear};
      doorbell_recent      <= {doorbell_recent[DOORBELL_DELAY-2:0], doorbell_now};
      release_recent       <= {release_recent[RELEASE_DELAY-2:0], desc_release};
      release_recent_entry <= {release_recent_entry[RELEASE_DELAY-2:0], desc_release_entry};
      desc_valid           <= (valid_sync[1] & ~release_hidden) | doorbell_shown;

      {tables_valid, core_enable} <= control_sync[1] & ~control_clear
                                   & ~control_clear_last[0] & ~control_clear_last[1];
    end
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================
  always_comb begin
    hit_register = 1'b1;
    read_value   = '0;
    case (apb_paddr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CTRL:          read_value = {30'd0, tables_valid_host, core_enable_host};
      ADDR_STATUS:        read_value = {29'd0, seen_input_open, tables_valid_host, seen_busy};
      ADDR_ERR:           read_value = err;
      ADDR_IRQ_ENABLE:    read_value = irq_enable;
      ADDR_DOORBELL:      read_value = '0;
      ADDR_DESC_VALID:    read_value = {{(32 - DESC_ENTRIES){1'b0}}, desc_valid_host};
      ADDR_SLOTS_DONE:    read_value = slots_done_count;
      ADDR_SLOTS_ABORTED: read_value = slots_aborted_count;
      ADDR_ABORT_IDLE:    read_value = abort_idle_count;
      ADDR_DROP_WORDS:    read_value = drop_words_count;
      ADDR_ECC_CORRECTED: read_value = ecc_corrected_count;
      ADDR_ECC_FAILED:    read_value = ecc_failed_count;
      ADDR_LAST_ABORT:    read_value = {16'd0, last_abort_cause, last_abort_slot};
      default:            hit_register = 1'b0;
    endcase
  end

  // Read data and the error flag are sampled on every divided edge of a
  // transfer that does not complete there, so an access held by reset still
  // returns current data once apb_pready rises.
  always_ff @(posedge clk_div or negedge rst_div_n) begin
    if (!rst_div_n) begin
      apb_pready  <= 1'b0;
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= div_running;
      if (apb_psel && !(apb_penable && apb_pready)) begin
        apb_prdata  <= (apb_pwrite || !mapped) ? 32'd0 : read_value;
        apb_pslverr <= ~mapped;
      end
    end
  end

endmodule
