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
	yosys -q -l $(TOP_FOURSTATE)/yosys.log -p "read_verilog -lib -sv tb/ecp5/BB.sv; read_slang \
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

# ============================================================================
# Trace at the pins: content, quota overflow, refresh and ring wrap
# ============================================================================
TRACE_RUNS  := $(TOP_BUILD)/runs
TRACE_CHECK := $(PYTHON) tools/check_trace.py
TRACE_RING  := 2048

.PHONY: top-trace-content top-trace-overflow top-sdram-wrap top-trace-selftest

$(TOP_BUILD)/fpga/Vtb_top $(TOP_BUILD)/asic/Vtb_top: tb/top/trace_host.svh

# The image with a ring of TRACE_RING words, so that a short case wraps it
$(TOP_BUILD)/ring/Vtb_top: $(TOP_BENCH) $(TOP_CHECKS) tb/top/trace_host.svh tb/top/reset_scenarios.svh \
                           $(TOP_SUB) $(TOP_SHELL) $(TOP_ECP5) $(wildcard rtl/wrappers/fpga/*.sv)
	mkdir -p $(TOP_BUILD)/ring
	$(TOP_VERILATOR) -GRING_WORDS=$(TRACE_RING) --Mdir $(TOP_BUILD)/ring $(TOP_ECP5) $(TOP_SUB) \
	  $(wildcard rtl/wrappers/fpga/*.sv) $(TOP_SHELL) $(TOP_BENCH) $(TOP_CHECKS) > $(TOP_BUILD)/ring/build.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/ring/build.log; exit 1; }

# One run with the ring read back, then the dump and the drop registers
# against the model. Field records of one type can overtake each other, so
# the output streams follow the record order that the decoder board saw. $(1) view, $(2) case, $(3) run name, $(4) plusargs,
# $(5) checker options
define trace_run
	$(call top_run,$(1),$(2),$(3),+trace_dump=$(TRACE_RUNS)/$(3) $(4))
	sed -n '/^Trace ring read back/,/^Slot /p' $(TRACE_RUNS)/$(3).log | grep -v '^Slot '
	$(TRACE_CHECK) $(TOP_CASES)/$(2) $(TRACE_RUNS)/$(3)_dump.hex --dropped $(TRACE_RUNS)/$(3)_dropped.hex \
	  --drop-last $$(cat $(TRACE_RUNS)/$(3)_drop_last.txt) --records $(TRACE_RUNS)/$(3).hex $(5) \
	  > $(TRACE_RUNS)/$(3)_check.log; status=$$?; cat $(TRACE_RUNS)/$(3)_check.log; exit $$status
endef

# The second case runs under heavy decoder stalls, so that polar records
# overtake small-block records of earlier slots.
top-trace-content: top-build
	$(call trace_run,fpga,trace_content,trace_content,+seed=21 +stall_tx=20)
	$(call trace_run,fpga,trace_reorder,trace_reorder,+seed=3 +stall_tx=100 +timeout_us=3000)
	grep -q "records received in slot order" $(TRACE_RUNS)/trace_reorder_check.log
	@echo "PASS top-trace-content"

# No stalls on the input link. The run with the trace off must see the same
# ingress credits at the same times and send the same records.
top-trace-overflow: top-build
	$(call trace_run,fpga,trace_overflow,trace_overflow,+seed=22 +credit_log=$(TRACE_RUNS)/trace_overflow_credits.log)
	$(call trace_run,fpga,trace_overflow_off,trace_overflow_off,+seed=22 \
	  +credit_log=$(TRACE_RUNS)/trace_overflow_off_credits.log)
	cmp $(TRACE_RUNS)/trace_overflow_credits.log $(TRACE_RUNS)/trace_overflow_off_credits.log
	cmp $(TRACE_RUNS)/trace_overflow.hex $(TRACE_RUNS)/trace_overflow_off.hex
	@echo "PASS top-trace-overflow"

top-sdram-wrap: $(TOP_BUILD)/ring/Vtb_top
	$(call trace_run,ring,trace_wrap,trace_wrap,+seed=23 +trace_wrap +refresh_check +timeout_us=2000,\
	  --ring-words $(TRACE_RING) --tail)
	@echo "PASS top-sdram-wrap"

# ----------------------------------------------------------------------------
# Self-test of the trace checks
# ----------------------------------------------------------------------------
# Each planted fault must fail its own check. $(1) view, $(2) case, $(3) run
# name, $(4) plusargs
define trace_plant
	$(TOP_BUILD)/$(1)/Vtb_top +case=$(TOP_CASES)/$(2) +out=$(TRACE_RUNS)/$(3).hex \
	  +trace_dump=$(TRACE_RUNS)/$(3) $(4) > $(TRACE_RUNS)/$(3).log 2>&1 || true
endef

# $(1) run name, $(2) case, $(3) checker options, $(4) line the report must hold
define trace_must_fail
	! $(TRACE_CHECK) $(TOP_CASES)/$(2) $(TRACE_RUNS)/$(1)_dump.hex --dropped $(TRACE_RUNS)/$(1)_dropped.hex \
	  --drop-last $$(cat $(TRACE_RUNS)/$(1)_drop_last.txt) --records $(TRACE_RUNS)/$(1).hex $(3) \
	  > $(TRACE_RUNS)/$(1)_check.log
	grep -q "$(4)" $(TRACE_RUNS)/$(1)_check.log
endef

top-trace-selftest: top-build $(TOP_BUILD)/ring/Vtb_top
	mkdir -p $(TRACE_RUNS)
	$(call trace_plant,fpga,trace_content,bad_trace_word,+seed=21 +trace_dump_corrupt=40)
	$(call trace_must_fail,bad_trace_word,trace_content,,DIFFER)
	@echo "top-trace-selftest: corrupted dump word caught"
	$(call trace_plant,fpga,trace_content,bad_sdram_command,+seed=21 +sdram_glitch_us=215)
	! grep -q "^PASS tb_top" $(TRACE_RUNS)/bad_sdram_command.log
	grep -q "^ERROR sdram_model: refresh-open" $(TRACE_RUNS)/bad_sdram_command.log
	grep -q "^ERROR.*SDRAM model reported" $(TRACE_RUNS)/bad_sdram_command.log
	@echo "top-trace-selftest: AUTO REFRESH with a row open caught by the SDRAM model"
	$(call trace_plant,fpga,trace_overflow,bad_trace_drops,+seed=22 +trace_dropped_bias=2 +drop_last_flip \
	  +credit_log=$(TRACE_RUNS)/bad_trace_drops_credits.log +credit_log_corrupt=5 +corrupt_record=3)
	$(call trace_must_fail,bad_trace_drops,trace_overflow,,TRACE_DROPPED\[2\] (CSI1_IN) is 9)
	@echo "top-trace-selftest: wrong TRACE_DROPPED caught"
	grep -q "TRACE_DROP_LAST is 80000d00" $(TRACE_RUNS)/bad_trace_drops_check.log
	@echo "top-trace-selftest: wrong TRACE_DROP_LAST caught"
	$(call trace_plant,fpga,trace_overflow_off,good_trace_off,+seed=22 \
	  +credit_log=$(TRACE_RUNS)/good_trace_off_credits.log)
	! cmp -s $(TRACE_RUNS)/bad_trace_drops_credits.log $(TRACE_RUNS)/good_trace_off_credits.log
	@echo "top-trace-selftest: changed credit log caught"
	! cmp -s $(TRACE_RUNS)/bad_trace_drops.hex $(TRACE_RUNS)/good_trace_off.hex
	@echo "top-trace-selftest: changed record caught"
	$(call trace_plant,ring,trace_wrap,bad_trace_tail,+seed=23 +trace_dump_corrupt=700 +refresh_check \
	  +refresh_gap_limit=900 +refresh_busy_min=100000 +timeout_us=2000)
	$(call trace_must_fail,bad_trace_tail,trace_wrap,--ring-words $(TRACE_RING) --tail,DIFFER)
	@echo "top-trace-selftest: corrupted tail word caught"
	grep -q "^ERROR.*WRAPPED is 1, expected 0" $(TRACE_RUNS)/bad_trace_tail.log
	@echo "top-trace-selftest: unexpected WRAPPED caught"
	grep -q "^ERROR.*refresh gap of" $(TRACE_RUNS)/bad_trace_tail.log
	@echo "top-trace-selftest: refresh gap above a lowered limit caught"
	grep -q "^ERROR.*refreshes inside write traffic" $(TRACE_RUNS)/bad_trace_tail.log
	@echo "top-trace-selftest: too few refreshes inside write traffic caught"
	@echo "PASS top-trace-selftest"

# ----------------------------------------------------------------------------
# Trigger window and host stimulus
# ----------------------------------------------------------------------------
TOP_TRIGGER_GEN := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_vectors.py

$(TOP_BUILD)/fpga/Vtb_top $(TOP_BUILD)/asic/Vtb_top: tb/top/trigger_host.svh

.PHONY: top-trigger top-stimulus top-trigger-selftest top-trigger-cases

top-trigger: top-build
	$(call top_run,fpga,trigger_window,trigger_window,+seed=12 +stall_rx=20 +stall_tx=20 \
	  +trigger_window +timeout_us=6000)
	@echo "top-trigger: PASS"

top-stimulus: top-build
	$(call top_run,fpga,stimulus_short,stimulus_short,+seed=13 +stall_tx=20 +stimulus \
	  +timeout_us=2000)
	@echo "top-stimulus: PASS"

# One run flips a word of the first window, a TRIG_STATUS value and a word
# of the far address read, and stops after that window. Each compare must
# report its own fault. A flipped stimulus LLR must give records that differ
# from the model.
top-trigger-selftest: top-build
	mkdir -p $(TOP_BUILD)/runs
	$(call top_must_fail,bad_window,trigger_window,+seed=12 +trigger_window +trigger_first_only \
	  +trigger_corrupt=100 +register_corrupt=2 +far_corrupt=9,window words differ from the case)
	grep -q "abort trigger TRIG_STATUS read" $(TOP_BUILD)/runs/bad_window.log
	grep -q "word 9 read at ffffc000" $(TOP_BUILD)/runs/bad_window.log
	@echo "top-trigger-selftest: bad_register and bad_far_address caught"
	$(TOP_BUILD)/fpga/Vtb_top +case=$(TOP_CASES)/stimulus_short \
	  +out=$(TOP_BUILD)/runs/bad_stimulus.hex +seed=13 +stimulus +stimulus_corrupt=5 \
	  +timeout_us=2000 > $(TOP_BUILD)/runs/bad_stimulus.log 2>&1
	! $(TOP_CHECK) $(TOP_CASES)/stimulus_short/records.hex $(TOP_BUILD)/runs/bad_stimulus.hex \
	  > $(TOP_BUILD)/runs/bad_stimulus_check.log
	grep -q "differ" $(TOP_BUILD)/runs/bad_stimulus_check.log
	@echo "top-trigger-selftest: bad_stimulus caught"
	@echo "top-trigger-selftest: PASS, every planted fault caught"

# The cases are written by the model, which is the reference of both runs
top-trigger-cases:
	rm -rf $(TOP_CASES)/trigger_window $(TOP_CASES)/stimulus_short
	$(TOP_TRIGGER_GEN) --seed 112 --slots 16 --max-prb 8 --nodesc 1 --out $(TOP_CASES)/trigger_window
	$(TOP_TRIGGER_GEN) --seed 34 --slots 3 --max-prb 4 --out $(TOP_CASES)/stimulus_short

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
	mkdir -p $(TOP_BUILD)/runs
	rm -f $(addprefix $(TOP_BUILD)/runs/reset_,$(addsuffix .status,$(RESET_DOMAINS)))
	for domain in $(RESET_DOMAINS); do \
	  $(MAKE) --no-print-directory top-reset-$$domain > $(TOP_BUILD)/runs/reset_$$domain.make.log 2>&1 || true; \
	  grep -E "^(PASS|FAIL) reset-|^slot .*: [A-Z]+:" $(TOP_BUILD)/runs/reset_$$domain.make.log; done
	@status=0; for domain in $(RESET_DOMAINS); do \
	  result=$$(cat $(TOP_BUILD)/runs/reset_$$domain.status 2>/dev/null || echo none); \
	  if [ $$result != 0 ] && [ $$result != 1 ]; then echo "  $$domain did not run"; status=1; \
	  elif echo " $(RESET_MISSES) " | grep -q " $$domain "; then \
	    if [ $$result = 1 ]; then echo "  $$domain listed miss, fails as known"; \
	    else echo "  $$domain listed miss now passes, update RESET_MISSES"; status=1; fi; \
	  elif [ $$result = 1 ]; then echo "  $$domain FAIL"; status=1; \
	  else echo "  $$domain PASS"; fi; done; exit $$status
	@echo "top-resets-ci: PASS, $(words $(RESET_MISSES)) listed miss ($(RESET_MISSES))"

# The register block answers during a divided reset, which the bridge to
# APB check must catch. The record check must refuse a tx run whose cut
# record is not in its rules, and the first-cycle check a bridge run whose
# read packet comes after the release.
# After top-resets-ci, whose tx run this self-test reads
top-resets-selftest: top-build | top-resets-ci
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

# ============================================================================
# Link windows: relock behind a full speed bridge, egress retrain cuts
# ============================================================================
# The cases are generated into the build folder, because their vectors are
# too large to keep in the repository. Each run writes the rules of the
# slots that the disruption may end, and every other slot must be exact.
LINK_CASES := $(TOP_BUILD)/cases
LINK_GEN   := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_vectors.py
LINK_CHECK := $(PYTHON) tools/check_reset_records.py

$(TOP_BUILD)/fpga/Vtb_top $(TOP_BUILD)/asic/Vtb_top $(TOP_BUILD)/ring/Vtb_top: tb/top/link_scenarios.svh

$(LINK_CASES)/relock_full/records.hex: model/gen_vectors.py $(wildcard model/ucimodel/*.py)
	$(LINK_GEN) --seed 81 --preset relock_full --out $(LINK_CASES)/relock_full

$(LINK_CASES)/retrain_window/records.hex: model/gen_vectors.py $(wildcard model/ucimodel/*.py)
	$(LINK_GEN) --seed 81 --preset retrain_window --out $(LINK_CASES)/retrain_window

# $(1) case, $(2) plusargs
define link_run
	mkdir -p $(TOP_BUILD)/runs
	rm -f $(TOP_BUILD)/runs/$(1).hex.rules
	$(TOP_BUILD)/fpga/Vtb_top +case=$(LINK_CASES)/$(1) +out=$(TOP_BUILD)/runs/$(1).hex $(2) \
	  > $(TOP_BUILD)/runs/$(1).log 2>&1 || true
	grep -E "^(ERROR|NOTE  .*(relock_full|retrain_window|link: rule|decoder: [0-9]+ slots))" \
	  $(TOP_BUILD)/runs/$(1).log | head -60
	if grep -q "^PASS tb_top" $(TOP_BUILD)/runs/$(1).log && $(LINK_CHECK) \
	  $(LINK_CASES)/$(1)/records.hex $(TOP_BUILD)/runs/$(1).hex $(TOP_BUILD)/runs/$(1).hex.rules; \
	  then echo "PASS top-$(subst _,-,$(1))"; else echo "FAIL top-$(subst _,-,$(1))"; exit 1; fi
endef

.PHONY: top-relock-full top-retrain-window top-trace-share top-link-selftest

top-relock-full: top-build $(LINK_CASES)/relock_full/records.hex
	$(call link_run,relock_full,+seed=41 +scenario=relock_full +timeout_us=1500)

# Each retrain holds the egress for about 20 us, so the latency limit is
# lifted for this run.
top-retrain-window: top-build $(LINK_CASES)/retrain_window/records.hex
	$(call link_run,retrain_window,+seed=42 +scenario=retrain_window +timeout_us=1500 \
	  +latency_limit=1000000)

# Each setup check must refuse a run that misses its window: a pause six
# words short of two FIFO turns, and retrains aimed 300 ns after the build.
# $(1) case, $(2) run name, $(3) plusargs, $(4) line the log must hold
define link_must_fail
	$(TOP_BUILD)/fpga/Vtb_top +case=$(LINK_CASES)/$(1) +out=$(TOP_BUILD)/runs/$(2).hex $(3) \
	  > $(TOP_BUILD)/runs/$(2).log 2>&1 || true
	! grep -q "^PASS tb_top" $(TOP_BUILD)/runs/$(2).log
	grep "$(4)" $(TOP_BUILD)/runs/$(2).log
	@echo "top-link-selftest: $(2) caught"
endef

top-link-selftest: top-build $(LINK_CASES)/relock_full/records.hex $(LINK_CASES)/retrain_window/records.hex
	mkdir -p $(TOP_BUILD)/runs
	$(call link_must_fail,relock_full,bad_pause,+seed=41 +scenario=relock_full +timeout_us=1500 \
	  +relock_pause_words=4090,not inside a slot exactly two FIFO turns past the cut)
	$(call link_must_fail,retrain_window,bad_aim,+seed=42 +scenario=retrain_window +timeout_us=1500 \
	  +latency_limit=1000000 +window_shift_ns=300,did not reach the window of each kind)
	@echo "PASS top-link-selftest"

# ----------------------------------------------------------------------------
# Trace inside and beyond the UCI share
# ----------------------------------------------------------------------------
# Dense HARQ-ACK, CSI part 1 and CSI part 2 at 10 to 30 PRBs, and the
# densest slot inside the share at 273 PRBs. The trace FIFOs must never
# fill, so the only loss is the quota cut of the slots beyond the share.
TRACE_SHARE_RUNS := trace_dense_share trace_beyond_share trace_densest_share

# The 273-PRB slot takes 2 ms at the link rate, and reading its ring back
# over the bridge takes about 3 ms more
trace_share_timeout                     := 2000
trace_share_timeout_trace_densest_share := 7000

.PHONY: $(addprefix top-trace-share-,$(TRACE_SHARE_RUNS))

# The trace and the records are checked also when the bench fails, so that
# a loss shows in every stream that it touched.
$(addprefix top-trace-share-,$(TRACE_SHARE_RUNS)): top-trace-share-%: top-build
	mkdir -p $(TRACE_RUNS)
	rm -f $(TRACE_RUNS)/$*_dump.hex $(TRACE_RUNS)/$*_dropped.hex $(TRACE_RUNS)/$*_drop_last.txt
	$(TOP_BUILD)/fpga/Vtb_top +case=$(TOP_CASES)/$* +out=$(TRACE_RUNS)/$*.hex +trace_dump=$(TRACE_RUNS)/$* \
	  +seed=24 +trace_fifo_room +timeout_us=$(or $(trace_share_timeout_$*),$(trace_share_timeout)) \
	  > $(TRACE_RUNS)/$*.log 2>&1 || true
	grep -E "^(ERROR|(PASS|FAIL) tb_top)" $(TRACE_RUNS)/$*.log | head -40
	sed -n '/^Trace ring read back/,/^sdram_model/p' $(TRACE_RUNS)/$*.log
	status=0; grep -q "^PASS tb_top" $(TRACE_RUNS)/$*.log || status=1; \
	  $(TRACE_CHECK) $(TOP_CASES)/$* $(TRACE_RUNS)/$*_dump.hex --dropped $(TRACE_RUNS)/$*_dropped.hex \
	    --drop-last $$(cat $(TRACE_RUNS)/$*_drop_last.txt 2>/dev/null || echo missing) \
	    --records $(TRACE_RUNS)/$*.hex > $(TRACE_RUNS)/$*_check.log || status=1; \
	  grep -v "^check_trace: .* entry [0-9]*: " $(TRACE_RUNS)/$*_check.log | head -30; \
	  $(TOP_CHECK) $(TOP_CASES)/$*/records.hex $(TRACE_RUNS)/$*.hex | tail -5 || status=1; \
	  exit $$status

top-trace-share: top-build
	status=0; for run in $(TRACE_SHARE_RUNS); do \
	  if $(MAKE) --no-print-directory top-trace-share-$$run; then echo "PASS $$run"; \
	  else echo "FAIL $$run"; status=1; fi; done; \
	  if [ $$status = 0 ]; then echo "PASS top-trace-share"; else echo "FAIL top-trace-share"; fi; \
	  exit $$status

# The room check must fail when the input FIFO shows no room
.PHONY: top-trace-share-selftest
top-trace-share-selftest: top-build
	mkdir -p $(TRACE_RUNS)
	$(TOP_BUILD)/fpga/Vtb_top +case=$(TOP_CASES)/trace_beyond_share +out=$(TRACE_RUNS)/room_selftest.hex \
	  +trace_dump=$(TRACE_RUNS)/room_selftest +seed=24 +trace_fifo_room +trace_full_us=250 \
	  +timeout_us=2000 > $(TRACE_RUNS)/room_selftest.log 2>&1 || true
	grep -E "FIFO without room|shown full" $(TRACE_RUNS)/room_selftest.log
	grep -q "a trace FIFO filled" $(TRACE_RUNS)/room_selftest.log \
	  || { echo "FAIL top-trace-share-selftest: full input FIFO not caught"; exit 1; }
	@echo "PASS top-trace-share-selftest: full input FIFO caught"

# The cases are written by the model, which is the reference of both runs
top-trace-share-cases:
	rm -rf $(addprefix $(TOP_CASES)/,$(TRACE_SHARE_RUNS))
	for run in $(TRACE_SHARE_RUNS); do \
	  $(TOP_TRIGGER_GEN) --seed 77 --preset $$run --trace on --out $(TOP_CASES)/$$run || exit 1; done
