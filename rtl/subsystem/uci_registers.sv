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

  // ==========================================================================
  // Write strobes
  // ==========================================================================
  // Divided-domain registers take a write at the divided edge that ends the
  // access phase. Core-domain state takes the same write in the core cycle
  // that ends on that edge, so both sides see one event.
  logic                    write_access;
  logic                    core_write;
  logic [DESC_ENTRIES-1:0] release_mask;
  logic [DESC_ENTRIES-1:0] valid_after_release;
  logic                    tables_writable;
  logic                    table_write_ok;
  logic                    descriptor_write_ok;

  assign write_access = apb_psel & apb_penable & apb_pwrite & apb_pready;
  assign core_write   = write_access & div_phase;

  assign release_mask        = desc_release ? (DESC_ENTRIES'(1) << desc_release_entry) : '0;
  assign valid_after_release = desc_valid & ~release_mask;

  assign tables_writable     = ~tables_valid & ~status_busy;
  assign table_write_ok      = write_access & (hit_pattern | hit_scrambling) & tables_writable;
  assign descriptor_write_ok = write_access & hit_descriptor & ~valid_after_release[write_entry];

  // ==========================================================================
  // Divided-domain registers
  // ==========================================================================
  logic [31:0]  irq_enable;
  logic [4:0]   pattern      [32];
  logic [30:0]  scrambling_id[16];

  always_ff @(posedge clk_div or negedge rst_div_n) begin
    if (!rst_div_n) begin
      core_enable  <= 1'b0;
      tables_valid <= 1'b0;
      irq_enable   <= '0;
    end else if (write_access) begin
      if (hit_ctrl) begin
        core_enable  <= apb_pwdata[0];
        tables_valid <= apb_pwdata[1];
      end
      if (hit_irq_enable)
        irq_enable <= apb_pwdata & ERR_MASK;
    end
  end

  always_ff @(posedge clk_div or negedge rst_div_n) begin
    if (!rst_div_n) begin
      for (int i = 0; i < 32; i++)
        pattern[i] <= '0;
      for (int i = 0; i < 16; i++)
        scrambling_id[i] <= '0;
    end else if (table_write_ok) begin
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
  logic doorbell_refused;

  assign doorbell_refused = core_write & hit_doorbell & valid_after_release[apb_pwdata[3:0]];

  always_ff @(posedge clk or negedge rst_div_core_n) begin
    if (!rst_div_core_n)
      desc_valid <= '0;
    else if (core_write && hit_doorbell)
      desc_valid <= valid_after_release | (DESC_ENTRIES'(1) << apb_pwdata[3:0]);
    else
      desc_valid <= valid_after_release;
  end

  // ==========================================================================
  // ERR and irq
  // ==========================================================================
  logic [31:0] err;
  logic [31:0] err_set;
  logic [31:0] err_clear;

  always_comb begin
    err_set = '0;
    err_set[ERR_DESC_BUSY]     = core_write & hit_descriptor & valid_after_release[write_entry];
    err_set[ERR_TABLE_LOCKED]  = core_write & (hit_pattern | hit_scrambling) & ~tables_writable;
    err_set[ERR_DOORBELL_BUSY] = doorbell_refused;
    err_set[ERR_ECC_FAILED]    = |ecc_failed;
    err_set[ERR_SLOT_ABORTED]  = slot_aborted;
    err_set[ERR_DONE]          = slot_done;
  end

  assign err_clear = (core_write && hit_err) ? (apb_pwdata & ERR_MASK) : '0;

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
      last_abort_slot    <= '0;
      last_abort_cause   <= '0;
    end else begin
      slots_done_count    <= slots_done_count    + 32'(slot_done);
      slots_aborted_count <= slots_aborted_count + 32'(slot_aborted);
      abort_idle_count    <= abort_idle_count    + 32'(abort_idle);
      drop_words_count    <= drop_words_count    + 32'(drop_word);
      ecc_corrected_count <= ecc_corrected_count + 32'(ecc_corrected);
      ecc_failed_count    <= ecc_failed_count    + 32'(ecc_failed);
      if (abort_valid) begin
        last_abort_slot  <= abort_slot;
        last_abort_cause <= abort_cause;
      end
    end
  end

  // ==========================================================================
  // Flush request
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
      ctrl_flush <= 1'b0;
    else
      ctrl_flush <= core_write & hit_ctrl & apb_pwdata[2];
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================
  always_comb begin
    hit_register = 1'b1;
    read_value   = '0;
    case (apb_paddr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CTRL:          read_value = {30'd0, tables_valid, core_enable};
      ADDR_STATUS:        read_value = {29'd0, status_input_open, tables_valid, status_busy};
      ADDR_ERR:           read_value = err;
      ADDR_IRQ_ENABLE:    read_value = irq_enable;
      ADDR_DOORBELL:      read_value = '0;
      ADDR_DESC_VALID:    read_value = {{(32 - DESC_ENTRIES){1'b0}}, desc_valid};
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
