# ============================================================================
# subsystem.mk : subsystem lint, smoke bench and crossbar timing runs
# ============================================================================

XB_BUILD      := $(BUILD)/xb
XB_VIEW       ?= asic
XB_SEEDS      ?= 1 2 3 4
XB_PNR_SEED   ?= 1
XB_FREQ       ?= 66.67

XB_SUBSYSTEM_FILES := $(shell grep -v '^\s*\(#\|$$\)' rtl/subsystem/files.f)
XB_WRAPPERS      = $(wildcard rtl/wrappers/$(XB_VIEW)/*.sv)

XB_UNITS := uci_crossbar uci_data_ring uci_small_fold uci_record_mux

XB_SMOKE_SOURCES := rtl/pkg/uci_pkg.sv $(XB_WRAPPERS) rtl/subsystem/uci_secded.sv \
  rtl/subsystem/uci_crossbar.sv rtl/subsystem/uci_data_ring.sv \
  rtl/subsystem/uci_small_fold.sv rtl/subsystem/uci_record_mux.sv \
  tb/smoke/subsystem/tb_xb_smoke.sv

.PHONY: subsystem-lint subsystem-smoke xb-ooc
.SECONDARY:

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
subsystem-lint:
	@for unit in $(XB_UNITS); do \
	  echo "lint $$unit"; \
	  verilator --lint-only -Wall tb/smoke/subsystem/lint.vlt rtl/pkg/uci_pkg.sv \
	    rtl/wrappers/asic/*.sv rtl/subsystem/uci_secded.sv rtl/subsystem/$$unit.sv \
	    --top-module $$unit || exit 1; \
	done
	@for view in asic fpga; do \
	  echo "lint uci_subsystem, $$view wrappers"; \
	  verilator --lint-only -Wall tb/smoke/subsystem/lint.vlt \
	    rtl/pkg/uci_pkg.sv rtl/wrappers/$$view/*.sv $(XB_SUBSYSTEM_FILES) \
	    --top-module uci_subsystem || exit 1; \
	done

# ----------------------------------------------------------------------------
# Smoke bench
# ----------------------------------------------------------------------------
$(XB_BUILD)/smoke_$(XB_VIEW)/Vtb_xb_smoke: $(XB_SMOKE_SOURCES)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_xb_smoke -Mdir $(@D) -j 2 $(XB_SMOKE_SOURCES) > $(@D)/build.log

subsystem-smoke: $(XB_BUILD)/smoke_$(XB_VIEW)/Vtb_xb_smoke
	@for seed in $(XB_SEEDS); do \
	  $< +seed=$$seed | grep -v '^-' > $(XB_BUILD)/smoke_$(XB_VIEW)/seed_$$seed.log; \
	  tail -2 $(XB_BUILD)/smoke_$(XB_VIEW)/seed_$$seed.log; \
	  grep -qx '1 passed, 0 failed' $(XB_BUILD)/smoke_$(XB_VIEW)/seed_$$seed.log || exit 1; \
	done
	$< +seed=9 +slots=40 +words=600 +stall=70 +abort=30 | grep -v '^-' > $(XB_BUILD)/smoke_$(XB_VIEW)/long.log
	@tail -2 $(XB_BUILD)/smoke_$(XB_VIEW)/long.log
	@grep -qx '1 passed, 0 failed' $(XB_BUILD)/smoke_$(XB_VIEW)/long.log
	$< +seed=11 +flush=20 | grep -v '^-' > $(XB_BUILD)/smoke_$(XB_VIEW)/flush.log
	@tail -2 $(XB_BUILD)/smoke_$(XB_VIEW)/flush.log
	@grep -qx '1 passed, 0 failed' $(XB_BUILD)/smoke_$(XB_VIEW)/flush.log
	$< +seed=12 +ecc=50 | grep -v '^-' > $(XB_BUILD)/smoke_$(XB_VIEW)/ecc.log
	@tail -3 $(XB_BUILD)/smoke_$(XB_VIEW)/ecc.log
	@grep -qx '1 passed, 0 failed' $(XB_BUILD)/smoke_$(XB_VIEW)/ecc.log
	$< +seed=13 +data_only=1 +stall=0 +out_stall=90 +slots=40 +words=600 | grep -v '^-' \
	  > $(XB_BUILD)/smoke_$(XB_VIEW)/full.log
	@tail -2 $(XB_BUILD)/smoke_$(XB_VIEW)/full.log
	@grep -qx '1 passed, 0 failed' $(XB_BUILD)/smoke_$(XB_VIEW)/full.log

# ----------------------------------------------------------------------------
# Out-of-context timing
# ----------------------------------------------------------------------------
# The gated-clock pass runs as in the image build, so the gate enable of the
# fold is timed as the clock enable of its flops.
$(XB_BUILD)/ooc/%.json: rtl/subsystem/%.sv rtl/pkg/uci_pkg.sv flow/gated_clock_to_enable.py
	mkdir -p $(@D)
	yosys -q -l $(XB_BUILD)/ooc/$*_synth.log -y flow/gated_clock_to_enable.py -p " \
	  read_verilog -sv -lib rtl/wrappers/fpga/uci_clock_gate.sv; \
	  read_slang --top $* rtl/pkg/uci_pkg.sv rtl/wrappers/fpga/uci_sram_1r1w.sv $<; \
	  hierarchy -check -top $*; proc; flatten; opt_clean; \
	  gated_clock_to_enable; select -assert-none t:uci_clock_gate; \
	  synth_ecp5 -nowidelut -top $* -json $@; tee -o $(XB_BUILD)/ooc/$*_stat.txt stat"

$(XB_BUILD)/ooc/%_pnr.log: $(XB_BUILD)/ooc/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --freq $(XB_FREQ) --seed $(XB_PNR_SEED) --json $< --log $@ --report $(XB_BUILD)/ooc/$*_report.json

xb-ooc: $(XB_BUILD)/ooc/uci_crossbar_pnr.log $(XB_BUILD)/ooc/uci_small_fold_pnr.log
	@grep -h "Max frequency for clock" $^
