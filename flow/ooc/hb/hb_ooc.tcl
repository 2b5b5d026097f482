# ============================================================================
# hb_ooc.tcl : out-of-context synthesis of a host-side unit
# ============================================================================

yosys -import

set unit $::env(HB_UNIT)
set out  $::env(HB_OOC)

read_verilog -sv -lib rtl/wrappers/fpga/uci_clock_gate.sv

if {$unit eq "registers"} {
  set top hb_registers_ooc
  read_slang --top $top rtl/pkg/uci_pkg.sv \
    rtl/wrappers/fpga/uci_sram_1r1w.sv rtl/wrappers/fpga/uci_clock_divider.sv \
    rtl/subsystem/uci_registers.sv flow/ooc/hb/hb_registers_ooc.sv
} elseif {$unit eq "writer"} {
  set top trace_writer
  read_slang --top $top rtl/shell/link_sync.sv rtl/shell/link_reset_sync.sv \
    rtl/shell/link_pulse_sync.sv rtl/shell/link_handshake.sv rtl/shell/trace_writer.sv
} else {
  set top usb_bridge
  read_slang --top $top rtl/shell/usb_bridge.sv flow/ooc/hb/oddrx1f_ooc.sv
}

hierarchy -top $top
yosys proc
flatten
opt_clean
gated_clock_to_enable

# Out of context there is no I/O cell, so the DQ tristate becomes plain logic
if {$unit eq "bridge"} { tribuf -formal }

synth_ecp5 -nowidelut -top $top

# The pin registers cannot go into I/O cells without I/O cells
if {$unit eq "bridge"} { setattr -unset syn_useioff }
tee -o $out/utilization.txt stat
write_json $out/$top.json
