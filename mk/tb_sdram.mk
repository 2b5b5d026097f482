# ============================================================================
# tb_sdram.mk : SDRAM model self-test and SDRAM controller bench
# ============================================================================

SDRAM_TB_BUILD  = $(BUILD)/sdram_tb
SDRAM_MODEL     = tb/sdram/sdram_model_pkg.sv tb/sdram/sdram_model.sv
SDRAM_WAIVERS   = -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL -Wno-ZERODLY -Wno-DECLFILENAME
SDRAM_VERILATOR = verilator --binary --timing -j 2 -MAKEFLAGS OPT_FAST=-O1 -Wall $(SDRAM_WAIVERS) \
                  --x-assign unique --x-initial unique --timescale 1ns/1ps
SDRAM_TIMEOUT  ?= 300

.PHONY: sdram-model-lint sdram-model-selftest

# ----------------------------------------------------------------------------
# Model self-test
# ----------------------------------------------------------------------------
sdram-model-lint:
	verilator --lint-only -Wall --timing $(SDRAM_WAIVERS) $(SDRAM_MODEL) --top-module sdram_model

$(SDRAM_TB_BUILD)/model.vvp: $(SDRAM_MODEL) tb/sdram/tb_sdram_model.sv
	@mkdir -p $(SDRAM_TB_BUILD)
	iverilog -g2012 -o $@ -s tb_sdram_model $^

$(SDRAM_TB_BUILD)/model_obj/Vtb_sdram_model: $(SDRAM_MODEL) tb/sdram/tb_sdram_model.sv
	@mkdir -p $(SDRAM_TB_BUILD)
	$(SDRAM_VERILATOR) --Mdir $(SDRAM_TB_BUILD)/model_obj --top-module tb_sdram_model $^ \
	  > $(SDRAM_TB_BUILD)/model_build.log 2>&1 || { tail -30 $(SDRAM_TB_BUILD)/model_build.log; exit 1; }

# Each simulator runs every sequence once with all checks and once with the
# tRCD check switched off in the model, which the self-test must report. A
# copy of the model that drives read data a cycle late must fail the read
# data window.
sdram-model-selftest: sdram-model-lint $(SDRAM_TB_BUILD)/model.vvp $(SDRAM_TB_BUILD)/model_obj/Vtb_sdram_model
	@set -o pipefail; status=0; \
	for simulator in icarus verilator; do \
	  if [ $$simulator = icarus ]; then run="vvp -n $(SDRAM_TB_BUILD)/model.vvp"; \
	  else run="$(SDRAM_TB_BUILD)/model_obj/Vtb_sdram_model"; fi; \
	  log=$(SDRAM_TB_BUILD)/model_$$simulator.log; \
	  timeout $(SDRAM_TIMEOUT) $$run > $$log 2>&1; \
	  grep -E '^(ok|FAIL|SKIP|PASS)' $$log | sed "s/^/$$simulator: /"; \
	  grep -q '^PASS tb_sdram_model' $$log || { echo "$$simulator: self-test failed"; status=1; }; \
	  log=$(SDRAM_TB_BUILD)/model_$$simulator.blind.log; \
	  timeout $(SDRAM_TIMEOUT) $$run +sdram_model_ignore=tRCD > $$log 2>&1; \
	  if grep -q '^FAIL write before tRCD ' $$log && grep -q '^FAIL tb_sdram_model' $$log; then \
	    echo "$$simulator: model without its tRCD check is rejected"; \
	  else echo "$$simulator: model without its tRCD check was not rejected"; status=1; fi; \
	done; \
	test $$status -eq 0 || { echo "sdram-model-selftest: FAIL"; exit 1; }
	sed 's/int slot = (cycle + cas_latency - 1 + index) % PIPE;/int slot = (cycle + cas_latency + index) % PIPE;/' \
	  tb/sdram/sdram_model.sv > $(SDRAM_TB_BUILD)/sdram_model_late.sv
	! cmp -s tb/sdram/sdram_model.sv $(SDRAM_TB_BUILD)/sdram_model_late.sv
	iverilog -g2012 -o $(SDRAM_TB_BUILD)/model_late.vvp -s tb_sdram_model tb/sdram/sdram_model_pkg.sv \
	  $(SDRAM_TB_BUILD)/sdram_model_late.sv tb/sdram/tb_sdram_model.sv
	timeout $(SDRAM_TIMEOUT) vvp -n $(SDRAM_TB_BUILD)/model_late.vvp > $(SDRAM_TB_BUILD)/model_late.log 2>&1 || true
	grep -q '^FAIL read data .* before edge' $(SDRAM_TB_BUILD)/model_late.log
	grep -q '^FAIL tb_sdram_model' $(SDRAM_TB_BUILD)/model_late.log
	@echo "sdram-model-selftest: PASS, and a copy that drives read data a cycle late is rejected"

