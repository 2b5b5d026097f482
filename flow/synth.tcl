# ============================================================================
# synth.tcl : full-image synthesis for the LFE5U-85F
# ============================================================================
#
# Run from the repository root through mk/fpga.mk, which loads the pass:
#   yosys -y flow/gated_clock_to_enable.py -p "tcl flow/synth.tcl"

yosys -import

set build [expr {[info exists ::env(FPGA_BUILD)] ? $::env(FPGA_BUILD) : "build/fpga"}]
file mkdir $build

# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------
# The FPGA clock gate comes in as a marked black box so that its instances
# survive elaboration for the conversion below.
read_verilog -sv -lib rtl/wrappers/fpga/uci_clock_gate.sv

# The SDRAM data pins instantiate BB, which cells_bb.v does not declare
read_verilog -lib +/ecp5/cells_io.vh

# The ECP5 primitives go through read_slang as empty modules, because a
# yosys black box would lose their parameters.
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
flatten
opt_clean

# Registers whose output wire carries the replica attribute are copies of
# one register for far-apart loads, so they are kept apart from each other
# (link_rx: one restart register per lane, ten lanes; sdram_ctrl: five pin
# reset stages, its own reset stage, the ready flag and write pointer of the
# write data slots, and one write stage per data byte).
select -assert-count 22 a:replica {%ci1:+[Q]} a:replica %d
setattr -set keep 1 a:replica {%ci1:+[Q]} a:replica %d

# ----------------------------------------------------------------------------
# Gated clocks to enables
# ----------------------------------------------------------------------------
gated_clock_to_enable
select -assert-none t:uci_clock_gate
hierarchy -top canoas_top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Adders and comparisons of up to six bits go to LUTs, because a carry chain
# of the ECP5 needs a feed-in and a feed-out cell, which costs more than the
# LUTs of so short a chain.
synth_ecp5 -nowidelut -top canoas_top -run begin:map_gates
techmap -map +/techmap.v {t:$alu} {r:Y_WIDTH<=6} %i
synth_ecp5 -nowidelut -top canoas_top -run map_gates:

# ----------------------------------------------------------------------------
# Block RAM output registers
# ----------------------------------------------------------------------------
# A DP16KD read without its output register has about 4.1 ns clock-to-out
# against 0.7 ns with it, and the placer can put the fabric register behind
# it far away, so that register is moved into the block RAM.
# The pass is loaded after `yosys -import`, so it is called through yosys.
plugin -i flow/ebr_outreg.py
yosys ebr_outreg
opt_clean

tee -o $build/utilization.txt stat
write_json $build/canoas_top.json
