# ============================================================================
# field.mk : polar field path lint, smoke bench and timing
# ============================================================================

FIELD_BUILD := $(BUILD)/field
FIELD_RTL   := rtl/pkg/uci_pkg.sv rtl/subsystem/uci_secded.sv \
               rtl/subsystem/uci_field_buffer.sv rtl/subsystem/uci_fu_fold.sv \
               rtl/subsystem/uci_fu_core.sv rtl/subsystem/uci_field_unit.sv
FIELD_TB    := tb/smoke/field
FIELD_SEED  ?= 1
FIELD_CASES ?= 40

.PHONY: field-lint field-smoke field-ooc

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
# The package is shared, so its constants that these units leave unused are
# waived in a small configuration file.
field-lint:
	mkdir -p $(FIELD_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/uci_pkg.sv"\n' > $(FIELD_BUILD)/lint.vlt
	verilator --lint-only -Wall $(FIELD_BUILD)/lint.vlt $(FIELD_RTL) \
	  rtl/wrappers/fpga/uci_sram_1r1w.sv rtl/wrappers/fpga/uci_clock_gate.sv --top-module uci_field_unit
	verilator --lint-only -Wall $(FIELD_BUILD)/lint.vlt $(FIELD_RTL) \
	  rtl/wrappers/fpga/uci_sram_1r1w.sv --top-module uci_field_buffer
	verilator --lint-only -Wall rtl/subsystem/uci_secded.sv --top-module uci_secded_decode

# ----------------------------------------------------------------------------
# Smoke bench
# ----------------------------------------------------------------------------
# Each bench runs once as it is and once on a broken input, which must fail.
field-smoke: field-lint
	mkdir -p $(FIELD_BUILD)
	verilator --binary -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir $(FIELD_BUILD)/secded \
	  --top-module tb_secded rtl/subsystem/uci_secded.sv $(FIELD_TB)/tb_secded.sv > $(FIELD_BUILD)/secded_build.log
	$(FIELD_BUILD)/secded/Vtb_secded > $(FIELD_BUILD)/secded.log
	grep -q "^PASS tb_secded" $(FIELD_BUILD)/secded.log
	sed 's/data_out\[j\] = ~data\[j\]/data_out[j] = data[j]/' rtl/subsystem/uci_secded.sv > $(FIELD_BUILD)/secded_broken.sv
	verilator --binary -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir $(FIELD_BUILD)/secded_broken \
	  --top-module tb_secded $(FIELD_BUILD)/secded_broken.sv $(FIELD_TB)/tb_secded.sv > $(FIELD_BUILD)/secded_broken_build.log
	$(FIELD_BUILD)/secded_broken/Vtb_secded > $(FIELD_BUILD)/secded_broken.log
	grep -q "^FAIL tb_secded" $(FIELD_BUILD)/secded_broken.log
	$(PYTHON) $(FIELD_TB)/field_cases.py --seed $(FIELD_SEED) --cases $(FIELD_CASES) --out $(FIELD_BUILD)/cases.txt
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir $(FIELD_BUILD)/field \
	  --top-module tb_field $(FIELD_RTL) rtl/wrappers/asic/uci_sram_1r1w.sv rtl/wrappers/asic/uci_clock_gate.sv \
	  $(FIELD_TB)/tb_field.sv > $(FIELD_BUILD)/field_build.log
	$(FIELD_BUILD)/field/Vtb_field +cases=$(FIELD_BUILD)/cases.txt > $(FIELD_BUILD)/field.log
	grep -q "^PASS tb_field" $(FIELD_BUILD)/field.log
	awk '/^O / && !done { $$2 = (substr($$2, 1, 2) == "00" ? "01" : "00") substr($$2, 3); done = 1 } { print }' \
	  $(FIELD_BUILD)/cases.txt > $(FIELD_BUILD)/cases_broken.txt
	$(FIELD_BUILD)/field/Vtb_field +cases=$(FIELD_BUILD)/cases_broken.txt > $(FIELD_BUILD)/field_broken.log || true
	grep -q "^FAIL tb_field" $(FIELD_BUILD)/field_broken.log
	grep "cycles after the last LLR" $(FIELD_BUILD)/field.log
	@echo "field-smoke: PASS, broken decoder and broken expected record both caught"

# ----------------------------------------------------------------------------
# Out-of-context timing at 66.7 MHz
# ----------------------------------------------------------------------------
# The pass-through gate of runs/fu_ooc stands in for the gated-clock
# conversion, which is not part of an out-of-context run.
FIELD_OOC_TOPS := uci_field_buffer uci_fu_core
FIELD_OOC_SEED ?= 1

field-ooc:
	mkdir -p $(FIELD_BUILD)/ooc
	for top in $(FIELD_OOC_TOPS); do \
	  yosys -q -l $(FIELD_BUILD)/ooc/$$top.synth.log -p "read_slang $(FIELD_RTL) \
	    rtl/wrappers/fpga/uci_sram_1r1w.sv runs/fu_ooc/ooc_clock_gate.sv --top $$top; \
	    synth_ecp5 -nowidelut -top $$top -json $(FIELD_BUILD)/ooc/$$top.json" || exit 1; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq 66.7 --seed $(FIELD_OOC_SEED) --json $(FIELD_BUILD)/ooc/$$top.json \
	    --report $(FIELD_BUILD)/ooc/$$top.report.json --log $(FIELD_BUILD)/ooc/$$top.pnr.log > /dev/null || exit 1; \
	  grep "Max frequency for clock" $(FIELD_BUILD)/ooc/$$top.pnr.log | tail -1; \
	done
