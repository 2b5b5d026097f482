rtl/shell/link_pkg.sv
rtl/shell/link_reset_sync.sv
rtl/shell/link_pulse_sync.sv
rtl/shell/link_sync.sv
rtl/shell/link_handshake.sv
rtl/shell/credit_rx.sv
rtl/shell/credit_tx.sv
rtl/shell/speed_bridge.sv
rtl/shell/ingress_slice.sv
rtl/shell/link_rx_lane.sv
rtl/shell/link_rx_deskew.sv
rtl/shell/link_rx_decode.sv
rtl/shell/link_rx.sv
rtl/shell/link_tx_lane.sv
rtl/shell/link_tx.sv
rtl/shell/clock_reset.sv
rtl/shell/sdram_timer.sv
rtl/shell/sdram_dq_pin.sv
rtl/shell/sdram_ctrl.sv
rtl/shell/trigger_buffer.sv
rtl/shell/usb_bridge.sv
rtl/shell/trace_capture.sv
rtl/shell/trace_writer.sv
rtl/shell/canoas_top.sv
