# ============================================================================
# coverage.mk : line coverage of rtl/ under the top-level benches
# ============================================================================

COV_BUILD  = $(BUILD)/coverage_rtl
COV_REPORT = $(PYTHON) tools/coverage_report.py
COV_BAR   ?= 90

COV_SUB    := rtl/pkg/uci_pkg.sv $(shell grep -v '^\s*\(#\|$$\)' rtl/subsystem/files.f)
COV_SHELL  := $(shell grep -v '^\s*\(#\|$$\)' rtl/shell/files.f)
COV_SHELL  += $(filter-out $(COV_SHELL),rtl/shell/usb_bridge.sv)
COV_ECP5   := $(wildcard tb/ecp5/*.sv)
COV_TOP_RTL = $(COV_SUB) $(COV_SHELL) $(wildcard rtl/wrappers/fpga/*.sv)

COV_TOP_TB := tb/top/tb_top_pkg.sv tb/top/demapper_board.sv tb/top/decoder_board.sv \
              tb/top/usb_host.sv tb/sdram/sdram_model_pkg.sv tb/sdram/sdram_model.sv \
              tb/top/tb_top.sv

COV_FLAGS := --coverage-line -Wno-fatal -Wno-lint -Wno-style -j 2

.PHONY: coverage coverage-runs coverage-selftest

RELEASE_TARGETS += coverage

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
$(COV_BUILD)/top/Vtb_top: $(COV_TOP_TB) $(wildcard tb/top/*.svh) tb/top/port_reset_checks.sv \
    $(COV_SUB) $(COV_SHELL) $(COV_ECP5) $(wildcard rtl/wrappers/fpga/*.sv)
	mkdir -p $(COV_BUILD)/top
	verilator --binary --timing $(COV_FLAGS) --timescale 1ns/1ps --top-module tb_top -Itb/top \
	  --Mdir $(COV_BUILD)/top $(COV_ECP5) $(COV_SUB) $(wildcard rtl/wrappers/fpga/*.sv) \
	  $(COV_SHELL) $(COV_TOP_TB) tb/top/port_reset_checks.sv > $(COV_BUILD)/top/build.log 2>&1 \
	  || { tail -40 $(COV_BUILD)/top/build.log; exit 1; }

$(COV_BUILD)/subsystem_%/Vtb_subsystem: $(COV_SUB) rtl/subsystem/files.f \
    $(wildcard rtl/wrappers/*/*.sv) tb/subsystem/tb_subsystem.sv
	mkdir -p $(COV_BUILD)/subsystem_$*
	verilator --binary --timing $(COV_FLAGS) -O2 --x-assign unique --x-initial unique \
	  --top-module tb_subsystem --Mdir $(COV_BUILD)/subsystem_$* -o Vtb_subsystem \
	  $(COV_SUB) $(wildcard rtl/wrappers/$*/*.sv) tb/subsystem/tb_subsystem.sv \
	  > $(COV_BUILD)/subsystem_$*/build.log 2>&1 \
	  || { tail -40 $(COV_BUILD)/subsystem_$*/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The CI runs of tb_top with their own seeds and plusargs, the trace smoke
# run, and the subsystem cases in both wrapper views. Every run must pass
# as it does in CI, so a run that breaks cannot lower the figure unseen.
# The trace run stops after the trace counters, because a memory read over
# the bridge returns only zero words in this tree and fails the bench.
# $(1) run name, $(2) case, $(3) plusargs
define cov_top_run
	$(COV_BUILD)/top/Vtb_top +case=tests/cases/top/$(2) +out=$(COV_BUILD)/data/$(1).hex $(3) \
	  +verilator+coverage+file+$(COV_BUILD)/data/top_$(1).dat > $(COV_BUILD)/data/$(1).log 2>&1 || true
	grep -q "^PASS tb_top" $(COV_BUILD)/data/$(1).log \
	  || { grep -E "^(ERROR|FAIL)" $(COV_BUILD)/data/$(1).log | head; exit 1; }
	$(PYTHON) tools/check_records.py tests/cases/top/$(2)/records.hex $(COV_BUILD)/data/$(1).hex \
	  > $(COV_BUILD)/data/$(1).check || { tail -5 $(COV_BUILD)/data/$(1).check; exit 1; }
	@echo "coverage: top $(1) passed"
endef

# $(1) view, $(2) case, $(3) run name, $(4) plusargs, $(5) check_records options
define cov_subsystem_run
	$(COV_BUILD)/subsystem_$(1)/Vtb_subsystem +case=tests/cases/model/$(2) \
	  +out=$(COV_BUILD)/data/$(3).$(1).hex $(4) +verilator+rand+reset+2 \
	  +verilator+coverage+file+$(COV_BUILD)/data/subsystem_$(3)_$(1).dat \
	  > $(COV_BUILD)/data/$(3).$(1).log 2>&1 || { tail -5 $(COV_BUILD)/data/$(3).$(1).log; exit 1; }
	$(PYTHON) tools/check_records.py tests/cases/model/$(2)/records.hex \
	  $(COV_BUILD)/data/$(3).$(1).hex $(5) > $(COV_BUILD)/data/$(3).$(1).check \
	  || { tail -5 $(COV_BUILD)/data/$(3).$(1).check; exit 1; }
	@echo "coverage: subsystem $(3) $(1) passed"
endef

COV_STALLS    = +stall_in=20 +stall_out=30 +seed=7 +verilator+seed+7
COV_DIV_RESET = +stall_in=0 +stall_out=90 +seed=3 +div_reset_at_slot=2

coverage-runs: $(COV_BUILD)/top/Vtb_top $(COV_BUILD)/subsystem_asic/Vtb_subsystem \
    $(COV_BUILD)/subsystem_fpga/Vtb_subsystem
	rm -rf $(COV_BUILD)/data && mkdir -p $(COV_BUILD)/data
	$(call cov_top_run,short_stalls,short,+seed=3 +stall_rx=40 +stall_tx=20)
	$(call cov_top_run,link_loss,link_loss,+seed=7 +scenario=link_loss)
	$(call cov_top_run,frame_error,link_loss,+seed=7 +scenario=frame_error)
	$(call cov_top_run,late_slip,late_slip,+seed=8 +scenario=late_slip)
	$(call cov_top_run,retrain_nonempty,retrain_nonempty,+seed=9 +scenario=retrain_nonempty)
	$(call cov_top_run,retrain_egress,retrain_egress,+seed=10 +scenario=retrain_egress)
	$(call cov_top_run,trace_smoke,short,+seed=4 +stall_rx=40 +stall_tx=20 +trace_smoke +trace_no_readback +timeout_us=2000)
	$(call cov_subsystem_run,asic,pe_small,pe_small,$(COV_STALLS))
	$(call cov_subsystem_run,asic,pe_abort,pe_abort,$(COV_STALLS))
	$(call cov_subsystem_run,asic,polar_cases,polar_cases,$(COV_STALLS))
	$(call cov_subsystem_run,asic,small_fold_fullscale,small_fold_fullscale,$(COV_STALLS))
	$(call cov_subsystem_run,asic,polar_cases,div_reset,$(COV_DIV_RESET),--allow-abort 5 --require-abort 1)
	$(call cov_subsystem_run,fpga,pe_small,pe_small,$(COV_STALLS))
	$(call cov_subsystem_run,fpga,pe_abort,pe_abort,$(COV_STALLS))
	$(call cov_subsystem_run,fpga,polar_cases,polar_cases,$(COV_STALLS))
	$(call cov_subsystem_run,fpga,small_fold_fullscale,small_fold_fullscale,$(COV_STALLS))
	$(call cov_subsystem_run,fpga,polar_cases,div_reset,$(COV_DIV_RESET),--allow-abort 5 --require-abort 1)

# ----------------------------------------------------------------------------
# Merge and report
# ----------------------------------------------------------------------------
# Two packages whose functions Verilator inlines without line points, and a
# field unit that only instantiates its core and fold. The position engine
# package gets line points in the subsystem build alone.
COV_NO_LINES = --no-lines rtl/pkg/uci_pkg.sv --no-lines rtl/shell/link_pkg.sv \
               --no-lines rtl/subsystem/uci_field_unit.sv
COV_NO_LINES_TOP = $(COV_NO_LINES) --no-lines rtl/subsystem/uci_pe_pkg.sv

# The top-level figure is the release figure. The second report adds the
# subsystem bench, which alone runs the ASIC wrapper view.
coverage: coverage-runs
	verilator_coverage --write $(COV_BUILD)/top.dat $(COV_BUILD)/data/top_*.dat
	verilator_coverage --write $(COV_BUILD)/all.dat $(COV_BUILD)/data/*.dat
	verilator_coverage --write-info $(COV_BUILD)/top.info $(COV_BUILD)/top.dat
	verilator_coverage --write-info $(COV_BUILD)/all.info $(COV_BUILD)/all.dat
	rm -rf $(COV_BUILD)/annotated
	verilator_coverage --annotate $(COV_BUILD)/annotated --annotate-all --annotate-min 1 \
	  $(COV_BUILD)/all.dat > $(COV_BUILD)/annotate.log
	$(COV_REPORT) $(COV_BUILD)/all.info --title "top-level and subsystem benches" --least 12 \
	  $(COV_NO_LINES) \
	  $(addprefix --source ,$(COV_TOP_RTL) $(wildcard rtl/wrappers/asic/*.sv)) \
	  | tee $(COV_BUILD)/all.txt; test $${PIPESTATUS[0]} -eq 0
	$(MAKE) --no-print-directory coverage-selftest
	$(COV_REPORT) $(COV_BUILD)/top.info --title "top-level bench" --bar $(COV_BAR) --least 12 \
	  $(COV_NO_LINES_TOP) \
	  $(addprefix --source ,$(COV_TOP_RTL)) | tee $(COV_BUILD)/top.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Self-test of the report script on damaged data
# ----------------------------------------------------------------------------
# Runs on the data of the last coverage run, and as part of it. Each damaged
# copy must be refused.
coverage-selftest:
	test -s $(COV_BUILD)/top.info || { echo "coverage-selftest: run make coverage first"; exit 1; }
	mkdir -p $(COV_BUILD)/selftest
	! $(COV_REPORT) $(COV_BUILD)/selftest/missing.info > $(COV_BUILD)/selftest/missing.txt
	grep -q "^FAIL" $(COV_BUILD)/selftest/missing.txt
	sed '0,/^DA:/s/^DA:\([0-9]*\),/DA:\1;/' $(COV_BUILD)/top.info > $(COV_BUILD)/selftest/garbled.info
	! $(COV_REPORT) $(COV_BUILD)/selftest/garbled.info > $(COV_BUILD)/selftest/garbled.txt
	grep -q "cannot parse" $(COV_BUILD)/selftest/garbled.txt
	awk '/^SF:.*rtl\/shell\/link_tx.sv$$/ { skip = 1 } !skip { print } /^end_of_record$$/ { skip = 0 }' \
	  $(COV_BUILD)/top.info > $(COV_BUILD)/selftest/no_link_tx.info
	! $(COV_REPORT) $(COV_BUILD)/selftest/no_link_tx.info $(COV_NO_LINES_TOP) \
	  $(addprefix --source ,$(COV_TOP_RTL)) \
	  > $(COV_BUILD)/selftest/no_link_tx.txt
	grep -q "link_tx.sv" $(COV_BUILD)/selftest/no_link_tx.txt
	! $(COV_REPORT) $(COV_BUILD)/top.info --bar 100 > $(COV_BUILD)/selftest/bar.txt
	grep -q "below the release bar" $(COV_BUILD)/selftest/bar.txt
	@echo "coverage-selftest: PASS, missing, garbled and short data and a missed bar caught"
