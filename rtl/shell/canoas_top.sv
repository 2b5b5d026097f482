// ============================================================================
// canoas_top.sv : image top level of the UCI prototype
// ============================================================================

module canoas_top #(
  parameter int RING_WORDS = 1 << 24
) (
  input  logic        CLK25,
  input  logic        RESET_N,
  output logic        STATUS,

  input  logic        RX_CLK,
  input  logic [9:0]  RX_D,
  output logic        RX_CRD,

  output logic        TX_CLK,
  output logic [10:0] TX_D,
  input  logic        TX_CRD,

  inout  wire  [31:0] USB_DQ,
  output logic        USB_PCLK,
  output logic        USB_SLWR_N,
  output logic        USB_SLRD_N,
  output logic        USB_SLOE_N,
  output logic        USB_PKTEND_N,
  output logic        USB_A0,
  input  logic        USB_FLAGA,
  input  logic        USB_FLAGB,

  inout  wire  [31:0] SDRAM_DQ,
  output logic [12:0] SDRAM_A,
  output logic [1:0]  SDRAM_BA,
  output logic        SDRAM_CLK,
  output logic        SDRAM_CKE,
  output logic        SDRAM_CS_N,
  output logic        SDRAM_RAS_N,
  output logic        SDRAM_CAS_N,
  output logic        SDRAM_WE_N
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_core;
  logic clk_sdram;
  logic clk_sdram_ext;
  logic clk_bridge;
  logic tx_eclk;
  logic tx_eclk90;
  logic tx_sclk;
  logic rx_eclk;
  logic rx_sclk;

  logic rst_core_n;
  logic rst_div_n;
  logic rst_sdram_n;
  logic rst_bridge_n;
  logic rst_tx_n;
  logic rst_rx_n;
  logic plls_locked;

  clock_reset u_clock_reset (
    .clk25           (CLK25),
    .reset_pin_n     (RESET_N),
    .rx_clk_pin      (RX_CLK),
    .clk_core        (clk_core),
    .clk_sdram       (clk_sdram),
    .clk_sdram_ext   (clk_sdram_ext),
    .clk_bridge      (clk_bridge),
    .tx_eclk         (tx_eclk),
    .tx_eclk90       (tx_eclk90),
    .tx_sclk         (tx_sclk),
    .rx_eclk         (rx_eclk),
    .rx_sclk         (rx_sclk),
    .rst_core_n      (rst_core_n),
    .rst_div_n       (rst_div_n),
    .rst_sdram_n     (rst_sdram_n),
    .rst_bridge_n    (rst_bridge_n),
    .rst_tx_n        (rst_tx_n),
    .rst_rx_n        (rst_rx_n),
    .plls_locked     (plls_locked)
  );

  // --------------------------------------------------------------------------
  // Ingress link
  // --------------------------------------------------------------------------
  logic         link_valid;
  logic         link_ready;
  logic [127:0] link_llr;
  logic [4:0]   link_count;
  logic         link_sos;
  logic [7:0]   link_slot;
  logic         link_eosym;
  logic         link_abort;
  logic [1:0]   rx_state;
  logic         rx_clock_active;
  logic [31:0]  rx_losses;
  logic [31:0]  rx_frame_errors;
  logic         rx_retrain;

  link_rx u_link_rx (
    .rx_eclk         (rx_eclk),
    .rx_sclk         (rx_sclk),
    .rst_rx_n        (rst_rx_n),
    .clk             (clk_core),
    .rst_core_n      (rst_core_n),
    .rx_data         (RX_D),
    .rx_credit       (RX_CRD),
    .in_valid        (link_valid),
    .in_ready        (link_ready),
    .in_llr          (link_llr),
    .in_count        (link_count),
    .in_sos          (link_sos),
    .in_slot         (link_slot),
    .in_eosym        (link_eosym),
    .in_abort        (link_abort),
    .retrain         (rx_retrain),
    .link_state      (rx_state),
    .clock_active    (rx_clock_active),
    .losses          (rx_losses),
    .frame_errors    (rx_frame_errors)
  );

  // --------------------------------------------------------------------------
  // Host bridge and shell registers
  // --------------------------------------------------------------------------
  logic         div_phase;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  logic         stim_valid;
  logic         stim_ready;
  logic [127:0] stim_llr;
  logic [4:0]   stim_count;
  logic         stim_sos;
  logic [7:0]   stim_slot;
  logic         stim_eosym;
  logic         stimulus;

  logic [1:0]   tx_state;
  logic [31:0]  tx_retrains;
  logic         tx_retrain;

  logic         trace_enable;
  logic         trace_restart;
  logic         trace_ready;
  logic         trace_wrapped;
  logic         trace_idle;
  logic [23:0]  trace_pointer;
  logic [31:0]  trace_drop_last;
  logic [31:0]  trace_overflow;
  logic [255:0] trace_dropped;

  logic         trig_ctrl_write;
  logic         trig_pre_write;
  logic [23:0]  trig_write_data;
  logic [31:0]  trig_ctrl;
  logic [31:0]  trig_pre;
  logic [31:0]  trig_status;
  logic [31:0]  trig_window;
  logic         trig_rd_en;
  logic [13:0]  trig_rd_addr;
  logic [31:0]  trig_rd_data;

  logic         mem_read_start;
  logic [23:0]  mem_read_address;
  logic [11:0]  mem_read_length;
  logic         mem_read_valid;
  logic         mem_read_ready;
  logic [31:0]  mem_read_data;

  usb_bridge u_usb_bridge (
    .clk_bridge      (clk_bridge),
    .rst_bridge_n    (rst_bridge_n),
    .usb_dq          (USB_DQ),
    .usb_pclk        (USB_PCLK),
    .usb_slwr_n      (USB_SLWR_N),
    .usb_slrd_n      (USB_SLRD_N),
    .usb_sloe_n      (USB_SLOE_N),
    .usb_pktend_n    (USB_PKTEND_N),
    .usb_a0          (USB_A0),
    .usb_flaga       (USB_FLAGA),
    .usb_flagb       (USB_FLAGB),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .div_phase       (div_phase),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .stim_valid      (stim_valid),
    .stim_ready      (stim_ready),
    .stim_llr        (stim_llr),
    .stim_count      (stim_count),
    .stim_sos        (stim_sos),
    .stim_slot       (stim_slot),
    .stim_eosym      (stim_eosym),
    .stimulus        (stimulus),
    .rx_retrain      (rx_retrain),
    .tx_retrain      (tx_retrain),
    .link_status     ({rx_clock_active, tx_state, rx_state}),
    .rx_losses       (rx_losses),
    .rx_frame_errors (rx_frame_errors),
    .tx_retrains     (tx_retrains),
    .trace_enable    (trace_enable),
    .trace_restart   (trace_restart),
    .trace_ready     (trace_ready),
    .trace_wrapped   (trace_wrapped),
    .trace_idle      (trace_idle),
    .trace_pointer   (trace_pointer),
    .trace_drop_last (trace_drop_last),
    .trace_overflow  (trace_overflow),
    .trace_dropped   (trace_dropped),
    .trig_ctrl_write (trig_ctrl_write),
    .trig_pre_write  (trig_pre_write),
    .trig_write_data (trig_write_data),
    .trig_ctrl       (trig_ctrl),
    .trig_pre        (trig_pre),
    .trig_status     (trig_status),
    .trig_window     (trig_window),
    .mem_read_start  (mem_read_start),
    .mem_read_address(mem_read_address),
    .mem_read_length (mem_read_length),
    .mem_read_valid  (mem_read_valid),
    .mem_read_ready  (mem_read_ready),
    .mem_read_data   (mem_read_data),
    .trig_rd_en      (trig_rd_en),
    .trig_rd_addr    (trig_rd_addr),
    .trig_rd_data    (trig_rd_data)
  );

  // --------------------------------------------------------------------------
  // LLR input select
  // --------------------------------------------------------------------------
  // SHELL_CTRL.STIMULUS must be changed only between slots. The link side
  // is held off while the bridge feeds the subsystem.
  logic         sel_valid;
  logic         sel_ready;
  logic [127:0] sel_llr;
  logic [4:0]   sel_count;
  logic         sel_sos;
  logic [7:0]   sel_slot;
  logic         sel_eosym;
  logic         sel_abort;

  assign sel_valid  = stimulus ? stim_valid : link_valid;
  assign sel_llr    = stimulus ? stim_llr   : link_llr;
  assign sel_count  = stimulus ? stim_count : link_count;
  assign sel_sos    = stimulus ? stim_sos   : link_sos;
  assign sel_slot   = stimulus ? stim_slot  : link_slot;
  assign sel_eosym  = stimulus ? stim_eosym : link_eosym;
  assign sel_abort  = !stimulus && link_abort;
  assign stim_ready = stimulus && sel_ready;
  assign link_ready = !stimulus && sel_ready;

  // The selected input reaches the subsystem and the trigger buffer through
  // a register slice
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_llr;
  logic [4:0]   in_count;
  logic         in_sos;
  logic [7:0]   in_slot;
  logic         in_eosym;
  logic         in_abort;

  ingress_slice u_ingress_slice (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .s_valid (sel_valid),
    .s_ready (sel_ready),
    .s_llr   (sel_llr),
    .s_count (sel_count),
    .s_sos   (sel_sos),
    .s_slot  (sel_slot),
    .s_eosym (sel_eosym),
    .s_abort (sel_abort),
    .m_valid (in_valid),
    .m_ready (in_ready),
    .m_llr   (in_llr),
    .m_count (in_count),
    .m_sos   (in_sos),
    .m_slot  (in_slot),
    .m_eosym (in_eosym),
    .m_abort (in_abort)
  );

  // --------------------------------------------------------------------------
  // UCI subsystem
  // --------------------------------------------------------------------------
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_llr;
  logic [4:0]   out_count;
  logic         out_last;
  logic [2:0]   out_type;
  logic [7:0]   out_slot;

  logic         trace_pos_valid;
  logic [127:0] trace_pos;
  logic [14:0]  trace_in_count;
  logic [383:0] trace_in_llr;
  logic         trace_in_sos;
  logic         trace_in_eos;
  logic         trace_in_abort;
  logic [7:0]   trace_in_slot;
  logic [20:0]  trace_in_quota;
  logic         trace_ecc_failed;

  uci_subsystem u_subsystem (
    .clk             (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_div_n       (rst_div_n),
    .scan_enable     (1'b0),
    .div_phase       (div_phase),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_llr          (in_llr),
    .in_count        (in_count),
    .in_sos          (in_sos),
    .in_slot         (in_slot),
    .in_eosym        (in_eosym),
    .in_abort        (in_abort),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_llr         (out_llr),
    .out_count       (out_count),
    .out_last        (out_last),
    .out_type        (out_type),
    .out_slot        (out_slot),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .trace_pos_valid (trace_pos_valid),
    .trace_pos       (trace_pos),
    .trace_in_count  (trace_in_count),
    .trace_in_llr    (trace_in_llr),
    .trace_in_sos    (trace_in_sos),
    .trace_in_eos    (trace_in_eos),
    .trace_in_abort  (trace_in_abort),
    .trace_in_slot   (trace_in_slot),
    .trace_in_quota  (trace_in_quota),
    .trace_ecc_failed(trace_ecc_failed),
    .irq             (irq)
  );

  // --------------------------------------------------------------------------
  // Egress link
  // --------------------------------------------------------------------------
  link_tx u_link_tx (
    .clk             (clk_core),
    .rst_core_n      (rst_core_n),
    .tx_eclk         (tx_eclk),
    .tx_sclk         (tx_sclk),
    .tx_eclk90       (tx_eclk90),
    .rst_tx_n        (rst_tx_n),
    .rec_valid       (out_valid),
    .rec_ready       (out_ready),
    .rec_llr         (out_llr),
    .rec_count       (out_count),
    .rec_last        (out_last),
    .rec_type        (out_type),
    .rec_slot        (out_slot),
    .tx_data         (TX_D),
    .tx_clock        (TX_CLK),
    .tx_credit       (TX_CRD),
    .retrain         (tx_retrain),
    .link_state      (tx_state),
    .retrains        (tx_retrains)
  );

  // --------------------------------------------------------------------------
  // Trace capture
  // --------------------------------------------------------------------------
  logic         ent_valid;
  logic         ent_ready;
  logic [15:0]  ent_tag;
  logic [127:0] ent_data;
  logic         fifo_idle;
  logic         fifo_urgent;
  logic         sdram_ready;

  trace_capture u_trace_capture (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .trace_pos_valid (trace_pos_valid),
    .trace_pos       (trace_pos),
    .trace_in_count  (trace_in_count),
    .trace_in_llr    (trace_in_llr),
    .trace_in_sos    (trace_in_sos),
    .trace_in_eos    (trace_in_eos),
    .trace_in_abort  (trace_in_abort),
    .trace_in_slot   (trace_in_slot),
    .trace_in_quota  (trace_in_quota),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_type        (out_type),
    .out_slot        (out_slot),
    .out_count       (out_count),
    .out_last        (out_last),
    .out_llr         (out_llr),
    .enable          (trace_enable),
    .drop_last       (trace_drop_last),
    .dropped         (trace_dropped),
    .overflow        (trace_overflow),
    .clk_sdram       (clk_sdram),
    .rst_sdram_n     (rst_sdram_n),
    .sdram_ready     (sdram_ready),
    .ent_valid       (ent_valid),
    .ent_ready       (ent_ready),
    .ent_tag         (ent_tag),
    .ent_data        (ent_data),
    .fifo_idle       (fifo_idle),
    .fifo_urgent     (fifo_urgent)
  );

  // --------------------------------------------------------------------------
  // Trace writer and SDRAM controller
  // --------------------------------------------------------------------------
  // The read path of the writer restarts with the bridge as well, so a
  // memory read cut by a bridge reset leaves no words behind.
  logic         rst_host_n;
  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [23:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         rsp_valid;
  logic [31:0]  rsp_rdata;
  logic         ctrl_ready;

  assign rst_host_n = rst_core_n & rst_bridge_n;

  trace_writer #(.RING_WORDS(RING_WORDS)) u_trace_writer (
    .clk_sdram       (clk_sdram),
    .rst_sdram_n     (rst_sdram_n),
    .ent_valid       (ent_valid),
    .ent_ready       (ent_ready),
    .ent_tag         (ent_tag),
    .ent_data        (ent_data),
    .fifo_idle       (fifo_idle),
    .fifo_urgent     (fifo_urgent),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .ctrl_ready      (ctrl_ready),
    .sdram_ready     (sdram_ready),
    .clk_core        (clk_core),
    .rst_core_n      (rst_host_n),
    .restart         (trace_restart),
    .status_ready    (trace_ready),
    .status_wrapped  (trace_wrapped),
    .status_idle     (trace_idle),
    .status_pointer  (trace_pointer),
    .read_start      (mem_read_start),
    .read_address    (mem_read_address),
    .read_length     (mem_read_length),
    .read_valid      (mem_read_valid),
    .read_ready      (mem_read_ready),
    .read_data       (mem_read_data)
  );

  sdram_ctrl u_sdram_ctrl (
    .clk_sdram       (clk_sdram),
    .clk_sdram_ext   (clk_sdram_ext),
    .rst_sdram_n     (rst_sdram_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .ready           (ctrl_ready),
    .sdram_dq        (SDRAM_DQ),
    .sdram_a         (SDRAM_A),
    .sdram_ba        (SDRAM_BA),
    .sdram_cs_n      (SDRAM_CS_N),
    .sdram_ras_n     (SDRAM_RAS_N),
    .sdram_cas_n     (SDRAM_CAS_N),
    .sdram_we_n      (SDRAM_WE_N),
    .sdram_cke       (SDRAM_CKE),
    .sdram_clk       (SDRAM_CLK)
  );

  // --------------------------------------------------------------------------
  // Trigger buffer
  // --------------------------------------------------------------------------
  trigger_buffer u_trigger_buffer (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_llr          (in_llr),
    .in_count        (in_count),
    .in_sos          (in_sos),
    .in_eosym        (in_eosym),
    .in_slot         (in_slot),
    .in_abort        (in_abort),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_type        (out_type),
    .out_llr_byte0   (out_llr[7:0]),
    .trace_ecc_failed(trace_ecc_failed),
    .trig_ctrl_write (trig_ctrl_write),
    .trig_pre_write  (trig_pre_write),
    .reg_wdata       (trig_write_data),
    .trig_ctrl       (trig_ctrl),
    .trig_pre        (trig_pre),
    .trig_status     (trig_status),
    .trig_window     (trig_window),
    .rd_en           (trig_rd_en),
    .rd_addr         (trig_rd_addr),
    .rd_data         (trig_rd_data)
  );

  // --------------------------------------------------------------------------
  // Status pin
  // --------------------------------------------------------------------------
  // High once both PLLs are locked and both links are up.
  (* syn_useioff *) logic status_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      status_q <= 1'b0;
    else
      status_q <= plls_locked && rx_state == 2'd2 && tx_state == 2'd2;
  end

  assign STATUS = status_q;

endmodule
