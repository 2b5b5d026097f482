# ============================================================================
# tb_top.mk : top-level bench at the pins
# ============================================================================

TOP_BUILD  := $(BUILD)/tb_top
TOP_CASES  := tests/cases/top
TOP_CHECK  := $(PYTHON) tools/check_records.py

TOP_SDRAM  := tb/sdram/sdram_model_pkg.sv tb/sdram/sdram_model.sv
TOP_BENCH  := tb/top/tb_top_pkg.sv tb/top/demapper_board.sv tb/top/decoder_board.sv \
              tb/top/usb_host.sv $(TOP_SDRAM) tb/top/tb_top.sv
TOP_SUB    := rtl/pkg/uci_pkg.sv $(shell grep -v '^\s*\(#\|$$\)' rtl/subsystem/files.f)
TOP_SHELL  := $(shell grep -v '^\s*\(#\|$$\)' rtl/shell/files.f)
TOP_SHELL  += $(filter-out $(TOP_SHELL),rtl/shell/usb_bridge.sv)
TOP_ECP5   := $(wildcard tb/ecp5/*.sv)
TOP_CHECKS := tb/top/port_reset_checks.sv

TOP_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                 --timescale 1ns/1ps -j 2 --top-module tb_top -Itb/top

.PHONY: top-build top-build-asic top-test top-test-full top-long top-link-loss top-late-slip \
        top-retrain-nonempty top-retrain-egress top-selftest top-fourstate top-trace-smoke

# ----------------------------------------------------------------------------
# Builds, one per wrapper view
# ----------------------------------------------------------------------------
$(TOP_BUILD)/fpga/Vtb_top: $(TOP_BENCH) $(TOP_CHECKS) tb/top/reset_scenarios.svh $(TOP_SUB) $(TOP_SHELL) $(TOP_ECP5) $(wildcard rtl/wrappers/fpga/*.sv)
	mkdir -p $(TOP_BUILD)/fpga
	$(TOP_VERILATOR) --Mdir $(TOP_BUILD)/fpga $(TOP_ECP5) $(TOP_SUB) \
	  $(wildcard rtl/wrappers/fpga/*.sv) $(TOP_SHELL) $(TOP_BENCH) $(TOP_CHECKS) > $(TOP_BUILD)/fpga/build.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/fpga/build.log; exit 1; }

$(TOP_BUILD)/asic/Vtb_top: $(TOP_BENCH) $(TOP_CHECKS) tb/top/reset_scenarios.svh $(TOP_SUB) $(TOP_SHELL) $(TOP_ECP5) $(wildcard rtl/wrappers/asic/*.sv)
	mkdir -p $(TOP_BUILD)/asic
	$(TOP_VERILATOR) --Mdir $(TOP_BUILD)/asic $(TOP_ECP5) $(TOP_SUB) \
	  $(wildcard rtl/wrappers/asic/*.sv) $(TOP_SHELL) $(TOP_BENCH) $(TOP_CHECKS) > $(TOP_BUILD)/asic/build.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/asic/build.log; exit 1; }

top-build: $(TOP_BUILD)/fpga/Vtb_top
top-build-asic: $(TOP_BUILD)/asic/Vtb_top

# One run: bench verdict from the log, then the records against the model.
# $(1) view, $(2) case, $(3) run name, $(4) plusargs
define top_run
	mkdir -p $(TOP_BUILD)/runs
	$(TOP_BUILD)/$(1)/Vtb_top +case=$(TOP_CASES)/$(2) +out=$(TOP_BUILD)/runs/$(3).hex $(4) \
	  > $(TOP_BUILD)/runs/$(3).log 2>&1 || true
	grep -E "^(ERROR|NOTE)" $(TOP_BUILD)/runs/$(3).log | head -40
	sed -n '/^Link figures/,/^- /p' $(TOP_BUILD)/runs/$(3).log
	grep -q "^PASS tb_top" $(TOP_BUILD)/runs/$(3).log
	$(TOP_CHECK) $(TOP_CASES)/$(2)/records.hex $(TOP_BUILD)/runs/$(3).hex
endef

RELEASE_TARGETS += top-test-full

# ----------------------------------------------------------------------------
# CI: short slots with stalls on both links
# ----------------------------------------------------------------------------
top-test: top-build
	$(call top_run,fpga,short,short_stalls,+seed=3 +stall_rx=40 +stall_tx=20)
	@echo "top-test: PASS"

# The long case is generated into the build folder, because its vectors are
# too large to keep in the repository.
TOP_LONG := $(TOP_BUILD)/cases/long

top-test-full: top-build top-build-asic
	$(call top_run,fpga,short,short_clean,+seed=1)
	$(call top_run,asic,short,short_asic,+seed=5 +stall_rx=40 +stall_tx=20)
	$(call top_run,asic,link_loss,link_loss_asic,+seed=7 +scenario=link_loss)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_vectors.py --seed 31 --slots 16 --max-prb 16 \
	  --uci-share 0.1 --out $(TOP_LONG)
	$(MAKE) --no-print-directory top-long TOP_CASES=$(TOP_BUILD)/cases
	@echo "top-test-full: PASS"

top-long: top-build
	$(call top_run,fpga,long,long_stalls,+seed=11 +stall_rx=20 +stall_tx=10 +timeout_us=4000)

# ----------------------------------------------------------------------------
# Directed cases of the design review
# ----------------------------------------------------------------------------
top-link-loss: top-build
	$(call top_run,fpga,link_loss,link_loss,+seed=7 +scenario=link_loss)
	$(call top_run,fpga,link_loss,frame_error,+seed=7 +scenario=frame_error)

top-late-slip: top-build
	$(call top_run,fpga,late_slip,late_slip,+seed=8 +scenario=late_slip)

top-retrain-nonempty: top-build
	$(call top_run,fpga,retrain_nonempty,retrain_nonempty,+seed=9 +scenario=retrain_nonempty)

top-retrain-egress: top-build
	$(call top_run,fpga,retrain_egress,retrain_egress,+seed=10 +scenario=retrain_egress)

# ----------------------------------------------------------------------------
# Trace smoke test
# ----------------------------------------------------------------------------
# The short case with the trace enabled, read back over the bridge. The
# second run flips the presence bit of the first header before parsing and
# must fail.
top-trace-smoke: top-build
	$(call top_run,fpga,short,trace_smoke,+seed=4 +stall_rx=40 +stall_tx=20 +trace_smoke +timeout_us=2000)
	sed -n '/^Trace read back/,/MARK/p' $(TOP_BUILD)/runs/trace_smoke.log
	$(TOP_BUILD)/fpga/Vtb_top +case=$(TOP_CASES)/short +out=$(TOP_BUILD)/runs/trace_bad.hex +seed=4 \
	  +trace_smoke +trace_corrupt=0 +timeout_us=2000 > $(TOP_BUILD)/runs/trace_bad.log 2>&1 || true
	! grep -q "^PASS tb_top" $(TOP_BUILD)/runs/trace_bad.log
	grep -q "names an absent entry" $(TOP_BUILD)/runs/trace_bad.log
	@echo "top-trace-smoke: PASS, corrupted header caught"

# ----------------------------------------------------------------------------
# Self-test: every check must fail once on a bad input
# ----------------------------------------------------------------------------
# $(1) run name, $(2) case, $(3) plusargs, $(4) line the log must hold
define top_must_fail
	$(TOP_BUILD)/fpga/Vtb_top +case=$(TOP_CASES)/$(2) +out=$(TOP_BUILD)/runs/$(1).hex $(3) \
	  > $(TOP_BUILD)/runs/$(1).log 2>&1 || true
	! grep -q "^PASS tb_top" $(TOP_BUILD)/runs/$(1).log
	grep -q "$(4)" $(TOP_BUILD)/runs/$(1).log
	@echo "top-selftest: $(1) caught"
endef

top-selftest: top-build
	mkdir -p $(TOP_BUILD)/runs
	$(call top_must_fail,bad_latency,short,+seed=1 +latency_limit=50,core cycles after its last LLR)
	$(call top_must_fail,bad_relock,late_slip,+seed=8 +scenario=late_slip +relock_limit_us=10,relock took)
	$(call top_must_fail,bad_id,short,+seed=1 +expect_id=55430101,ID after the vectors read)
	$(call top_must_fail,bad_scenario,short,+seed=1 +scenario=late_slip,needs a marked slot)
	$(TOP_BUILD)/fpga/Vtb_top +case=$(TOP_CASES)/short +out=$(TOP_BUILD)/runs/bad_record.hex \
	  +seed=1 +corrupt_record=3 > $(TOP_BUILD)/runs/bad_record.log 2>&1
	! $(TOP_CHECK) $(TOP_CASES)/short/records.hex $(TOP_BUILD)/runs/bad_record.hex \
	  > $(TOP_BUILD)/runs/bad_record_check.log
	grep -q "differ" $(TOP_BUILD)/runs/bad_record_check.log
	@echo "top-selftest: bad_record caught"
	@echo "top-selftest: PASS, every planted fault caught"

# ----------------------------------------------------------------------------
# Four-state run in Icarus
# ----------------------------------------------------------------------------
# Icarus cannot parse the subsystem sources, so the design is elaborated by
# read_slang and written back after proc, with no optimization that could
# change how unknown values propagate.
TOP_FOURSTATE := $(TOP_BUILD)/fourstate
TOP_ECP5_BB   := $(shell yosys-config --datdir)/ecp5/cells_bb.v

$(TOP_FOURSTATE)/canoas_top_rtl.v: $(TOP_SUB) $(TOP_SHELL) $(wildcard rtl/wrappers/fpga/*.sv)
	mkdir -p $(TOP_FOURSTATE)
	yosys -q -l $(TOP_FOURSTATE)/yosys.log -p "read_slang \
	  --top canoas_top --empty-blackboxes $(TOP_ECP5_BB) $(TOP_SUB) \
	  $(wildcard rtl/wrappers/fpga/*.sv) $(TOP_SHELL); hierarchy -check -top canoas_top; \
	  proc; opt_clean; bwmuxmap; write_verilog -noattr $@"

$(TOP_FOURSTATE)/tb.vvp: $(TOP_FOURSTATE)/canoas_top_rtl.v tb/top/tb_top_fourstate.sv $(TOP_ECP5) $(TOP_SDRAM)
	iverilog -g2012 -o $@ -s tb_top_fourstate $(TOP_ECP5) $(TOP_SDRAM) $(TOP_FOURSTATE)/canoas_top_rtl.v \
	  tb/top/tb_top_fourstate.sv

# The second run forces the status flop unknown and must be caught.
top-fourstate: $(TOP_FOURSTATE)/tb.vvp
	vvp -n $(TOP_FOURSTATE)/tb.vvp +case=$(TOP_CASES)/fourstate > $(TOP_FOURSTATE)/run.log
	tail -n 3 $(TOP_FOURSTATE)/run.log
	grep -q "^PASS tb_top_fourstate" $(TOP_FOURSTATE)/run.log
	vvp -n $(TOP_FOURSTATE)/tb.vvp +case=$(TOP_CASES)/fourstate +plant_x > $(TOP_FOURSTATE)/plant_x.log
	! grep -q "^PASS" $(TOP_FOURSTATE)/plant_x.log
	grep -q "unknown control output" $(TOP_FOURSTATE)/plant_x.log
	@echo "top-fourstate: PASS, planted unknown caught"

# ----------------------------------------------------------------------------
# Domain resets
# ----------------------------------------------------------------------------
# Each run resets one domain in mid-traffic through its reset synchronizer
# and prints one PASS or FAIL line. The bench writes a rules file with the
# slots the reset may end, and every other slot must be exact.
RESET_CASE    := tests/cases/top/resets
RESET_CHECK   := $(PYTHON) tools/check_reset_records.py
RESET_DOMAINS := rx tx core div sdram bridge

reset_args_rx     := +seed=21
reset_args_tx     := +seed=22
reset_args_core   := +seed=23
reset_args_div    := +seed=24
reset_args_sdram  := +seed=25 +timeout_us=2000
reset_args_bridge := +seed=26

# $(1) domain, $(2) wrapper view. Prints the verdict and leaves the status
# in runs/reset_$(1).status.
define reset_run
	mkdir -p $(TOP_BUILD)/runs
	rm -f $(TOP_BUILD)/runs/reset_$(1).hex $(TOP_BUILD)/runs/reset_$(1).hex.rules
	$(TOP_BUILD)/$(2)/Vtb_top +case=$(RESET_CASE) +out=$(TOP_BUILD)/runs/reset_$(1).hex \
	  +scenario=reset_$(1) $(reset_args_$(1)) > $(TOP_BUILD)/runs/reset_$(1).log 2>&1 || true
	grep -E "^(ERROR|NOTE  .*reset: )" $(TOP_BUILD)/runs/reset_$(1).log | head -40
	sed -n '/^Port reset checks/,/^$$/p' $(TOP_BUILD)/runs/reset_$(1).log
	if grep -q "^PASS tb_top" $(TOP_BUILD)/runs/reset_$(1).log && $(RESET_CHECK) \
	  $(RESET_CASE)/records.hex $(TOP_BUILD)/runs/reset_$(1).hex $(TOP_BUILD)/runs/reset_$(1).hex.rules; \
	  then echo "PASS reset-$(1)"; echo 0 > $(TOP_BUILD)/runs/reset_$(1).status; \
	  else echo "FAIL reset-$(1)"; echo 1 > $(TOP_BUILD)/runs/reset_$(1).status; fi
endef

.PHONY: top-resets top-resets-asic top-resets-ci top-resets-selftest $(addprefix top-reset-,$(RESET_DOMAINS))

RELEASE_TARGETS += top-resets-asic

RESET_VIEW ?= fpga

$(addprefix top-reset-,$(RESET_DOMAINS)): top-reset-%: $(TOP_BUILD)/$(RESET_VIEW)/Vtb_top
	$(call reset_run,$*,$(RESET_VIEW))
	test "$$(cat $(TOP_BUILD)/runs/reset_$*.status)" = 0

top-resets: $(TOP_BUILD)/$(RESET_VIEW)/Vtb_top
	for domain in $(RESET_DOMAINS); do \
	  $(MAKE) --no-print-directory top-reset-$$domain || true; done
	@echo "Domain resets"
	@for domain in $(RESET_DOMAINS); do \
	  printf '  %-8s %s\n' $$domain "$$(test "$$(cat $(TOP_BUILD)/runs/reset_$$domain.status)" = 0 \
	    && echo PASS || echo FAIL)"; done
	@! grep -q 1 $(addprefix $(TOP_BUILD)/runs/reset_,$(addsuffix .status,$(RESET_DOMAINS)))
	@echo "top-resets: PASS"

# The same six runs in the ASIC wrapper view
top-resets-asic: top-build-asic
	$(MAKE) --no-print-directory top-resets RESET_VIEW=asic

# CI form. A domain listed in RESET_MISSES is a known miss of the reset
# table and must still fail, so a fix shows up as an error here until the
# list is updated. rx: the slot that ended within the 2 us release hold
# before the reset is aborted instead of kept (Interface Specification,
# section 7.1).
RESET_MISSES := rx

top-resets-ci: top-build
	for domain in $(RESET_DOMAINS); do \
	  $(MAKE) --no-print-directory top-reset-$$domain > $(TOP_BUILD)/runs/reset_$$domain.make.log 2>&1 || true; \
	  grep -E "^(PASS|FAIL) reset-|^slot .*: [A-Z]+:" $(TOP_BUILD)/runs/reset_$$domain.make.log; done
	@status=0; for domain in $(RESET_DOMAINS); do \
	  result=$$(cat $(TOP_BUILD)/runs/reset_$$domain.status); \
	  if echo " $(RESET_MISSES) " | grep -q " $$domain "; then \
	    if [ $$result = 1 ]; then echo "  $$domain listed miss, fails as known"; \
	    else echo "  $$domain listed miss now passes, update RESET_MISSES"; status=1; fi; \
	  elif [ $$result = 1 ]; then echo "  $$domain FAIL"; status=1; \
	  else echo "  $$domain PASS"; fi; done; exit $$status
	@echo "top-resets-ci: PASS, $(words $(RESET_MISSES)) listed miss ($(RESET_MISSES))"

# The register block answers during a divided reset, which the bridge to
# APB check must catch. The record check must refuse a tx run whose cut
# record is not in its rules, and the first-cycle check a bridge run whose
# read packet comes after the release.
top-resets-selftest: top-build
	mkdir -p $(TOP_BUILD)/runs
	$(TOP_BUILD)/fpga/Vtb_top +case=$(RESET_CASE) +out=$(TOP_BUILD)/runs/reset_plant.hex \
	  +scenario=reset_div $(reset_args_div) +plant_pready > $(TOP_BUILD)/runs/reset_plant.log 2>&1 || true
	! grep -q "^PASS tb_top" $(TOP_BUILD)/runs/reset_plant.log
	grep "port check: bridge to APB accepted a transfer" $(TOP_BUILD)/runs/reset_plant.log
	@echo "top-resets-selftest: planted pready caught"
	test -f $(TOP_BUILD)/runs/reset_tx.hex.rules || $(MAKE) --no-print-directory top-reset-tx
	grep -v "^cut" $(TOP_BUILD)/runs/reset_tx.hex.rules > $(TOP_BUILD)/runs/reset_tx_nocut.rules
	! $(RESET_CHECK) $(RESET_CASE)/records.hex $(TOP_BUILD)/runs/reset_tx.hex \
	  $(TOP_BUILD)/runs/reset_tx_nocut.rules > $(TOP_BUILD)/runs/reset_tx_nocut.log
	grep "(exact)" $(TOP_BUILD)/runs/reset_tx_nocut.log
	@echo "top-resets-selftest: rules without the cut record caught"
	$(TOP_BUILD)/fpga/Vtb_top +case=$(RESET_CASE) +out=$(TOP_BUILD)/runs/reset_late.hex \
	  +scenario=reset_bridge $(reset_args_bridge) +access_late > $(TOP_BUILD)/runs/reset_late.log 2>&1 || true
	! grep -q "^PASS tb_top" $(TOP_BUILD)/runs/reset_late.log
	grep "a read packet at the USB chip missing in the first cycle" $(TOP_BUILD)/runs/reset_late.log
	@echo "top-resets-selftest: PASS, every planted fault caught"
