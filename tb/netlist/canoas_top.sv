// ============================================================================
// canoas_top.sv : netlist stand-in for the top level under tb_top
// ============================================================================

module canoas_top #(
  parameter int RING_WORDS = 1 << 24
) (
  input  wire        CLK25,
  input  wire        RESET_N,
  output wire        STATUS,

  input  wire        RX_CLK,
  input  wire [9:0]  RX_D,
  output wire        RX_CRD,

  output wire        TX_CLK,
  output wire [10:0] TX_D,
  input  wire        TX_CRD,

  inout  wire [31:0] USB_DQ,
  output wire        USB_PCLK,
  output wire        USB_SLWR_N,
  output wire        USB_SLRD_N,
  output wire        USB_SLOE_N,
  output wire        USB_PKTEND_N,
  output wire        USB_A0,
  input  wire        USB_FLAGA,
  input  wire        USB_FLAGB,

  inout  wire [31:0] SDRAM_DQ,
  output wire [12:0] SDRAM_A,
  output wire [1:0]  SDRAM_BA,
  output wire        SDRAM_CLK,
  output wire        SDRAM_CKE,
  output wire        SDRAM_CS_N,
  output wire        SDRAM_RAS_N,
  output wire        SDRAM_CAS_N,
  output wire        SDRAM_WE_N
);

  canoas_top_netlist u_netlist (.*);

  // --------------------------------------------------------------------------
  // Nets that tb_top probes
  // --------------------------------------------------------------------------
  // Synthesis keeps clk_core and in_slot. The other probed nets were merged
  // into LUTs, so they are held low here. tb_top uses them only for the
  // starting condition of retrain_nonempty and for +debug messages, never in
  // the short case.
  wire       clk_core = u_netlist.clk_core;
  wire [7:0] in_slot  = u_netlist.in_slot;
  wire       in_valid = 1'b0;
  wire       in_ready = 1'b0;
  wire       in_sos   = 1'b0;
  wire       in_eosym = 1'b0;
  wire [4:0] in_count = 5'd0;

  // Trigger run probes, also held low. The trigger run is not run on the
  // netlist, because its ABORT trigger and word counts need them.
  wire         out_valid        = 1'b0;
  wire         out_ready        = 1'b0;
  wire [2:0]   out_type         = 3'd0;
  wire [127:0] out_llr          = '0;
  wire         trace_ecc_failed = 1'b0;

  netlist_link_rx_probes u_link_rx ();

endmodule

module netlist_link_rx_probes;

  wire rx_overflow     = 1'b0;
  wire frame_error_rx  = 1'b0;
  wire deskew_overflow = 1'b0;

endmodule
