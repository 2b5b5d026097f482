# ============================================================================
# sdram.mk : SDRAM controller and trigger buffer smoke runs, OOC timing
# ============================================================================

SDRAM_BUILD = $(BUILD)/sdram
SDRAM_RTL   = rtl/shell/sdram_timer.sv rtl/shell/sdram_dq_pin.sv rtl/shell/sdram_ctrl.sv
SDRAM_SIM   = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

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
	@grep -E "^(init|page|linear|random|model|reads|command)" $(SDRAM_BUILD)/smoke/run.log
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

# ----------------------------------------------------------------------------
# Out-of-context timing, a third above each clock, seeds 1 to 3
# ----------------------------------------------------------------------------
# The SDRAM I/O cells are replaced by fabric stand-ins, because nextpnr
# places them only on package pins (flow/ooc/sdram/io_stub.sv).
SDRAM_OOC       = $(SDRAM_BUILD)/ooc
SDRAM_OOC_UNITS = sdram_ctrl trigger_buffer

.PHONY: sdram-ooc
sdram-ooc:
	@for unit in $(SDRAM_OOC_UNITS); do \
	  mkdir -p $(SDRAM_OOC)/$$unit; \
	  SDRAM_UNIT=$$unit SDRAM_OOC=$(SDRAM_OOC)/$$unit yosys -q -l $(SDRAM_OOC)/$$unit/synth.log \
	    -p "tcl flow/ooc/sdram/sdram_ooc.tcl" > /dev/null \
	    || { grep -m5 "ERROR\|error:" $(SDRAM_OOC)/$$unit/synth.log; exit 1; }; \
	done
	@rm -f $(SDRAM_OOC)/*/pnr_seed*.log
	@for unit in $(SDRAM_OOC_UNITS); do for seed in 1 2 3; do echo $$unit $$seed; done; done | \
	  xargs -P 2 -L 1 sh -c 'SDRAM_UNIT=$$0 nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
	    --out-of-context --placer static --seed $$1 --pre-pack flow/ooc/sdram/sdram_clocks.py \
	    --json $(SDRAM_OOC)/$$0/$$0.json --report $(SDRAM_OOC)/$$0/report_seed$$1.json \
	    --log $(SDRAM_OOC)/$$0/pnr_seed$$1.log --quiet > /dev/null 2>&1 || true'
	@bash flow/ooc/sdram/sdram_timing.sh $(SDRAM_OOC) $(SDRAM_OOC_UNITS)

# ----------------------------------------------------------------------------
# Pin registers in I/O logic
# ----------------------------------------------------------------------------
# The controller alone is packed on its image pins. The request ports have
# no pins, so this run alone allows unconstrained ports, and it times
# nothing. A copy without the kept pin hierarchy merges the 32 enable
# registers and must fail to pack.
SDRAM_PINS = $(SDRAM_BUILD)/pins
SDRAM_PINS_SYNTH = read_verilog -lib +/ecp5/cells_io.vh; \
  read_slang --empty-blackboxes $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: sdram-pins
sdram-pins:
	@mkdir -p $(SDRAM_PINS)
	grep "SDRAM" $(FPGA_LPF) | grep -v "^#" | sed -E 's/"SDRAM_([A-Z_]+)/"sdram_\L\1/' > $(SDRAM_PINS)/pins.lpf
	test $$(grep -c "LOCATE" $(SDRAM_PINS)/pins.lpf) -eq 53
	yosys -q -l $(SDRAM_PINS)/synth.log -p "$(SDRAM_PINS_SYNTH) $(SDRAM_RTL) --top sdram_ctrl; \
	  hierarchy -top sdram_ctrl; synth_ecp5 -nowidelut -top sdram_ctrl -json $(SDRAM_PINS)/sdram_ctrl.json" > /dev/null
	nextpnr-ecp5 $(FPGA_DEVICE) --json $(SDRAM_PINS)/sdram_ctrl.json --lpf $(SDRAM_PINS)/pins.lpf \
	  --lpf-allow-unconstrained --pack-only --write $(SDRAM_PINS)/packed.json \
	  --log $(SDRAM_PINS)/pack.log --quiet > /dev/null 2>&1 || { grep ERROR $(SDRAM_PINS)/pack.log; exit 1; }
	$(PYTHON) flow/ooc/sdram/io_cells.py $(SDRAM_PINS)/packed.json
	sed 's/^(\* keep_hierarchy \*)$$//' rtl/shell/sdram_dq_pin.sv > $(SDRAM_PINS)/sdram_dq_pin_flat.sv
	! cmp -s rtl/shell/sdram_dq_pin.sv $(SDRAM_PINS)/sdram_dq_pin_flat.sv
	yosys -q -p "$(SDRAM_PINS_SYNTH) rtl/shell/sdram_timer.sv $(SDRAM_PINS)/sdram_dq_pin_flat.sv \
	  rtl/shell/sdram_ctrl.sv --top sdram_ctrl; hierarchy -top sdram_ctrl; \
	  synth_ecp5 -nowidelut -top sdram_ctrl -json $(SDRAM_PINS)/flat.json" > /dev/null
	! nextpnr-ecp5 $(FPGA_DEVICE) --json $(SDRAM_PINS)/flat.json --lpf $(SDRAM_PINS)/pins.lpf \
	  --lpf-allow-unconstrained --pack-only --log $(SDRAM_PINS)/pack_flat.log --quiet > /dev/null 2>&1
	grep -q "Failed to pack flipflop .*release_q.* with 'syn_useioff'" $(SDRAM_PINS)/pack_flat.log
	@echo "sdram-pins: every pin register in I/O logic, and the flattened copy fails to pack"

# ----------------------------------------------------------------------------
# Four-state run, Icarus
# ----------------------------------------------------------------------------
# The second run takes a copy whose request slots keep no reset, which puts
# unknown bits on the address pins, and must fail.
SDRAM_FOURSTATE       = $(SDRAM_BUILD)/fourstate
SDRAM_FOURSTATE_FILES = tb/ecp5/BB.sv tb/ecp5/ODDRX1F.sv rtl/shell/sdram_timer.sv \
                        rtl/shell/sdram_dq_pin.sv rtl/shell/trigger_buffer.sv \
                        tb/smoke/sdram/tb_sdram_fourstate.sv

.PHONY: sdram-fourstate
sdram-fourstate:
	@mkdir -p $(SDRAM_FOURSTATE)
	iverilog -g2012 -o $(SDRAM_FOURSTATE)/tb.vvp -s tb_sdram_fourstate \
	  $(SDRAM_FOURSTATE_FILES) rtl/shell/sdram_ctrl.sv 2> $(SDRAM_FOURSTATE)/build.log \
	  || { cat $(SDRAM_FOURSTATE)/build.log; exit 1; }
	vvp -n $(SDRAM_FOURSTATE)/tb.vvp > $(SDRAM_FOURSTATE)/run.log
	@grep "^four-state" $(SDRAM_FOURSTATE)/run.log
	grep -q "^PASS tb_sdram_fourstate" $(SDRAM_FOURSTATE)/run.log
	sed "s/        slot_addr\[s\]  <= '0;//" rtl/shell/sdram_ctrl.sv > $(SDRAM_FOURSTATE)/sdram_ctrl_no_reset.sv
	! cmp -s rtl/shell/sdram_ctrl.sv $(SDRAM_FOURSTATE)/sdram_ctrl_no_reset.sv
	iverilog -g2012 -o $(SDRAM_FOURSTATE)/no_reset.vvp -s tb_sdram_fourstate \
	  $(SDRAM_FOURSTATE_FILES) $(SDRAM_FOURSTATE)/sdram_ctrl_no_reset.sv 2> /dev/null
	! vvp -n $(SDRAM_FOURSTATE)/no_reset.vvp > $(SDRAM_FOURSTATE)/run_no_reset.log
	grep -q "^unknown SDRAM output" $(SDRAM_FOURSTATE)/run_no_reset.log
	@echo "sdram-fourstate: PASS, and the copy without the slot reset fails"