# ----------------------------------------------------------------------------
# Controller bench
# ----------------------------------------------------------------------------
SDRAM_CTRL_RTL = rtl/shell/sdram_timer.sv rtl/shell/sdram_dq_pin.sv rtl/shell/sdram_ctrl.sv \
                 tb/ecp5/ODDRX1F.sv tb/ecp5/BB.sv
SDRAM_CTRL_TB  = $(SDRAM_MODEL) tb/sdram/tb_sdram_ctrl.sv

# Clock-to-pad corners of the read budget
SDRAM_FAST_NS = 4.0
SDRAM_SLOW_NS = 5.5

# $(1) build name, $(2) capture edge (0 keeps the controller's), $(3) clock
# to pad, $(4) input register setup
define sdram_ctrl_build
$(SDRAM_TB_BUILD)/ctrl_$(1)/Vtb_sdram_ctrl: $(SDRAM_CTRL_RTL) $(SDRAM_CTRL_TB)
	@mkdir -p $(SDRAM_TB_BUILD)
	$(SDRAM_VERILATOR) -Wno-fatal --Mdir $(SDRAM_TB_BUILD)/ctrl_$(1) --top-module tb_sdram_ctrl \
	  -GCAPTURE_EDGES=$(2) -GCLOCK_TO_PAD_NS=$(3) -GINPUT_SETUP_NS=$(4) $(SDRAM_CTRL_RTL) $(SDRAM_CTRL_TB) \
	  > $(SDRAM_TB_BUILD)/ctrl_$(1)_build.log 2>&1 || { tail -30 $(SDRAM_TB_BUILD)/ctrl_$(1)_build.log; exit 1; }
endef

$(eval $(call sdram_ctrl_build,fast,0,$(SDRAM_FAST_NS),0.0))
$(eval $(call sdram_ctrl_build,slow,0,$(SDRAM_SLOW_NS),0.0))
$(eval $(call sdram_ctrl_build,early,3,$(SDRAM_SLOW_NS),0.0))
$(eval $(call sdram_ctrl_build,late,5,$(SDRAM_FAST_NS),0.0))
$(eval $(call sdram_ctrl_build,setup,0,$(SDRAM_SLOW_NS),0.5))

# Icarus runs a copy of the controller elaborated by yosys, because it does
# not read the controller's packed arrays. Its four states let the model see
# X or Z on the command pins and on written data, and an X in the read data
# when the capture edge falls outside the data window.
$(SDRAM_TB_BUILD)/sdram_ctrl_elaborated.v: $(SDRAM_CTRL_RTL)
	@mkdir -p $(SDRAM_TB_BUILD)
	yosys -q -p "read_verilog -lib -sv tb/ecp5/ODDRX1F.sv tb/ecp5/BB.sv; \
	  read_slang rtl/shell/sdram_timer.sv rtl/shell/sdram_dq_pin.sv rtl/shell/sdram_ctrl.sv --top sdram_ctrl; \
	  hierarchy -top sdram_ctrl; proc; bwmuxmap; opt_clean; write_verilog -noattr $@"

$(SDRAM_TB_BUILD)/ctrl_fourstate.vvp: $(SDRAM_TB_BUILD)/sdram_ctrl_elaborated.v $(SDRAM_CTRL_TB)
	iverilog -g2012 -DSDRAM_CTRL_ELABORATED -P tb_sdram_ctrl.CLOCK_TO_PAD_NS=$(SDRAM_SLOW_NS) \
	  -o $@ -s tb_sdram_ctrl $< tb/ecp5/ODDRX1F.sv tb/ecp5/BB.sv $(SDRAM_CTRL_TB)

