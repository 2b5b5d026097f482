# ============================================================================
# unit_stat.tcl : per-unit cell counts of the whole image
# ============================================================================
#
# Run from the repository root through mk/fpga.mk (make unit-stat).

yosys -import

set build [expr {[info exists ::env(FPGA_BUILD)] ? $::env(FPGA_BUILD) : "build/fpga"}]
file mkdir $build

# ----------------------------------------------------------------------------
# Front end, as in synth.tcl
# ----------------------------------------------------------------------------
read_verilog -sv -lib rtl/wrappers/fpga/uci_clock_gate.sv
set ecp5_cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_slang --top canoas_top --empty-blackboxes \
  $ecp5_cells \
  rtl/pkg/uci_pkg.sv \
  -f rtl/subsystem/files.f \
  rtl/wrappers/fpga/uci_sram_1r1w.sv \
  rtl/wrappers/fpga/uci_clock_divider.sv \
  -f rtl/shell/files.f
hierarchy -check -top canoas_top
yosys proc

# ----------------------------------------------------------------------------
# Gated clocks to enables, hierarchy kept
# ----------------------------------------------------------------------------
# The conversion works on a flat netlist, so the units are counted with the
# gates left in place. A gate adds no cell of its own to a unit's count.
synth_ecp5 -nowidelut -noflatten -top canoas_top
tee -o $build/unit_stat.txt stat -top canoas_top
