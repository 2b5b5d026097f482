# ============================================================================
# tb_unit_registers.mk : register block unit bench in both wrapper views
# ============================================================================

UNIT_REG_BUILD   = $(BUILD)/unit/registers
UNIT_REG_SOURCES = rtl/pkg/uci_pkg.sv rtl/subsystem/uci_registers.sv \
                   tb/unit/registers/tb_registers.sv
UNIT_REG_TESTS   = reset_values access_types unmapped err_w1c irq table_lock descriptor_lock \
                   release_phases doorbell_release read_latency counters core_reset divided_reset
UNIT_REG_SEED   ?= 1
UNIT_TIMEOUT    ?= 120

UNIT_VERILATOR ?= verilator --binary --timing -j 2 -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint \
                  -Wno-style --x-assign unique --x-initial unique --timescale 1ns/1ps

# ----------------------------------------------------------------------------
# Build, one binary per view
# ----------------------------------------------------------------------------
$(UNIT_REG_BUILD)/%/Vtb_registers: $(UNIT_REG_SOURCES) $(wildcard rtl/wrappers/*/*.sv)
	@mkdir -p $(UNIT_REG_BUILD)
	$(UNIT_VERILATOR) $(UNIT_COVERAGE_FLAGS) --top-module tb_registers \
	  -Mdir $(UNIT_REG_BUILD)/$* -o Vtb_registers \
	  rtl/pkg/uci_pkg.sv $(wildcard rtl/wrappers/$*/*.sv) rtl/subsystem/uci_registers.sv \
	  tb/unit/registers/tb_registers.sv \
	  > $(UNIT_REG_BUILD)/$*.build.log 2>&1 \
	  || { tail -30 $(UNIT_REG_BUILD)/$*.build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every test of the bench counts once per view. A run that crashes, times out
# or prints no summary counts as one failure.
.PHONY: unit-registers unit-registers-negative unit-registers-wrap
unit-registers: $(UNIT_REG_BUILD)/asic/Vtb_registers $(UNIT_REG_BUILD)/fpga/Vtb_registers
	@passed=0; failed=0; \
	for view in asic fpga; do \
	  log=$(UNIT_REG_BUILD)/$$view.log; \
	  timeout $(UNIT_TIMEOUT) $(UNIT_REG_BUILD)/$$view/Vtb_registers +seed=$(UNIT_REG_SEED) \
	    +verilator+coverage+file+$$log.dat > $$log 2>&1; status=$$?; \
	  summary=$$(grep -E '^registers: [0-9]+ passed, [0-9]+ failed$$' $$log | tail -1); \
	  grep -E '^(PASS|FAIL)' $$log | sed "s/^/$$view: /"; \
	  if [ -z "$$summary" ] || [ $$status -ne 0 ]; then \
	    echo "$$view: run ended with status $$status and no complete summary"; \
	    tail -5 $$log; failed=$$((failed + 1)); \
	  fi; \
	  if [ -n "$$summary" ]; then \
	    set -- $$(echo "$$summary" | tr -dc '0-9 '); \
	    passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	  fi; \
	done; \
	echo "unit-registers: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# Each test is run with one expected value corrupted and must then fail.
unit-registers-negative: $(UNIT_REG_BUILD)/asic/Vtb_registers
	@caught=0; missed=0; \
	for test in $(UNIT_REG_TESTS); do \
	  log=$(UNIT_REG_BUILD)/negative.$$test.log; \
	  timeout $(UNIT_TIMEOUT) $(UNIT_REG_BUILD)/asic/Vtb_registers +test=$$test \
	    +corrupt=$$test > $$log 2>&1; \
	  if grep -q "^FAIL $$test " $$log; then caught=$$((caught + 1)); \
	  else echo "corrupted $$test was not caught"; missed=$$((missed + 1)); fi; \
	done; \
	echo "unit-registers-negative: $$caught passed, $$missed failed"; \
	test $$missed -eq 0

# Counter wrap: 2^32 + 3 events, several minutes, outside CI
unit-registers-wrap: $(UNIT_REG_BUILD)/asic/Vtb_registers
	@log=$(UNIT_REG_BUILD)/wrap.log; \
	timeout 3600 $(UNIT_REG_BUILD)/asic/Vtb_registers +test=counter_wrap +wrap > $$log 2>&1; \
	grep -E '^(PASS|FAIL)' $$log; \
	grep -q '^PASS counter_wrap' $$log && echo "unit-registers-wrap: 1 passed, 0 failed" \
	  || { echo "unit-registers-wrap: 0 passed, 1 failed"; exit 1; }
