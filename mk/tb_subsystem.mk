# ============================================================================
# tb_subsystem.mk : subsystem testbench in both wrapper views
# ============================================================================

SUBSYSTEM_FILES = rtl/pkg/uci_pkg.sv $(shell grep -v '^\s*\(#\|$$\)' rtl/subsystem/files.f)
SUBSYSTEM_CASES ?= pe_small pe_abort polar_cases small_fold_fullscale
TB_SUBSYSTEM    = $(BUILD)/tb_subsystem

# ----------------------------------------------------------------------------
# Build, one binary per view
# ----------------------------------------------------------------------------
$(TB_SUBSYSTEM)/%/Vtb_subsystem: $(SUBSYSTEM_FILES) rtl/subsystem/files.f \
    $(wildcard rtl/wrappers/*/*.sv) tb/subsystem/tb_subsystem.sv
	verilator --binary --timing -j 2 -O2 --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module tb_subsystem \
	  -Mdir $(TB_SUBSYSTEM)/$* -o Vtb_subsystem \
	  $(SUBSYSTEM_FILES) $(wildcard rtl/wrappers/$*/*.sv) tb/subsystem/tb_subsystem.sv \
	  > $(TB_SUBSYSTEM)/$*.build.log 2>&1 || { tail -40 $(TB_SUBSYSTEM)/$*.build.log; exit 1; }

$(TB_SUBSYSTEM)/%.build.log: ; @mkdir -p $(TB_SUBSYSTEM)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each case runs with stalls on both sides, in both views, and the two views
# must write the same record file.
.PHONY: subsystem-test
subsystem-test:
	@mkdir -p $(TB_SUBSYSTEM)
	$(MAKE) $(TB_SUBSYSTEM)/asic/Vtb_subsystem $(TB_SUBSYSTEM)/fpga/Vtb_subsystem
	@status=0; \
	for case in $(SUBSYSTEM_CASES); do \
	  for view in asic fpga; do \
	    out=$(TB_SUBSYSTEM)/$$case.$$view.hex; \
	    $(TB_SUBSYSTEM)/$$view/Vtb_subsystem +case=tests/cases/model/$$case +out=$$out \
	      +stall_in=20 +stall_out=30 +seed=7 +verilator+rand+reset+2 +verilator+seed+7 \
	      > $(TB_SUBSYSTEM)/$$case.$$view.log 2>&1 || { echo "$$case $$view: simulation failed"; \
	      tail -5 $(TB_SUBSYSTEM)/$$case.$$view.log; status=1; continue; }; \
	    echo "$$case $$view: `$(PYTHON) tools/check_records.py tests/cases/model/$$case/records.hex $$out | tail -1`"; \
	    $(PYTHON) tools/check_records.py tests/cases/model/$$case/records.hex $$out > $(TB_SUBSYSTEM)/$$case.$$view.check || status=1; \
	  done; \
	  cmp -s $(TB_SUBSYSTEM)/$$case.asic.hex $(TB_SUBSYSTEM)/$$case.fpga.hex \
	    || { echo "$$case: ASIC and FPGA views differ"; status=1; }; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Divided-domain reset while a polar field waits for output
# ----------------------------------------------------------------------------
# The slot in flight must end with ABORT (cause 5, TABLES) and the slots after
# it must be exact once the host has reloaded the tables.
.PHONY: subsystem-div-reset
subsystem-div-reset:
	@mkdir -p $(TB_SUBSYSTEM)
	$(MAKE) $(TB_SUBSYSTEM)/asic/Vtb_subsystem $(TB_SUBSYSTEM)/fpga/Vtb_subsystem
	@status=0; \
	for view in asic fpga; do \
	  out=$(TB_SUBSYSTEM)/div_reset.$$view.hex; \
	  $(TB_SUBSYSTEM)/$$view/Vtb_subsystem +case=tests/cases/model/polar_cases +out=$$out \
	    +stall_in=0 +stall_out=90 +seed=3 +div_reset_at_slot=2 +verilator+rand+reset+2 \
	    > $(TB_SUBSYSTEM)/div_reset.$$view.log 2>&1 || { echo "div_reset $$view: simulation failed"; \
	    tail -5 $(TB_SUBSYSTEM)/div_reset.$$view.log; status=1; continue; }; \
	  $(PYTHON) tools/check_records.py tests/cases/model/polar_cases/records.hex $$out \
	    --allow-abort 5 --require-abort 1 > $(TB_SUBSYSTEM)/div_reset.$$view.check || status=1; \
	  echo "div_reset $$view: `tail -2 $(TB_SUBSYSTEM)/div_reset.$$view.check | tr '\n' ' '`"; \
	done; exit $$status