.PHONY: unit-sdram unit-sdram-negative

# The image's parameters with the full 25,000-cycle power-up wait, at both
# clock-to-pad corners in Verilator and at the slow one in four-state Icarus
unit-sdram: $(SDRAM_TB_BUILD)/ctrl_fast/Vtb_sdram_ctrl $(SDRAM_TB_BUILD)/ctrl_slow/Vtb_sdram_ctrl \
            $(SDRAM_TB_BUILD)/ctrl_fourstate.vvp
	@status=0; \
	for run in fast slow fourstate; do \
	  log=$(SDRAM_TB_BUILD)/ctrl_$$run.log; \
	  if [ $$run = fourstate ]; then command="vvp -n $(SDRAM_TB_BUILD)/ctrl_fourstate.vvp"; \
	  else command=$(SDRAM_TB_BUILD)/ctrl_$$run/Vtb_sdram_ctrl; fi; \
	  timeout $(SDRAM_TIMEOUT) $$command > $$log 2>&1; code=$$?; \
	  grep -E '^(board|PASS|FAIL|SKIP)' $$log | sed "s/^/$$run: /"; \
	  if [ $$code -ne 0 ] || ! grep -q '^PASS tb_sdram_ctrl' $$log; then \
	    echo "$$run: FAIL (status $$code, log $$log)"; status=1; fi; \
	done; \
	test $$status -eq 0 && echo "unit-sdram: PASS" || { echo "unit-sdram: FAIL"; exit 1; }

# Planted faults: a corrupted expected word must be the one read-back
# failure of the clean build, and a capture one edge early at the slow
# corner or one edge late at the fast corner must fail the read-back. An
# input setup of 0.5 ns at the slow corner, 0.4 ns past the margin, must
# fail as well, and so must a power-up reset of one clock period, which
# leaves the unreset pin stages short of the idle command.
unit-sdram-negative: $(SDRAM_TB_BUILD)/ctrl_fast/Vtb_sdram_ctrl $(SDRAM_TB_BUILD)/ctrl_early/Vtb_sdram_ctrl \
                     $(SDRAM_TB_BUILD)/ctrl_late/Vtb_sdram_ctrl $(SDRAM_TB_BUILD)/ctrl_setup/Vtb_sdram_ctrl
	@log=$(SDRAM_TB_BUILD)/ctrl_corrupt.log; \
	timeout $(SDRAM_TIMEOUT) $(SDRAM_TB_BUILD)/ctrl_fast/Vtb_sdram_ctrl +corrupt_read=100 > $$log 2>&1; \
	grep -E '^(PASS|FAIL) (read-back|responses)' $$log | sed 's/^/read 100 corrupted: /'; \
	grep -q '^FAIL read-back .* 1 wrong' $$log || { echo "unit-sdram-negative: FAIL, corrupted word not caught"; exit 1; }; \
	for run in early late setup; do \
	  log=$(SDRAM_TB_BUILD)/ctrl_$$run.log; \
	  timeout $(SDRAM_TIMEOUT) $(SDRAM_TB_BUILD)/ctrl_$$run/Vtb_sdram_ctrl > $$log 2>&1; \
	  grep -E '^(board|FAIL read-back)' $$log | sed "s/^/capture $$run: /"; \
	  grep -q '^FAIL read-back' $$log || { echo "unit-sdram-negative: FAIL, capture $$run not caught"; exit 1; }; \
	done; \
	log=$(SDRAM_TB_BUILD)/ctrl_short_reset.log; \
	timeout $(SDRAM_TIMEOUT) $(SDRAM_TB_BUILD)/ctrl_fast/Vtb_sdram_ctrl +reset_periods=1 > $$log 2>&1; \
	grep -m1 'pin stage not idle' $$log | sed 's/^.*pin stage/reset of one period: pin stage/'; \
	grep -q 'pin stage not idle' $$log || { echo "unit-sdram-negative: FAIL, reset of one period not caught"; exit 1; }; \
	echo "unit-sdram-negative: PASS, the corrupted word, both wrong capture edges, the 0.5 ns setup and a reset of one period are caught"
