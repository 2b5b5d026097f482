# ============================================================================
# mutants.mk : planted-bug runs
# ============================================================================

MUTANTS      := $(PYTHON) tools/mutants.py
MUTANTS_IDS  ?=
MUTANTS_JOBS ?= 1

.PHONY: mutants mutants-selftest

# Each row runs in its own copy of the tree, and a row's Verilator build
# takes two cores, so MUTANTS_JOBS rows take up to twice as many cores.
# CI is unset for the rows, because pytest then prints whole assertion
# diffs, and the diff of a mutated model case outlasts the row time-out.
mutants:
	env -u CI -u BUILD_NUMBER $(MUTANTS) run --jobs $(MUTANTS_JOBS) $(MUTANTS_IDS)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Every row of the self-test table is bad in its own way, so the run must
# fail and name each fault.
MUTANTS_SELFTEST := $(BUILD)/mutants_selftest

mutants-selftest:
	@mkdir -p $(MUTANTS_SELFTEST)
	! BUILD=$(abspath $(MUTANTS_SELFTEST)) $(MUTANTS) --table tests/cases/mutants/selftest.tsv run \
	  > $(MUTANTS_SELFTEST)/run.log 2>&1
	@cat $(MUTANTS_SELFTEST)/run.log
	grep -q "^baseline trace-quota: passes" $(MUTANTS_SELFTEST)/run.log
	grep -q "^mutant 1: FAIL, does not build" $(MUTANTS_SELFTEST)/run.log
	grep -q "^mutant 2: MISSED by trace-quota" $(MUTANTS_SELFTEST)/run.log
	grep -q "^mutant 3: FAIL, line gone" $(MUTANTS_SELFTEST)/run.log
	grep -q "^0 passed, 3 failed" $(MUTANTS_SELFTEST)/run.log
	@echo "mutants-selftest: PASS, a mutant that does not build, a missed one and a lost line each fail the run"

# ----------------------------------------------------------------------------
# Equivalent rows
# ----------------------------------------------------------------------------
# Rows 10 and 19 are proven equal to the controller. Row 9, which
# sdram-smoke catches, must fail the same proof.
MUTANTS_SDRAM_FILES := flow/ooc/sdram/io_stub.sv rtl/shell/sdram_timer.sv rtl/shell/sdram_dq_pin.sv \
                       rtl/shell/sdram_ctrl.sv

.PHONY: mutants-prove

mutants-prove:
	$(MUTANTS) prove 10 --top sdram_ctrl --files $(MUTANTS_SDRAM_FILES)
	$(MUTANTS) prove 19 --top sdram_ctrl --files $(MUTANTS_SDRAM_FILES)
	! $(MUTANTS) prove 9 --top sdram_ctrl --files $(MUTANTS_SDRAM_FILES)
	@echo "mutants-prove: PASS, rows 10 and 19 equivalent, row 9 not"
