# ============================================================================
# sdram.mk : SDRAM controller and trigger buffer smoke runs, OOC timing
# ============================================================================

SDRAM_BUILD = $(BUILD)/sdram
SDRAM_RTL   = rtl/shell/sdram_timer.sv rtl/shell/sdram_dq_pin.sv rtl/shell/sdram_ctrl.sv
SDRAM_SIM   = verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

# ----------------------------------------------------------------------------
# Smoke run of the controller
# ----------------------------------------------------------------------------
# The second build takes a copy whose read-to-write gap is a cycle short,
# and must fail on bus contention.
SDRAM_SMOKE_FILES = tb/ecp5/BB.sv tb/ecp5/ODDRX1F.sv rtl/shell/sdram_timer.sv rtl/shell/sdram_dq_pin.sv \
                    tb/smoke/sdram/sdram_check_model.sv tb/smoke/sdram/tb_sdram_smoke.sv

.PHONY: sdram-smoke
sdram-smoke:
	@mkdir -p $(SDRAM_BUILD)/smoke
	$(SDRAM_SIM) --top-module tb_sdram_smoke -Mdir $(SDRAM_BUILD)/smoke/obj \
	  $(SDRAM_SMOKE_FILES) rtl/shell/sdram_ctrl.sv > $(SDRAM_BUILD)/smoke/build.log 2>&1 \
	  || { tail -20 $(SDRAM_BUILD)/smoke/build.log; exit 1; }
	$(SDRAM_BUILD)/smoke/obj/Vtb_sdram_smoke > $(SDRAM_BUILD)/smoke/run.log
	@grep -E "^(init|page|linear|random|model|reads)" $(SDRAM_BUILD)/smoke/run.log
	@grep -q "^PASS tb_sdram_smoke" $(SDRAM_BUILD)/smoke/run.log \
	  || { grep FAIL $(SDRAM_BUILD)/smoke/run.log | head; exit 1; }
	sed 's/READ_TO_WRITE  = CL + 2;/READ_TO_WRITE  = CL + 1;/' rtl/shell/sdram_ctrl.sv \
	  > $(SDRAM_BUILD)/smoke/sdram_ctrl_short_turn.sv
	! cmp -s rtl/shell/sdram_ctrl.sv $(SDRAM_BUILD)/smoke/sdram_ctrl_short_turn.sv
	$(SDRAM_SIM) --top-module tb_sdram_smoke -Mdir $(SDRAM_BUILD)/smoke/obj_short_turn \
	  $(SDRAM_SMOKE_FILES) $(SDRAM_BUILD)/smoke/sdram_ctrl_short_turn.sv \
	  > $(SDRAM_BUILD)/smoke/build_short_turn.log 2>&1
	! $(SDRAM_BUILD)/smoke/obj_short_turn/Vtb_sdram_smoke > $(SDRAM_BUILD)/smoke/run_short_turn.log
	grep -q "^FAIL DQ driven by both sides" $(SDRAM_BUILD)/smoke/run_short_turn.log
	@echo "sdram-smoke: PASS, and the short read-to-write copy fails on contention"

# ----------------------------------------------------------------------------
# Smoke run of the trigger buffer
# ----------------------------------------------------------------------------
# The second build takes a copy that treats exactly TRIG_PRE preceding
# entries as too few, and must fail on the window of that case.
TRIGGER_BUILD = $(SDRAM_BUILD)/trigger

.PHONY: trigger-smoke
trigger-smoke:
	@mkdir -p $(TRIGGER_BUILD)
	$(SDRAM_SIM) --top-module tb_trigger_smoke -Mdir $(TRIGGER_BUILD)/obj \
	  rtl/shell/trigger_buffer.sv tb/smoke/sdram/tb_trigger_smoke.sv > $(TRIGGER_BUILD)/build.log 2>&1 \
	  || { tail -20 $(TRIGGER_BUILD)/build.log; exit 1; }
	$(TRIGGER_BUILD)/obj/Vtb_trigger_smoke > $(TRIGGER_BUILD)/run.log
	@grep -E "window|read back" $(TRIGGER_BUILD)/run.log
	@grep -q "^PASS tb_trigger_smoke" $(TRIGGER_BUILD)/run.log \
	  || { grep FAIL $(TRIGGER_BUILD)/run.log | head; exit 1; }
	sed 's/short_window  = preceding < pre_entries;/short_window  = preceding <= pre_entries;/' \
	  rtl/shell/trigger_buffer.sv > $(TRIGGER_BUILD)/trigger_buffer_off_by_one.sv
	! cmp -s rtl/shell/trigger_buffer.sv $(TRIGGER_BUILD)/trigger_buffer_off_by_one.sv
	$(SDRAM_SIM) --top-module tb_trigger_smoke -Mdir $(TRIGGER_BUILD)/obj_off_by_one \
	  $(TRIGGER_BUILD)/trigger_buffer_off_by_one.sv tb/smoke/sdram/tb_trigger_smoke.sv \
	  > $(TRIGGER_BUILD)/build_off_by_one.log 2>&1
	! $(TRIGGER_BUILD)/obj_off_by_one/Vtb_trigger_smoke > $(TRIGGER_BUILD)/run_off_by_one.log
	grep -q "^FAIL exact: 41 entries, expected 1536" $(TRIGGER_BUILD)/run_off_by_one.log
	@echo "trigger-smoke: PASS, and the off-by-one copy fails on the exact window"
