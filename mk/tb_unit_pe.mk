# ============================================================================
# tb_unit_pe.mk : position engine unit bench and unit line coverage
# ============================================================================

UNIT_PE_BUILD   = $(BUILD)/unit/pe
UNIT_PE_RUNS    = tb/unit/position_engine/runs.txt
UNIT_PE_BENCH   = tb/unit/position_engine/tb_position_engine.sv
UNIT_PE_SOURCES = rtl/pkg/uci_pkg.sv rtl/subsystem/uci_pe_pkg.sv rtl/subsystem/uci_pe_divider.sv \
                  rtl/subsystem/uci_pe_planner.sv rtl/subsystem/uci_pe_field_stage.sv \
                  rtl/subsystem/uci_pe_descrambler.sv rtl/subsystem/uci_pe_expander.sv \
                  rtl/subsystem/uci_position_engine.sv
UNIT_TIMEOUT   ?= 120

UNIT_VERILATOR ?= verilator --binary --timing -j 2 -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint \
                  -Wno-style --x-assign unique --x-initial unique --timescale 1ns/1ps

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The engine instantiates no wrapper, so one build serves both views.
$(UNIT_PE_BUILD)/obj/Vtb_position_engine: $(UNIT_PE_SOURCES) $(UNIT_PE_BENCH)
	@mkdir -p $(UNIT_PE_BUILD)
	$(UNIT_VERILATOR) $(UNIT_COVERAGE_FLAGS) --top-module tb_position_engine \
	  -Mdir $(UNIT_PE_BUILD)/obj -o Vtb_position_engine $(UNIT_PE_SOURCES) $(UNIT_PE_BENCH) \
	  > $(UNIT_PE_BUILD)/build.log 2>&1 || { tail -30 $(UNIT_PE_BUILD)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# One line of runs.txt is one run. A run passes only on its own PASS line,
# so a crash, a time-out or a file it cannot read is a failure. With
# NEGATIVE=1 every run takes its negative options and must fail instead.
UNIT_PE_LOOP = \
	passed=0; failed=0; \
	while read -r name folder scenario options negative; do \
	  case "$$name" in ''|'\#'*) continue;; esac; \
	  extra=""; [ -n "$(NEGATIVE)" ] && extra="$$negative"; \
	  log=$(UNIT_PE_BUILD)/$$name$(if $(NEGATIVE),.negative).log; \
	  timeout $(UNIT_TIMEOUT) $(UNIT_PE_BUILD)/obj/Vtb_position_engine +verilator+coverage+file+$$log.dat \
	    $$(echo "$$extra $$options" | sed 's/+/ +/g') +case=$$folder +scenario=$$scenario \
	    > $$log 2>&1; status=$$?; \
	  if grep -q '^PASS ' $$log && [ $$status -eq 0 ]; then result=pass; else result=fail; fi; \
	  if [ -n "$(NEGATIVE)" ]; then \
	    if [ $$result = fail ] && grep -q '^FAIL ' $$log; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "$$name: negative run was not caught"; fi; \
	  elif [ $$result = pass ]; then \
	    passed=$$((passed + 1)); echo "$$name: $$(grep '^PASS ' $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "$$name: FAIL (status $$status)"; \
	    grep -E '^FAIL|Error|fatal' $$log | head -4 | sed 's/^/  /'; \
	  fi; \
	done < $(UNIT_PE_RUNS)

.PHONY: unit-pe unit-pe-negative
unit-pe: $(UNIT_PE_BUILD)/obj/Vtb_position_engine
	@rm -f $(UNIT_PE_BUILD)/*.log $(UNIT_PE_BUILD)/*.dat
	@$(UNIT_PE_LOOP); \
	grep -h -E '^(planner|throughput|back to back):' $(UNIT_PE_BUILD)/throughput.log \
	  $(UNIT_PE_BUILD)/back_to_back.log 2>/dev/null; \
	echo "unit-pe: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

unit-pe-negative: NEGATIVE = 1
unit-pe-negative: $(UNIT_PE_BUILD)/obj/Vtb_position_engine
	@$(UNIT_PE_LOOP); \
	echo "unit-pe-negative: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# ----------------------------------------------------------------------------
# Line coverage of both unit benches
# ----------------------------------------------------------------------------
COVERAGE_BUILD = $(BUILD)/coverage

.PHONY: unit-coverage
unit-coverage:
	@rm -rf $(COVERAGE_BUILD) && mkdir -p $(COVERAGE_BUILD)
	$(MAKE) --no-print-directory unit-pe unit-registers BUILD=$(COVERAGE_BUILD)/run \
	  UNIT_COVERAGE_FLAGS="--coverage-line"
	$(MAKE) --no-print-directory unit-coverage-report

# Annotation and summary of the last unit-coverage run
.PHONY: unit-coverage-report
unit-coverage-report:
	@rm -rf $(COVERAGE_BUILD)/annotated && mkdir -p $(COVERAGE_BUILD)/annotated
	@# Each bench and view is annotated apart, so the summary shows both
	@# wrapper views. Without --annotate-all a fully covered source is not
	@# written at all.
	@for group in pe registers.asic registers.fpga; do \
	  case $$group in \
	    pe)  files=$$(find $(COVERAGE_BUILD)/run/unit/pe -name '*.dat');; \
	    *)   files=$(COVERAGE_BUILD)/run/unit/registers/$${group#registers.}.log.dat;; \
	  esac; \
	  verilator_coverage --annotate $(COVERAGE_BUILD)/annotated/$$group --annotate-all \
	    --annotate-min 1 $$files \
	    > $(COVERAGE_BUILD)/$$group.annotate.log || exit 1; \
	  test -n "$$(ls $(COVERAGE_BUILD)/annotated/$$group | grep -v '^tb_')" || \
	    { echo "unit-coverage: no RTL annotated for $$group"; exit 1; }; \
	done
	@{ printf "%-34s %8s %8s %7s\n" "File" "Lines" "Missed" "Covered"; \
	  for file in $(COVERAGE_BUILD)/annotated/*/*.sv; do \
	    case $$(basename $$file) in tb_*) continue;; esac; \
	    total=$$(grep -c -E '^[ %][0-9]{6}' $$file); missed=$$(grep -c -E '^%0{6}' $$file); \
	    printf "%-34s %8d %8d %6.1f%%\n" $$(basename $$(dirname $$file))/$$(basename $$file) \
	      $$total $$missed \
	      $$(echo "$$total $$missed" | awk '{print $$1 ? 100 * ($$1 - $$2) / $$1 : 0}'); \
	  done; } | tee $(COVERAGE_BUILD)/summary.txt
	@echo "unit-coverage: annotated sources in $(COVERAGE_BUILD)/annotated, summary in $(COVERAGE_BUILD)/summary.txt"
