rtl/subsystem/uci_secded.sv
rtl/subsystem/uci_crossbar.sv
rtl/subsystem/uci_data_ring.sv
rtl/subsystem/uci_small_fold.sv
rtl/subsystem/uci_record_mux.sv
rtl/subsystem/uci_subsystem.sv
