# ============================================================================
# pe_synth.tcl : out-of-context synthesis of the position engine
# ============================================================================

yosys read_slang rtl/pkg/uci_pkg.sv rtl/subsystem/uci_pe_pkg.sv \
  rtl/subsystem/uci_pe_divider.sv rtl/subsystem/uci_pe_planner.sv \
  rtl/subsystem/uci_pe_field_stage.sv rtl/subsystem/uci_pe_descrambler.sv \
  rtl/subsystem/uci_pe_expander.sv rtl/subsystem/uci_position_engine.sv \
  --top uci_position_engine

yosys synth_ecp5 -nowidelut -top uci_position_engine {*}$::env(PE_SYNTH_OPTIONS) \
  -json $::env(PE_OOC)/uci_position_engine.json
yosys tee -o $::env(PE_OOC)/utilization.txt stat
