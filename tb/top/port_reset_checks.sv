// ============================================================================
// port_reset_checks.sv : no port transfer while its domain is in reset
// ============================================================================

module port_reset_checks (
  input logic clk_core,
  input logic clk_sdram,
  input logic clk_bridge,
  input logic rx_sclk,
  input logic tx_sclk,
  input logic div_phase,

  input logic rst_core_n,
  input logic rst_div_n,
  input logic rst_div_sync_n,
  input logic rst_sdram_n,
  input logic rst_bridge_n,
  input logic rst_rx_n,
  input logic rst_tx_n,
  input logic rst_frame_n,
  input logic rst_link_bridge_n,
  input logic rst_link_core_n,
  input logic ctrl_ready,

  input logic beat_valid,
  input logic link_valid,
  input logic link_ready,
  input logic stim_valid,
  input logic stim_ready,
  input logic out_valid,
  input logic out_ready,
  input logic frame_load,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pready,
  input logic ent_valid,
  input logic ent_ready,
  input logic req_valid,
  input logic req_ready,
  input logic mem_read_valid,
  input logic mem_read_ready,
  input logic host_push
);

  import tb_top_pkg::*;

  // --------------------------------------------------------------------------
  // Ports and the resets behind them
  // --------------------------------------------------------------------------
  localparam int PORTS = 9;

  function automatic string port_name(input int port);
    case (port)
      0:       return "deframer to speed bridge";
      1:       return "speed bridge to subsystem";
      2:       return "stimulus FIFO to subsystem";
      3:       return "subsystem to link_tx";
      4:       return "egress FIFO to framer";
      5:       return "bridge to APB";
      6:       return "trace capture to writer";
      7:       return "writer to SDRAM controller";
      8:       return "SDRAM read data to bridge";
      default: return "USB pins to host word FIFO";
    endcase
  endfunction

  int  cycles_in_reset [PORTS + 1];
  int  firings         [PORTS + 1];
  bit  reported        [PORTS + 1];

  function automatic void sample(input int port, input bit in_reset, input bit transfer);
    if (!in_reset) return;
    cycles_in_reset[port]++;
    if (!transfer) return;
    firings[port]++;
    if (!reported[port]) begin
      reported[port] = 1'b1;
      fail($sformatf("port check: %s accepted a transfer while its domain was in reset",
                     port_name(port)));
    end
  endfunction

  // --------------------------------------------------------------------------
  // rx_sclk
  // --------------------------------------------------------------------------
  always @(posedge rx_sclk)
    sample(0, !rst_rx_n, beat_valid);

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------
  // The APB is sampled on div_phase cycles, at the divided edges. Its
  // domain counts as in reset until the synchronized release of the
  // subsystem's own divided reset.
  always @(posedge clk_core) begin
    sample(1, !rst_core_n, link_valid && link_ready);
    sample(2, !rst_core_n || !rst_link_core_n, stim_valid && stim_ready);
    sample(3, !rst_core_n, out_valid && out_ready);
    if (div_phase)
      sample(5, !rst_core_n || !rst_div_n || !rst_div_sync_n,
             apb_psel && apb_penable && apb_pready);
    sample(8, !rst_core_n || !rst_bridge_n, mem_read_valid && mem_read_ready);
  end

  // --------------------------------------------------------------------------
  // tx_sclk
  // --------------------------------------------------------------------------
  always @(posedge tx_sclk)
    sample(4, !rst_tx_n || !rst_frame_n, frame_load);

  // --------------------------------------------------------------------------
  // SDRAM clock
  // --------------------------------------------------------------------------
  // The controller counts as in reset until its power-up sequence is done.
  always @(posedge clk_sdram) begin
    sample(6, !rst_sdram_n || !ctrl_ready, ent_valid && ent_ready);
    sample(7, !rst_sdram_n || !ctrl_ready, req_valid && req_ready);
  end

  // --------------------------------------------------------------------------
  // Bridge clock
  // --------------------------------------------------------------------------
  always @(posedge clk_bridge)
    sample(PORTS, !rst_bridge_n || !rst_link_bridge_n, host_push);

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------
  // Right-aligned to width, or left-aligned to -width
  function automatic string pad(input string text, input int width);
    string result;
    result = text;
    while (result.len() < (width < 0 ? -width : width))
      result = (width < 0) ? {result, " "} : {" ", result};
    return result;
  endfunction

  // Called by the bench before its verdict
  function automatic void summary();
    $display("");
    $display("Port reset checks               cycles in reset   transfers");
    for (int port = 0; port <= PORTS; port++)
      $display("  %s%s%s", pad(port_name(port), -30), pad($sformatf("%0d", cycles_in_reset[port]), 15),
               pad($sformatf("%0d", firings[port]), 12));
  endfunction

endmodule

// ============================================================================
// Bind into the image top level
// ============================================================================
bind canoas_top port_reset_checks u_port_reset_checks (
  .clk_core          (clk_core),
  .clk_sdram         (clk_sdram),
  .clk_bridge        (clk_bridge),
  .rx_sclk           (rx_sclk),
  .tx_sclk           (tx_sclk),
  .div_phase         (div_phase),
  .rst_core_n        (rst_core_n),
  .rst_div_n         (rst_div_n),
  .rst_div_sync_n    (u_subsystem.rst_div_sync_n),
  .rst_sdram_n       (rst_sdram_n),
  .rst_bridge_n      (rst_bridge_n),
  .rst_rx_n          (rst_rx_n),
  .rst_tx_n          (rst_tx_n),
  .rst_frame_n       (u_link_tx.rst_frame_n),
  .rst_link_bridge_n (u_usb_bridge.rst_link_bridge_n),
  .rst_link_core_n   (u_usb_bridge.rst_link_core_n),
  .ctrl_ready        (ctrl_ready),
  .beat_valid        (u_link_rx.u_bridge.beat_valid),
  .link_valid        (link_valid),
  .link_ready        (link_ready),
  .stim_valid        (stim_valid),
  .stim_ready        (stim_ready),
  .out_valid         (out_valid),
  .out_ready         (out_ready),
  .frame_load        (u_link_tx.load_word),
  .apb_psel          (apb_psel),
  .apb_penable       (apb_penable),
  .apb_pready        (apb_pready),
  .ent_valid         (ent_valid),
  .ent_ready         (ent_ready),
  .req_valid         (req_valid),
  .req_ready         (req_ready),
  .mem_read_valid    (mem_read_valid),
  .mem_read_ready    (mem_read_ready),
  .host_push         (u_usb_bridge.rx_push)
);
