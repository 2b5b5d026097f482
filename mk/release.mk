# ============================================================================
# release.mk : full-size runs outside CI
# ============================================================================

PNR_SEEDS ?= 1 2 3 4
RELEASE_TARGETS += pnr-seeds unit-cells top-fourstate unit-coverage unit-field-coverage \
                   twenty-slot back-to-back netlist-smoke long-trace unit-sdram-negative \
                   pe-ooc xb-ooc field-ooc hb-ooc link-ooc sdram-ooc trace-ooc

# ----------------------------------------------------------------------------
# Place and route on four seeds side by side
# ----------------------------------------------------------------------------
# Seed 1 is the committed seed. Every clock must meet its FREQUENCY
# constraint on seed 1 and on at least one of the other three. Every seed
# that wrote a routed configuration is packed into a bitstream, whatever
# its timing.
.PHONY: pnr-seeds
pnr-seeds: $(FPGA_JSON)
	@mkdir -p $(PNR_BUILD)
	@for seed in $(PNR_SEEDS); do \
	  ( $(MAKE) --no-print-directory pnr PNR_SEED=$$seed > $(PNR_BUILD)/make_seed$$seed.log 2>&1; \
	    echo $$? > $(PNR_BUILD)/make_seed$$seed.rc ) & \
	done; wait
	$(PYTHON) tools/placement_png.py $(PNR_BUILD)/placement_seed1.json $(PNR_BUILD)/placement_seed1.png
	$(PYTHON) tools/timing_summary.py --release \
	  $(foreach seed,$(PNR_SEEDS),$(PNR_BUILD)/pnr_seed$(seed).log) | tee $(PNR_BUILD)/timing_summary.txt; \
	  status=$${PIPESTATUS[0]}; \
	  $(PYTHON) tools/crossings.py doc/specification.rst $(PNR_BUILD)/routed_seed$(firstword $(PNR_SEEDS)).json \
	    $(PNR_BUILD)/routed_seed$(firstword $(PNR_SEEDS)).sdf | tee $(PNR_BUILD)/crossings.txt; \
	  status=$$(( status | $${PIPESTATUS[0]} )); \
	  $(PYTHON) tools/io_registers.py $(PNR_BUILD)/routed_seed$(firstword $(PNR_SEEDS)).json \
	    | tee $(PNR_BUILD)/io_registers.txt; \
	  status=$$(( status | $${PIPESTATUS[0]} )); \
	  for seed in $(PNR_SEEDS); do \
	    if [ $$seed = $(firstword $(PNR_SEEDS)) ] || [ -s $(PNR_BUILD)/canoas_top_seed$$seed.config ]; then \
	      $(MAKE) --no-print-directory bitstream PNR_SEED=$$seed || status=1; \
	    else echo "bitstream: seed $$seed has no routed configuration"; fi; \
	  done; \
	  exit $$status

# ----------------------------------------------------------------------------
# I/O-cell registers of every pin in one routed run
# ----------------------------------------------------------------------------
.PHONY: io-registers
io-registers:
	$(PYTHON) tools/io_registers.py $(PNR_BUILD)/routed_seed$(PNR_SEED).json | tee $(PNR_BUILD)/io_registers.txt; \
	  exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Clock crossings of one routed run against the specification's bounds
# ----------------------------------------------------------------------------
.PHONY: crossings crossings-test
crossings:
	$(PYTHON) tools/crossings.py doc/specification.rst $(PNR_BUILD)/routed_seed$(PNR_SEED).json \
	  $(PNR_BUILD)/routed_seed$(PNR_SEED).sdf | tee $(PNR_BUILD)/crossings.txt; exit $${PIPESTATUS[0]}

# The check on a small routed design, also part of gated-clock-test in CI
crossings-test:
	BUILD=$(BUILD) $(PYTHON) -m pytest -q tests/flow/test_crossings.py
