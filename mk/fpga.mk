# ============================================================================
# fpga.mk : full-image synthesis, packing, place and route
# ============================================================================

FPGA_BUILD   = $(BUILD)/fpga
PNR_BUILD    = $(BUILD)/pnr
FPGA_JSON    = $(FPGA_BUILD)/canoas_top.json
FPGA_LPF     = constraints/canoas_top.lpf
FPGA_DEVICE  = --85k --package CABGA554 --speed 8
PNR_SEED    ?= 1

FPGA_SOURCES = rtl/pkg/uci_pkg.sv rtl/subsystem/files.f rtl/shell/files.f \
               $(shell cat rtl/subsystem/files.f rtl/shell/files.f) \
               $(wildcard rtl/wrappers/fpga/*.sv) \
               flow/synth.tcl flow/gated_clock_to_enable.py

.PHONY: synth pack pnr gated-clock-test

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(FPGA_JSON): $(FPGA_SOURCES)
	@mkdir -p $(FPGA_BUILD)
	FPGA_BUILD=$(FPGA_BUILD) yosys -y flow/gated_clock_to_enable.py -p "tcl flow/synth.tcl" \
	  > $(FPGA_BUILD)/synth.log 2>&1 || { grep -m5 "ERROR\|error:" $(FPGA_BUILD)/synth.log; exit 1; }
	grep "Moved .* clock loads" $(FPGA_BUILD)/synth.log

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
pnr: $(FPGA_JSON)
	@mkdir -p $(PNR_BUILD)
	nextpnr-ecp5 $(FPGA_DEVICE) --lpf $(FPGA_LPF) --json $(FPGA_JSON) \
	  --placer static --seed $(PNR_SEED) \
	  --report $(PNR_BUILD)/report_seed$(PNR_SEED).json \
	  --write $(PNR_BUILD)/routed_seed$(PNR_SEED).json \
	  --textcfg $(PNR_BUILD)/canoas_top_seed$(PNR_SEED).config \
	  --log $(PNR_BUILD)/pnr_seed$(PNR_SEED).log > /dev/null 2>&1 \
	  || { tail -30 $(PNR_BUILD)/pnr_seed$(PNR_SEED).log; exit 1; }
	grep "Max frequency for clock" $(PNR_BUILD)/pnr_seed$(PNR_SEED).log | tail -20

# ----------------------------------------------------------------------------
# Conversion pass tests
# ----------------------------------------------------------------------------
gated-clock-test:
	BUILD=$(BUILD) $(PYTHON) -m pytest -q tests/flow
