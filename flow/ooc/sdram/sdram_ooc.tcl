# ============================================================================
# sdram_ooc.tcl : out-of-context synthesis of sdram_ctrl or trigger_buffer
# ============================================================================

yosys -import

set unit $::env(SDRAM_UNIT)
set out  $::env(SDRAM_OOC)

# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------
if {$unit eq "sdram_ctrl"} {
  read_slang --top sdram_ctrl flow/ooc/sdram/io_stub.sv \
    rtl/shell/sdram_timer.sv rtl/shell/sdram_dq_pin.sv rtl/shell/sdram_ctrl.sv
} else {
  read_slang --top trigger_buffer rtl/shell/trigger_buffer.sv
}
hierarchy -top $unit

# The pin hierarchy only matters next to real I/O cells
setattr -mod -unset keep_hierarchy
yosys proc
flatten
tribuf -formal

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth_ecp5 -nowidelut -top $unit

# The pin registers cannot go into I/O cells without I/O cells
setattr -unset syn_useioff
tee -o $out/utilization.txt stat
write_json $out/$unit.json
