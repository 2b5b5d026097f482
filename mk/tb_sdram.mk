# ============================================================================
# tb_sdram.mk : SDRAM model self-test and SDRAM controller bench
# ============================================================================

SDRAM_TB_BUILD  = $(BUILD)/sdram_tb
SDRAM_MODEL     = tb/sdram/sdram_model_pkg.sv tb/sdram/sdram_model.sv
SDRAM_WAIVERS   = -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL -Wno-ZERODLY -Wno-DECLFILENAME
SDRAM_VERILATOR = verilator --binary --timing -j 3 -MAKEFLAGS OPT_FAST=-O1 -Wall $(SDRAM_WAIVERS) \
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
# tRCD check switched off in the model, which the self-test must report.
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
	test $$status -eq 0 && echo "sdram-model-selftest: PASS" || { echo "sdram-model-selftest: FAIL"; exit 1; }

# ----------------------------------------------------------------------------
# Controller bench
# ----------------------------------------------------------------------------
SDRAM_CTRL_RTL = rtl/shell/sdram_timer.sv rtl/shell/sdram_dq_pin.sv rtl/shell/sdram_ctrl.sv \
                 tb/ecp5/ODDRX1F.sv tb/ecp5/BB.sv
SDRAM_CTRL_TB  = $(SDRAM_MODEL) tb/sdram/tb_sdram_ctrl.sv

$(SDRAM_TB_BUILD)/ctrl_%/Vtb_sdram_ctrl: $(SDRAM_CTRL_RTL) $(SDRAM_CTRL_TB)
	@mkdir -p $(SDRAM_TB_BUILD)
	$(SDRAM_VERILATOR) -Wno-fatal --Mdir $(SDRAM_TB_BUILD)/ctrl_$* --top-module tb_sdram_ctrl \
	  -GCAPTURE_EDGES=$(subst default,0,$*) $(SDRAM_CTRL_RTL) $(SDRAM_CTRL_TB) \
	  > $(SDRAM_TB_BUILD)/ctrl_$*_build.log 2>&1 || { tail -30 $(SDRAM_TB_BUILD)/ctrl_$*_build.log; exit 1; }

# Icarus runs a copy of the controller elaborated by yosys, because it does
# not read the controller's packed arrays. Its four states let the model see
# X or Z on the command pins and on written data.
$(SDRAM_TB_BUILD)/sdram_ctrl_elaborated.v: $(SDRAM_CTRL_RTL)
	@mkdir -p $(SDRAM_TB_BUILD)
	yosys -q -p "read_verilog -lib -sv tb/ecp5/ODDRX1F.sv tb/ecp5/BB.sv; \
	  read_slang rtl/shell/sdram_timer.sv rtl/shell/sdram_dq_pin.sv rtl/shell/sdram_ctrl.sv --top sdram_ctrl; \
	  hierarchy -top sdram_ctrl; proc; bwmuxmap; opt_clean; write_verilog -noattr $@"

$(SDRAM_TB_BUILD)/ctrl_fourstate.vvp: $(SDRAM_TB_BUILD)/sdram_ctrl_elaborated.v $(SDRAM_CTRL_TB)
	iverilog -g2012 -DSDRAM_CTRL_ELABORATED -o $@ -s tb_sdram_ctrl $< tb/ecp5/ODDRX1F.sv tb/ecp5/BB.sv \
	  $(SDRAM_CTRL_TB)

.PHONY: unit-sdram unit-sdram-negative

# The image's parameters, with the full 25,000-cycle power-up wait, in
# Verilator and in four-state Icarus
unit-sdram: $(SDRAM_TB_BUILD)/ctrl_default/Vtb_sdram_ctrl $(SDRAM_TB_BUILD)/ctrl_fourstate.vvp
	@status=0; \
	for simulator in verilator icarus; do \
	  log=$(SDRAM_TB_BUILD)/ctrl_$$simulator.log; \
	  if [ $$simulator = verilator ]; then run=$(SDRAM_TB_BUILD)/ctrl_default/Vtb_sdram_ctrl; \
	  else run="vvp -n $(SDRAM_TB_BUILD)/ctrl_fourstate.vvp"; fi; \
	  timeout $(SDRAM_TIMEOUT) $$run > $$log 2>&1; code=$$?; \
	  grep -E '^(PASS|FAIL|SKIP)' $$log | sed "s/^/$$simulator: /"; \
	  if [ $$code -ne 0 ] || ! grep -q '^PASS tb_sdram_ctrl' $$log; then \
	    echo "$$simulator: FAIL (status $$code, log $$log)"; status=1; fi; \
	done; \
	test $$status -eq 0 && echo "unit-sdram: PASS" || { echo "unit-sdram: FAIL"; exit 1; }

# A capture one edge later than the controller's default reads back
# correctly, so a corrupted expected word must then be the only read-back
# failure.
unit-sdram-negative: $(SDRAM_TB_BUILD)/ctrl_5/Vtb_sdram_ctrl
	@log=$(SDRAM_TB_BUILD)/ctrl_5.log; \
	timeout $(SDRAM_TIMEOUT) $< > $$log 2>&1; \
	grep -E '^(PASS|FAIL) (read-back|responses)' $$log | sed 's/^/capture 5: /'; \
	grep -q '^PASS read-back' $$log || { echo "unit-sdram-negative: FAIL, clean run does not read back"; exit 1; }; \
	log=$(SDRAM_TB_BUILD)/ctrl_5.corrupt.log; \
	timeout $(SDRAM_TIMEOUT) $< +corrupt_read=100 > $$log 2>&1; \
	grep -E '^(PASS|FAIL) (read-back|responses)' $$log | sed 's/^/capture 5, read 100 corrupted: /'; \
	grep -q '^FAIL read-back .* 1 wrong' $$log || { echo "unit-sdram-negative: FAIL, corrupted word not caught"; exit 1; }; \
	echo "unit-sdram-negative: PASS, the corrupted word is the one read-back failure"
