# ============================================================================
# fpga.mk : full-image synthesis, packing, place and route
# ============================================================================

FPGA_BUILD   = $(BUILD)/fpga
PNR_BUILD    = $(BUILD)/pnr
FPGA_JSON    = $(FPGA_BUILD)/canoas_top.json
FPGA_LPF     = constraints/canoas_top.lpf
FPGA_DEVICE  = --85k --package CABGA554 --speed 8
PNR_SEED    ?= 1
PNR_OPTIONS ?= --placer static
# Placement regions (Specification, section 9.1) and the SDRAM pin-stage
# regions, used only when named, because the static placer's legalisation
# did not finish with either on some seeds (runs/full_pnr, runs 8 and 12)
FLOORPLAN   ?=
PIN_STAGES  ?=

FPGA_SOURCES = rtl/pkg/uci_pkg.sv rtl/subsystem/files.f rtl/shell/files.f \
               $(shell cat rtl/subsystem/files.f rtl/shell/files.f) \
               $(wildcard rtl/wrappers/fpga/*.sv) \
               flow/synth.tcl flow/gated_clock_to_enable.py flow/ebr_outreg.py

.PHONY: synth pack pnr gated-clock-test ebr-outreg-test

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(FPGA_JSON): $(FPGA_SOURCES)
	@mkdir -p $(FPGA_BUILD)
	FPGA_BUILD=$(FPGA_BUILD) yosys -y flow/gated_clock_to_enable.py -p "tcl flow/synth.tcl" \
	  > $(FPGA_BUILD)/synth.log 2>&1 || { grep -m5 "ERROR\|error:" $(FPGA_BUILD)/synth.log; exit 1; }
	grep "Moved .* clock loads" $(FPGA_BUILD)/synth.log
	grep -q "^Absorbed .* DP16KD read port" $(FPGA_BUILD)/synth.log
	sed -n '/^Absorbed .* DP16KD read port/,/^$$/p' $(FPGA_BUILD)/synth.log

synth: $(FPGA_JSON)

# ----------------------------------------------------------------------------
# Packing, in CI
# ----------------------------------------------------------------------------
pack: $(FPGA_JSON)
	nextpnr-ecp5 $(FPGA_DEVICE) --lpf $(FPGA_LPF) --json $(FPGA_JSON) --pack-only \
	  --log $(FPGA_BUILD)/pack.log > /dev/null 2>&1 || { tail -20 $(FPGA_BUILD)/pack.log; exit 1; }
	@grep -A30 "Device utilisation" $(FPGA_BUILD)/pack.log | grep "TRELLIS_\|DP16KD"
	@# Fail on any resource above the device count, or on a missing table
	@grep -A30 "Device utilisation" $(FPGA_BUILD)/pack.log | \
	  awk -F'[:/ \t]+' '/TRELLIS_COMB/ { seen = 1 } $$3 + 0 > $$4 + 0 { print "pack: " $$2 " over capacity"; bad = 1 } \
	    END { if (!seen) { print "pack: no utilisation table"; exit 1 } exit bad }'

# ----------------------------------------------------------------------------
# Place and route on one seed, outside CI
# ----------------------------------------------------------------------------
# The configuration is written under a temporary name and kept only when
# nextpnr finished, with or without timing errors, because a stopped run can
# leave a partial one.
pnr: $(FPGA_JSON)
	@mkdir -p $(PNR_BUILD)
	rm -f $(PNR_BUILD)/canoas_top_seed$(PNR_SEED).config $(PNR_BUILD)/canoas_top_seed$(PNR_SEED).config.part
	PLACEMENT_DUMP=$(PNR_BUILD)/placement_seed$(PNR_SEED).json \
	FLOORPLAN_REPORT=$(PNR_BUILD)/floorplan_seed$(PNR_SEED).txt \
	nextpnr-ecp5 $(FPGA_DEVICE) --lpf $(FPGA_LPF) --json $(FPGA_JSON) \
	  $(PNR_OPTIONS) --seed $(PNR_SEED) $(foreach script,$(FLOORPLAN) $(PIN_STAGES),--pre-place $(script)) \
	  --pre-route flow/dump_placement.py \
	  --report $(PNR_BUILD)/report_seed$(PNR_SEED).json \
	  --write $(PNR_BUILD)/routed_seed$(PNR_SEED).json \
	  --sdf $(PNR_BUILD)/routed_seed$(PNR_SEED).sdf \
	  --textcfg $(PNR_BUILD)/canoas_top_seed$(PNR_SEED).config.part \
	  --log $(PNR_BUILD)/pnr_seed$(PNR_SEED).log > /dev/null 2>&1; status=$$?; \
	  if grep -q "Program finished normally" $(PNR_BUILD)/pnr_seed$(PNR_SEED).log; then \
	    mv $(PNR_BUILD)/canoas_top_seed$(PNR_SEED).config.part $(PNR_BUILD)/canoas_top_seed$(PNR_SEED).config; fi; \
	  if [ $$status != 0 ]; then tail -30 $(PNR_BUILD)/pnr_seed$(PNR_SEED).log; exit 1; fi
	grep "Max frequency for clock" $(PNR_BUILD)/pnr_seed$(PNR_SEED).log | tail -20
	$(MAKE) --no-print-directory bitstream PNR_SEED=$(PNR_SEED)

# ----------------------------------------------------------------------------
# Bitstream of one routed seed, outside CI
# ----------------------------------------------------------------------------
# Bank 8 holds dual-purpose configuration pins that the SDRAM uses, so the
# packing of every release seed must pass, not only the committed one.
.PHONY: bitstream
bitstream:
	test -s $(PNR_BUILD)/canoas_top_seed$(PNR_SEED).config \
	  || { echo "bitstream: no routed configuration for seed $(PNR_SEED)"; exit 1; }
	ecppack --compress $(PNR_BUILD)/canoas_top_seed$(PNR_SEED).config $(PNR_BUILD)/canoas_top_seed$(PNR_SEED).bit \
	  > $(PNR_BUILD)/ecppack_seed$(PNR_SEED).log 2>&1 || { tail -20 $(PNR_BUILD)/ecppack_seed$(PNR_SEED).log; exit 1; }
	test -s $(PNR_BUILD)/canoas_top_seed$(PNR_SEED).bit
	@echo "bitstream: seed $(PNR_SEED) packed, `stat -c %s $(PNR_BUILD)/canoas_top_seed$(PNR_SEED).bit` bytes"

# ----------------------------------------------------------------------------
# Conversion pass tests
# ----------------------------------------------------------------------------
gated-clock-test:
	BUILD=$(BUILD) $(PYTHON) -m pytest -q tests/flow

# The block RAM output register pass alone, also part of the run above
ebr-outreg-test:
	BUILD=$(BUILD) $(PYTHON) -m pytest -q tests/flow/test_ebr_outreg.py

# ----------------------------------------------------------------------------
# Registers and bridge alone, out of context
# ----------------------------------------------------------------------------
HB_OOC_BUILD = $(BUILD)/hb/ooc
HB_OOC_SEED ?= 1
HB_OOC_UNITS ?= registers bridge writer
HB_LINT      = verilator --lint-only -Wall

.PHONY: hb-lint hb-ooc

hb-lint:
	$(HB_LINT) rtl/pkg/uci_pkg.sv rtl/wrappers/fpga/uci_sram_1r1w.sv rtl/subsystem/uci_registers.sv \
	  -Wno-UNUSEDPARAM --top-module uci_registers
	$(HB_LINT) tb/ecp5/ODDRX1F.sv tb/ecp5/BB.sv rtl/shell/usb_bridge.sv --top-module usb_bridge
	for view in asic fpga; do \
	  for wrapper in uci_sram_1r1w uci_clock_gate uci_clock_divider; do \
	    $(HB_LINT) -y rtl/wrappers/$$view rtl/wrappers/$$view/$$wrapper.sv --top-module $$wrapper || exit 1; \
	  done; \
	done

hb-ooc:
	@set -e; for unit in $(HB_OOC_UNITS); do \
	  case $$unit in registers) top=hb_registers_ooc;; writer) top=trace_writer;; *) top=usb_bridge;; esac; \
	  out=$(HB_OOC_BUILD)/$$unit; mkdir -p $$out; \
	  HB_UNIT=$$unit HB_OOC=$$out yosys -y flow/gated_clock_to_enable.py -p "tcl flow/ooc/hb/hb_ooc.tcl" \
	    > $$out/synth.log 2>&1 || { grep -m5 "ERROR\|error:" $$out/synth.log; exit 1; }; \
	  HB_UNIT=$$unit nextpnr-ecp5 $(FPGA_DEVICE) --out-of-context --placer static --seed $(HB_OOC_SEED) \
	    --pre-pack flow/ooc/hb/hb_clocks.py --json $$out/$$top.json --report $$out/report.json \
	    --log $$out/pnr.log > /dev/null 2>&1 || { grep "ERROR\|FAIL" $$out/pnr.log; exit 1; }; \
	  echo "$$unit:"; grep "Max frequency" $$out/pnr.log | tail -2; \
	done

# ----------------------------------------------------------------------------
# Packed cells of each unit, outside CI
# ----------------------------------------------------------------------------
.PHONY: unit-cells
unit-cells: $(FPGA_JSON)
	rm -f $(FPGA_BUILD)/unit_cells.txt
	UNIT_CELLS=$(FPGA_BUILD)/unit_cells.txt nextpnr-ecp5 $(FPGA_DEVICE) --lpf $(FPGA_LPF) \
	  --json $(FPGA_JSON) --pre-place flow/unit_cells.py --log $(FPGA_BUILD)/unit_cells.log > /dev/null 2>&1; \
	  test -s $(FPGA_BUILD)/unit_cells.txt || { tail -20 $(FPGA_BUILD)/unit_cells.log; exit 1; }
	cat $(FPGA_BUILD)/unit_cells.txt
