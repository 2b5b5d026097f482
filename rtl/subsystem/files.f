rtl/subsystem/uci_secded.sv
rtl/subsystem/uci_pe_pkg.sv
rtl/subsystem/uci_pe_divider.sv
rtl/subsystem/uci_pe_planner.sv
rtl/subsystem/uci_pe_field_stage.sv
rtl/subsystem/uci_pe_expander.sv
rtl/subsystem/uci_pe_descrambler.sv
rtl/subsystem/uci_position_engine.sv
rtl/subsystem/uci_crossbar.sv
rtl/subsystem/uci_data_ring.sv
rtl/subsystem/uci_field_buffer.sv
rtl/subsystem/uci_fu_fold.sv
rtl/subsystem/uci_fu_core.sv
rtl/subsystem/uci_field_unit.sv
rtl/subsystem/uci_small_fold.sv
rtl/subsystem/uci_record_mux.sv
rtl/subsystem/uci_registers.sv
rtl/subsystem/uci_trace_tap.sv
rtl/subsystem/uci_subsystem.sv
