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
	@mkdir -p $(TB_SUBSYSTEM)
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
subsystem-test: $(TB_SUBSYSTEM)/asic/Vtb_subsystem $(TB_SUBSYSTEM)/fpga/Vtb_subsystem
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
subsystem-div-reset: $(TB_SUBSYSTEM)/asic/Vtb_subsystem $(TB_SUBSYSTEM)/fpga/Vtb_subsystem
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

# ----------------------------------------------------------------------------
# Field-room race, directed case
# ----------------------------------------------------------------------------
# A long polar field holds one half of its buffer under a 90% output stall
# while short polar slots queue behind it. The monitor counts claims, holds
# and covers, and the bench fails on the free-half assertion of the buffer.
FIELD_RACE_CASE    = tests/cases/model/field_race
FIELD_RACE         = $(BUILD)/field_race
FIELD_RACE_FAULTS  = no_claim_check no_buffer_check
FIELD_RACE_ARGS    = +case=$(FIELD_RACE_CASE) +stall_in=0 +seed=5 \
                     +verilator+rand+reset+2 +verilator+seed+5
FIELD_RACE_TB      = tb/subsystem/tb_subsystem.sv tb/subsystem/field_race_monitor.sv
FIELD_RACE_RTL     = $(filter-out rtl/subsystem/uci_subsystem.sv,$(SUBSYSTEM_FILES)) \
                     $(wildcard rtl/wrappers/asic/*.sv)

# Planted faults in a copy of the subsystem top
FIELD_RACE_ROOM    = assign field_room\[field\] = buffer_room\[field\] && claims_in_flight\[field\] == '0;
FIELD_RACE_SED_no_claim_check  = s/$(FIELD_RACE_ROOM)/assign field_room[field] = buffer_room[field];/
FIELD_RACE_SED_no_buffer_check = s/$(FIELD_RACE_ROOM)/assign field_room[field] = claims_in_flight[field] == '0;/

$(FIELD_RACE)/good/uci_subsystem.sv: rtl/subsystem/uci_subsystem.sv
	@mkdir -p $(@D)
	cp $< $@

$(FIELD_RACE)/%/uci_subsystem.sv: rtl/subsystem/uci_subsystem.sv
	@mkdir -p $(@D)
	sed "$(FIELD_RACE_SED_$*)" $< > $@
	@! cmp -s $< $@ || { echo "FAIL subsystem-field-race-selftest: fault $* planted nothing"; rm $@; exit 1; }

$(FIELD_RACE)/%/Vtb_subsystem: $(FIELD_RACE)/%/uci_subsystem.sv $(FIELD_RACE_RTL) $(FIELD_RACE_TB)
	verilator --binary --timing -j 2 -MAKEFLAGS OPT_FAST=-O1 --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module tb_subsystem \
	  -Mdir $(@D) -o Vtb_subsystem $(FIELD_RACE_RTL) $< $(FIELD_RACE_TB) \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# A run passes with exact records, a silent buffer assertion, no monitor
# error and every cover met. Each reason for a miss is written to its verdict
# file, so an empty verdict is a pass. Arguments: run name, build, output
# stall in percent.
define field_race_run
  mkdir -p $(FIELD_RACE)/$(1); \
  $(FIELD_RACE)/$(2)/Vtb_subsystem $(FIELD_RACE_ARGS) +stall_out=$(3) \
    +out=$(FIELD_RACE)/$(1)/records.hex > $(FIELD_RACE)/$(1)/run.log 2>&1; \
  echo $$? > $(FIELD_RACE)/$(1)/run.rc; \
  $(PYTHON) tools/check_records.py $(FIELD_RACE_CASE)/records.hex $(FIELD_RACE)/$(1)/records.hex \
    > $(FIELD_RACE)/$(1)/check.log 2>&1; echo $$? > $(FIELD_RACE)/$(1)/check.rc; \
  { grep -h 'started with no free half\|%Error' $(FIELD_RACE)/$(1)/run.log | head -3; \
    [ `cat $(FIELD_RACE)/$(1)/run.rc` = 0 ] || echo "simulation ended with `cat $(FIELD_RACE)/$(1)/run.rc`"; \
    grep -h 'field_race: ERROR\|cover missed' $(FIELD_RACE)/$(1)/run.log; \
    grep -q '^field_race: 0 monitor errors' $(FIELD_RACE)/$(1)/run.log || echo "monitor summary missing or not clean"; \
    [ `cat $(FIELD_RACE)/$(1)/check.rc` = 0 ] || echo "records: `tail -1 $(FIELD_RACE)/$(1)/check.log`"; \
  } > $(FIELD_RACE)/$(1)/verdict
endef

.PHONY: subsystem-field-race subsystem-field-race-selftest
subsystem-field-race: $(FIELD_RACE)/good/Vtb_subsystem
	@$(call field_race_run,good,good,90)
	@grep -h '^field_race: [A-Z0-9 ]\{4\} claims\|window not reached' $(FIELD_RACE)/good/run.log
	@echo "records: `tail -1 $(FIELD_RACE)/good/check.log`"
	@if [ -s $(FIELD_RACE)/good/verdict ]; then cat $(FIELD_RACE)/good/verdict; \
	  echo "FAIL subsystem-field-race"; exit 1; else echo "PASS subsystem-field-race"; fi

# Removing the buffer-room term must be caught, and so must the good design
# without the output stall, which leaves no ACK half draining. Removing the
# in-flight term is run and its outcome printed only, because the planner
# spaces two polar admissions at least 40 cycles apart and a claim is in
# flight for 19.
subsystem-field-race-selftest: $(foreach fault,$(FIELD_RACE_FAULTS),$(FIELD_RACE)/$(fault)/Vtb_subsystem) \
    $(FIELD_RACE)/good/Vtb_subsystem
	@status=0; \
	$(call field_race_run,no_stall,good,0); \
	if [ -s $(FIELD_RACE)/no_stall/verdict ]; then \
	  echo "no output stall: caught, `head -1 $(FIELD_RACE)/no_stall/verdict`"; \
	else echo "no output stall: not caught"; status=1; fi; \
	for fault in $(FIELD_RACE_FAULTS); do \
	  $(call field_race_run,$$fault,$$fault,90); \
	  if [ -s $(FIELD_RACE)/$$fault/verdict ]; then \
	    echo "fault $$fault: caught, `head -1 $(FIELD_RACE)/$$fault/verdict`"; \
	  else \
	    echo "fault $$fault: not caught, `grep -h 'window not reached' $(FIELD_RACE)/$$fault/run.log`"; \
	    [ $$fault = no_claim_check ] || status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "PASS subsystem-field-race-selftest"; \
	else echo "FAIL subsystem-field-race-selftest"; exit 1; fi

# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------
DIRECTED_CASES = tests/cases/subsystem
DIRECTED       = $(BUILD)/subsystem_directed
MAKE_CASES     = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/subsystem/make_cases.py

.PHONY: subsystem-cases
subsystem-cases:
	$(MAKE_CASES) csi2_two_bit_punct --out $(DIRECTED_CASES)/csi2_two_bit_punct
	$(MAKE_CASES) flush_wait --out $(DIRECTED_CASES)/flush_wait
	$(MAKE_CASES) desc_release --out $(DIRECTED_CASES)/desc_release
	$(MAKE_CASES) drop_words --out $(DIRECTED_CASES)/drop_words
	$(MAKE_CASES) done_early --out $(DIRECTED_CASES)/done_early
	$(MAKE_CASES) empty_slot --out $(DIRECTED_CASES)/empty_slot

# One run in one view. Arguments: run name, view, case folder, model records,
# checker options, bench arguments, awk filter of the records compared. A
# failed bench or record check sets status and prints its first lines.
define directed_run
  run=$(DIRECTED)/$(1).$(2); mkdir -p $(DIRECTED); \
  $(TB_SUBSYSTEM)/$(2)/Vtb_subsystem +case=$(3) +out=$$run.hex +seed=7 \
    +verilator+rand+reset+2 +verilator+seed+7 $(6) > $$run.log 2>&1; rc=$$?; \
  awk '$(7)' $(4) > $$run.expect.hex; awk '$(7)' $$run.hex > $$run.got.hex; \
  $(PYTHON) tools/check_records.py $$run.expect.hex $$run.got.hex $(5) > $$run.check 2>&1; \
  check=$$?; \
  if [ $$rc = 0 ] && [ $$check = 0 ]; then echo "$(1) $(2): pass, `tail -1 $$run.check`"; \
  else echo "$(1) $(2): fail"; status=1; \
    grep -h '^FAIL\|%Error\|FLUSH written\|divided reset' $$run.log | head -4 | sed 's/^/  /'; \
    [ $$check = 0 ] || head -4 $$run.check | sed 's/^/  records: /'; fi
endef

VIEWS = asic fpga
SUBSYSTEM_BENCHES = $(TB_SUBSYSTEM)/asic/Vtb_subsystem $(TB_SUBSYSTEM)/fpga/Vtb_subsystem

# Two-bit CSI part 2 with HARQ-ACK on reserved REs at Qm 4 and 6
.PHONY: subsystem-csi2-punct
subsystem-csi2-punct: $(SUBSYSTEM_BENCHES)
	@status=0; \
	for view in $(VIEWS); do \
	  $(call directed_run,csi2_punct,$$view,$(DIRECTED_CASES)/csi2_two_bit_punct,\
	    $(DIRECTED_CASES)/csi2_two_bit_punct/records.hex,,+stall_in=20 +stall_out=30,1); \
	done; \
	if [ $$status = 0 ]; then echo "PASS subsystem-csi2-punct"; \
	else echo "FAIL subsystem-csi2-punct"; exit 1; fi

# CTRL.FLUSH, then a divided reset, while slot 00 waits for its polar field
# record. The bench starts the CTRL write 5 cycles before it completes.
FLUSH_DELAYS   = 6 30 60
DIV_DELAYS     = 10 35 65
FLUSH_WAIT     = $(DIRECTED_CASES)/flush_wait
FLUSH_ARGS     = +stall_in=0 +stall_out=0 +event_slot=1 +wait_slot=00 +check_counters

.PHONY: subsystem-flush-wait
subsystem-flush-wait: $(SUBSYSTEM_BENCHES)
	@status=0; \
	for view in $(VIEWS); do \
	  for delay in $(FLUSH_DELAYS); do \
	    $(call directed_run,flush_wait_$$delay,$$view,$(FLUSH_WAIT),$(FLUSH_WAIT)/records.hex,\
	      --allow-abort 6 --require-abort 1,$(FLUSH_ARGS) +event=flush +event_delay=$$delay,1); \
	  done; \
	  for delay in $(DIV_DELAYS); do \
	    $(call directed_run,div_wait_$$delay,$$view,$(FLUSH_WAIT),$(FLUSH_WAIT)/records.hex,\
	      --allow-abort 5 --require-abort 1,$(FLUSH_ARGS) +event=div_reset +event_delay=$$delay,1); \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "PASS subsystem-flush-wait"; \
	else echo "FAIL subsystem-flush-wait"; exit 1; fi

# Core reset with slot 05 open at the input, then slot 15 in entry 5
RESET_LENGTHS  = 1 7 30
DESC_RELEASE   = $(DIRECTED_CASES)/desc_release

.PHONY: subsystem-desc-release
subsystem-desc-release: $(SUBSYSTEM_BENCHES)
	@status=0; \
	for view in $(VIEWS); do \
	  for length in $(RESET_LENGTHS); do \
	    $(call directed_run,desc_release_$$length,$$view,$(DESC_RELEASE)/open,\
	      $(DESC_RELEASE)/next/records.hex,,+stall_in=0 +stall_out=30 +reset_at_word=5 \
	      +reset_cycles=$$length +case_after_reset=$(DESC_RELEASE)/next +check_counters,1); \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "PASS subsystem-desc-release"; \
	else echo "FAIL subsystem-desc-release"; exit 1; fi

# DROP_WORDS after three LENGTH aborts
.PHONY: subsystem-drop-words
subsystem-drop-words: $(SUBSYSTEM_BENCHES)
	@status=0; \
	for view in $(VIEWS); do \
	  $(call directed_run,drop_words,$$view,$(DIRECTED_CASES)/drop_words,\
	    $(DIRECTED_CASES)/drop_words/records.hex,,+stall_in=20 +stall_out=30 \
	    +check=$(DIRECTED_CASES)/drop_words/check.hex +check_counters,1); \
	done; \
	if [ $$status = 0 ]; then echo "PASS subsystem-drop-words"; \
	else echo "FAIL subsystem-drop-words"; exit 1; fi

# Slot 01 completes while slot 00 folds two polar blocks. Slot 00 is cut by
# the core reset without records, so only slot 01 is compared.
.PHONY: subsystem-done-early
subsystem-done-early: $(SUBSYSTEM_BENCHES)
	@status=0; \
	for view in $(VIEWS); do \
	  $(call directed_run,done_early,$$view,$(DIRECTED_CASES)/done_early,\
	    $(DIRECTED_CASES)/done_early/records.hex,,+stall_in=0 +stall_out=0 +watch_slot=01 \
	    +check_counters,$$2 == "01"); \
	done; \
	if [ $$status = 0 ]; then echo "PASS subsystem-done-early"; \
	else echo "FAIL subsystem-done-early"; exit 1; fi

# Slot 01 has no data and completes while slot 00's DATA records leave.
# Input 1 reads SLOTS_DONE and ERR 5 and 23 edges after slot 01's last word
# left, with out_ready high. Input 2 writes CTRL.FLUSH 6 to 30 edges after
# that word left, while slot 00's last DATA record (to edge 34) still leaves.
# Input 3 holds out_ready high 2 cycles in 8, so slot 01's HEADER waits
# behind slot 00's DATA record until about 104 edges after slot 01's last
# input word, and the flush access edge is swept from 4 to 104 edges after it.
EMPTY_SLOT        = $(DIRECTED_CASES)/empty_slot
EMPTY_COUNT_READS = 2:done 2:err 20:done
EMPTY_DONE_DELAYS = 0 4 12 24
EMPTY_WAIT_DELAYS = 0 14 50 100
EMPTY_COUNT_ARGS  = +stall_in=0 +stall_out=0 +count_slot=01 +count_limit=30
EMPTY_DONE_ARGS   = +stall_in=0 +stall_out=0 +event=flush +event_after_slot=01
EMPTY_WAIT_ARGS   = +stall_in=0 +gap_slot=1 +gap_cycles=156 +ready_high=2 +ready_low=6 \
                    +event=flush +event_slot=1 +header_wait_slot=01

# One run in one view, checked against the rules the bench writes. Arguments:
# run name, view, input folder, bench arguments.
define empty_slot_run
  run=$(DIRECTED)/$(1).$(2); mkdir -p $(DIRECTED); \
  $(TB_SUBSYSTEM)/$(2)/Vtb_subsystem +case=$(3) +out=$$run.hex +seed=7 +rules=$$run.rules \
    +verilator+rand+reset+2 +verilator+seed+7 $(4) > $$run.log 2>&1; rc=$$?; \
  if [ -f $$run.rules ]; then \
    PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/subsystem/check_slot_rules.py $(3)/records.hex $$run.hex --rules $$run.rules \
      > $$run.check 2>&1; check=$$?; \
  else echo "no rule file" > $$run.check; check=1; fi; \
  if [ $$rc = 0 ] && [ $$check = 0 ]; then echo "$(1) $(2): pass, `tail -1 $$run.check`"; \
  else echo "$(1) $(2): fail"; status=1; \
    grep -h '^FAIL\|%Error' $$run.log | head -4 | sed 's/^/  /'; \
    [ $$check = 0 ] || grep -v 'passed,' $$run.check | head -4 | sed 's/^/  records: /'; fi
endef

.PHONY: subsystem-empty-slot
subsystem-empty-slot: $(SUBSYSTEM_BENCHES)
	@status=0; mkdir -p $(DIRECTED); rm -f $(DIRECTED)/empty_*.rules; \
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/subsystem/check_slot_rules.py $(EMPTY_SLOT)/flush_done/records.hex --selftest \
	  > $(DIRECTED)/empty_selftest.log 2>&1 || status=1; \
	echo "rule selftest: `grep -c ' caught$$' $(DIRECTED)/empty_selftest.log` of 5 bad streams caught,\
	 good stream`grep 'good stream' $(DIRECTED)/empty_selftest.log | cut -d: -f2`"; \
	for view in $(VIEWS); do \
	  for read in $(EMPTY_COUNT_READS); do \
	    $(call empty_slot_run,empty_count_$${read%:*}_$${read#*:},$$view,$(EMPTY_SLOT)/count,\
	      $(EMPTY_COUNT_ARGS) +count_delay=$${read%:*} +count_first=$${read#*:}); \
	  done; \
	  for delay in $(EMPTY_DONE_DELAYS); do \
	    $(call empty_slot_run,empty_flush_done_$$delay,$$view,$(EMPTY_SLOT)/flush_done,\
	      $(EMPTY_DONE_ARGS) +event_delay=$$delay); \
	  done; \
	  for delay in $(EMPTY_WAIT_DELAYS); do \
	    $(call empty_slot_run,empty_flush_header_$$delay,$$view,$(EMPTY_SLOT)/flush_header,\
	      $(EMPTY_WAIT_ARGS) +event_delay=$$delay); \
	  done; \
	done; \
	if [ $$status = 0 ]; then echo "PASS subsystem-empty-slot"; \
	else echo "FAIL subsystem-empty-slot"; exit 1; fi

# Two-bit CSI part 2 fold and placeholder types in the model, against a
# reference written from TS 38.212 in the test
.PHONY: unit-csi2-punct-fold
unit-csi2-punct-fold:
	@if PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -p no:cacheprovider -q \
	    tests/model/test_csi2_punct_fold.py > $(BUILD)/csi2_punct_fold.log 2>&1; then \
	  tail -1 $(BUILD)/csi2_punct_fold.log; echo "PASS unit-csi2-punct-fold"; \
	else grep '^FAILED\|^ERROR' $(BUILD)/csi2_punct_fold.log | head -8; \
	  tail -1 $(BUILD)/csi2_punct_fold.log; echo "FAIL unit-csi2-punct-fold"; exit 1; fi
