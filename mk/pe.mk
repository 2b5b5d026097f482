# ============================================================================
# pe.mk : position engine lint, smoke bench and out-of-context timing
# ============================================================================

PE_FILES = rtl/pkg/uci_pkg.sv \
           rtl/subsystem/uci_pe_pkg.sv \
           rtl/subsystem/uci_pe_divider.sv \
           rtl/subsystem/uci_pe_planner.sv \
           rtl/subsystem/uci_pe_field_stage.sv \
           rtl/subsystem/uci_pe_descrambler.sv \
           rtl/subsystem/uci_pe_expander.sv \
           rtl/subsystem/uci_position_engine.sv
PE_BUILD = $(BUILD)/pe

# Seeds of the smoke run: plain slots, slots with a LINK abort and a slot
# without descriptor at up to 273 PRBs, slot rule cases, and back-to-back
# 20-PRB slots that must stream without a held cycle
PE_SMOKE_SEEDS ?= 1 2 3
PE_ABORT_SEEDS ?= 11 12 13
PE_RULE_SEEDS  ?= 21 22
PE_RATE_QM     ?= 1 2

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
.PHONY: pe-lint
pe-lint:
	verilator --lint-only -Wall flow/ooc/position_engine/pe_lint.vlt $(PE_FILES) \
	  --top-module uci_position_engine

# ----------------------------------------------------------------------------
# Smoke bench against model vectors
# ----------------------------------------------------------------------------
$(PE_BUILD)/obj/Vtb_pe_smoke: $(PE_FILES) tb/smoke/pe/tb_pe_smoke.sv
	@mkdir -p $(PE_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_pe_smoke -Mdir $(PE_BUILD)/obj $(PE_FILES) tb/smoke/pe/tb_pe_smoke.sv \
	  > $(PE_BUILD)/build.log 2>&1 || { tail -40 $(PE_BUILD)/build.log; exit 1; }

.PHONY: pe-smoke
pe-smoke: $(PE_BUILD)/obj/Vtb_pe_smoke
	@set -e; run() { \
	  $(PE_BUILD)/obj/Vtb_pe_smoke +vectors=$$1 $${@:3} > $$1.log; \
	  grep -q '^PASS' $$1.log || { grep -E 'FAIL|Fatal|Error' $$1.log | head; exit 1; }; \
	  echo "pe-smoke $$2: $$(grep '^PASS' $$1.log), $$(grep '^planner' $$1.log)"; \
	}; \
	for seed in $(PE_SMOKE_SEEDS); do \
	  $(PYTHON) tb/smoke/pe/pe_vectors.py --seed $$seed --max-prb 40 \
	    --out $(PE_BUILD)/cases/plain$$seed; \
	  run $(PE_BUILD)/cases/plain$$seed "plain seed $$seed" +seed=$$seed; \
	done; \
	for seed in $(PE_ABORT_SEEDS); do \
	  $(PYTHON) tb/smoke/pe/pe_vectors.py --seed $$seed --aborts --slots 16 --max-prb 273 \
	    --out $(PE_BUILD)/cases/abort$$seed; \
	  run $(PE_BUILD)/cases/abort$$seed "abort seed $$seed" +seed=$$seed +stall=30; \
	done; \
	for seed in $(PE_RULE_SEEDS); do \
	  rm -rf $(PE_BUILD)/cases/rules$$seed; \
	  $(PYTHON) tb/smoke/pe/pe_rule_vectors.py --seed $$seed --out $(PE_BUILD)/cases/rules$$seed; \
	  for batch in $(PE_BUILD)/cases/rules$$seed/batch*; do \
	    run $$batch "rules seed $$seed $${batch##*/}" +seed=$$seed; \
	  done; \
	done; \
	for qm in $(PE_RATE_QM); do \
	  $(PYTHON) tb/smoke/pe/pe_vectors.py --seed 5 --qm $$qm --prb 20 --symbols 12 --slots 16 \
	    --out $(PE_BUILD)/cases/rate$$qm; \
	  run $(PE_BUILD)/cases/rate$$qm "rate qm $$qm" +stall=0 +room=0 +hold_limit=0; \
	done

# ----------------------------------------------------------------------------
# Out-of-context timing at 66.7 MHz (50 MHz x 4/3)
# ----------------------------------------------------------------------------
# One netlist, then three placer seeds side by side. The committed seed is
# the first of PE_OOC_SEEDS, and it must meet the target.
PE_OOC_SEEDS        ?= 1 2 3
PE_SYNTH_OPTIONS    ?=
PE_OOC             ?= $(PE_BUILD)/ooc/run

.PHONY: pe-ooc
pe-ooc:
	@mkdir -p $(PE_OOC)
	PE_OOC=$(PE_OOC) PE_SYNTH_OPTIONS="$(PE_SYNTH_OPTIONS)" \
	  yosys -c flow/ooc/position_engine/pe_synth.tcl > $(PE_OOC)/synth.log 2>&1 \
	  || { tail -20 $(PE_OOC)/synth.log; exit 1; }
	@for seed in $(PE_OOC_SEEDS); do \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq 66.7 --seed $$seed --json $(PE_OOC)/uci_position_engine.json \
	    --report $(PE_OOC)/report$$seed.json --log $(PE_OOC)/pnr$$seed.log \
	    > /dev/null 2>&1 & \
	done; wait
	@bash flow/ooc/position_engine/pe_timing.sh $(PE_OOC) $(PE_OOC_SEEDS)
