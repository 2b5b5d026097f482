# ============================================================================
# shell.mk : pin plan, shell lint and ECP5 model checks
# ============================================================================

SHELL_BUILD := $(BUILD)/shell
PINPLAN     := $(PYTHON) tools/pinplan.py

.PHONY: pins-lpf pins-check

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------
pins-lpf:
	$(PINPLAN) lpf constraints/canoas_top.lpf
	$(PINPLAN) doc doc/spec/pins.rst

# The port list comes from the top level alone, so the check runs before
# every module below it exists.
pins-check:
	mkdir -p $(SHELL_BUILD)
	yosys -q -p "read_verilog -sv rtl/shell/canoas_top.sv; proc; write_json $(SHELL_BUILD)/ports.json"
	$(PINPLAN) lpf $(SHELL_BUILD)/canoas_top.lpf
	diff -u constraints/canoas_top.lpf $(SHELL_BUILD)/canoas_top.lpf
	$(PINPLAN) doc --check doc/spec/pins.rst
	$(PINPLAN) check --lpf constraints/canoas_top.lpf --ports $(SHELL_BUILD)/ports.json
	$(PINPLAN) selftest --lpf constraints/canoas_top.lpf --ports $(SHELL_BUILD)/ports.json

# ----------------------------------------------------------------------------
# ECP5 simulation models
# ----------------------------------------------------------------------------
ECP5_MODELS := $(wildcard tb/ecp5/*.sv)
ECP5_TB     := tb/ecp5/test/tb_ecp5_models.sv
ECP5_BUILD  := $(SHELL_BUILD)/ecp5_models

.PHONY: ecp5-models-lint ecp5-models-test

ecp5-models-lint:
	for model in $(ECP5_MODELS); do \
	  verilator --lint-only -Wall --timing $$model --top-module $$(basename $$model .sv) || exit 1; \
	done

# Each simulator runs the bench once as it is and once with a wrong bit on
# the line, which must fail.
ecp5-models-test: ecp5-models-lint
	mkdir -p $(ECP5_BUILD)
	iverilog -g2012 -o $(ECP5_BUILD)/tb.vvp -s tb_ecp5_models $(ECP5_MODELS) $(ECP5_TB)
	vvp -n $(ECP5_BUILD)/tb.vvp > $(ECP5_BUILD)/icarus.log
	grep -q "^PASS tb_ecp5_models" $(ECP5_BUILD)/icarus.log
	! vvp -n $(ECP5_BUILD)/tb.vvp +corrupt > $(ECP5_BUILD)/icarus_corrupt.log
	grep -q "^FAIL serialized words" $(ECP5_BUILD)/icarus_corrupt.log
	verilator --binary --timing -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-DECLFILENAME -Wno-SYNCASYNCNET \
	  --timescale 1ns/1ps -j 2 --Mdir $(ECP5_BUILD)/obj --top-module tb_ecp5_models \
	  $(ECP5_MODELS) $(ECP5_TB) > $(ECP5_BUILD)/verilator_build.log
	$(ECP5_BUILD)/obj/Vtb_ecp5_models > $(ECP5_BUILD)/verilator.log
	grep -q "^PASS tb_ecp5_models" $(ECP5_BUILD)/verilator.log
	! $(ECP5_BUILD)/obj/Vtb_ecp5_models +corrupt > $(ECP5_BUILD)/verilator_corrupt.log
	grep -q "^FAIL serialized words" $(ECP5_BUILD)/verilator_corrupt.log
	@echo "ecp5-models-test: PASS in Icarus and Verilator, corrupted line caught in both"

# ----------------------------------------------------------------------------
# Shell lint
# ----------------------------------------------------------------------------
# The ECP5 models stand in for the primitives. The last step needs every
# module below the top level and fails while one is missing.
SHELL_FILES := $(shell grep -v '^\s*\(#\|$$\)' rtl/shell/files.f)
SHELL_LINT  := verilator --lint-only -Wall --timing --timescale 1ns/1ps -y tb/ecp5

.PHONY: shell-lint

shell-lint:
	$(SHELL_LINT) rtl/shell/clock_reset.sv --top-module clock_reset
	$(SHELL_LINT) rtl/shell/sdram_timer.sv rtl/shell/sdram_dq_pin.sv rtl/shell/sdram_ctrl.sv \
	  --top-module sdram_ctrl
	$(SHELL_LINT) rtl/shell/trigger_buffer.sv --top-module trigger_buffer
	$(SHELL_LINT) rtl/shell/trace_capture.sv --top-module trace_capture
	$(SHELL_LINT) rtl/shell/link_sync.sv rtl/shell/link_reset_sync.sv rtl/shell/link_pulse_sync.sv \
	  rtl/shell/link_handshake.sv rtl/shell/trace_writer.sv --top-module trace_writer
	$(SHELL_LINT) -y rtl/subsystem -y rtl/wrappers/fpga rtl/pkg/uci_pkg.sv \
	  $(shell grep -v '^\s*\(#\|$$\)' rtl/subsystem/files.f) $(SHELL_FILES) --top-module canoas_top

# ----------------------------------------------------------------------------
# Clocks and resets
# ----------------------------------------------------------------------------
# The second run uses a copy of clock_reset that never notices a lost
# forwarded clock, and must fail.
CLOCK_RESET_TB    := tb/ecp5/test/tb_clock_reset.sv
CLOCK_RESET_BUILD := $(SHELL_BUILD)/clock_reset

.PHONY: clock-reset-test

clock-reset-test:
	mkdir -p $(CLOCK_RESET_BUILD)
	iverilog -g2012 -o $(CLOCK_RESET_BUILD)/tb.vvp -s tb_clock_reset \
	  $(ECP5_MODELS) rtl/shell/clock_reset.sv $(CLOCK_RESET_TB)
	vvp -n $(CLOCK_RESET_BUILD)/tb.vvp > $(CLOCK_RESET_BUILD)/icarus.log
	grep -q "^PASS tb_clock_reset" $(CLOCK_RESET_BUILD)/icarus.log
	sed 's/\.clock_seen (rx_seen)/.clock_seen (1'"'"'b1)/' rtl/shell/clock_reset.sv \
	  > $(CLOCK_RESET_BUILD)/clock_reset_blind.sv
	! cmp -s rtl/shell/clock_reset.sv $(CLOCK_RESET_BUILD)/clock_reset_blind.sv
	iverilog -g2012 -o $(CLOCK_RESET_BUILD)/blind.vvp -s tb_clock_reset \
	  $(ECP5_MODELS) $(CLOCK_RESET_BUILD)/clock_reset_blind.sv $(CLOCK_RESET_TB)
	! vvp -n $(CLOCK_RESET_BUILD)/blind.vvp > $(CLOCK_RESET_BUILD)/icarus_blind.log
	grep -q "^FAIL rx reset within 2 us" $(CLOCK_RESET_BUILD)/icarus_blind.log
	verilator --binary --timing -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-DECLFILENAME \
	  -Wno-SYNCASYNCNET --timescale 1ns/1ps -j 2 --Mdir $(CLOCK_RESET_BUILD)/obj \
	  --top-module tb_clock_reset $(ECP5_MODELS) rtl/shell/clock_reset.sv $(CLOCK_RESET_TB) \
	  > $(CLOCK_RESET_BUILD)/verilator_build.log
	$(CLOCK_RESET_BUILD)/obj/Vtb_clock_reset > $(CLOCK_RESET_BUILD)/verilator.log
	grep -q "^PASS tb_clock_reset" $(CLOCK_RESET_BUILD)/verilator.log
	@echo "clock-reset-test: PASS in Icarus and Verilator, blind copy caught"

# ----------------------------------------------------------------------------
# Trace writer against a request-port model
# ----------------------------------------------------------------------------
# The second and third runs corrupt one written word and one read word, and
# must fail. The fourth runs a copy of the writer whose stage register takes
# entry A only while the writer is idle or filling, so every group waits
# behind the one before, and must fail the pace check alone.
WRITER_BUILD    := $(SHELL_BUILD)/writer
WRITER_LINKS    := rtl/shell/link_sync.sv rtl/shell/link_reset_sync.sv rtl/shell/link_pulse_sync.sv \
                   rtl/shell/link_handshake.sv
WRITER_FILES    := $(WRITER_LINKS) rtl/shell/trace_writer.sv tb/smoke/writer/tb_trace_writer.sv
WRITER_UNSTAGED := $(WRITER_BUILD)/unstaged

.PHONY: writer-smoke

$(WRITER_BUILD)/obj/Vtb_trace_writer: $(WRITER_FILES)
	mkdir -p $(WRITER_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
	  --Mdir $(WRITER_BUILD)/obj --top-module tb_trace_writer $(WRITER_FILES) \
	  > $(WRITER_BUILD)/build.log 2>&1 || { tail -30 $(WRITER_BUILD)/build.log; exit 1; }

$(WRITER_UNSTAGED)/obj/Vtb_trace_writer: $(WRITER_FILES)
	mkdir -p $(WRITER_UNSTAGED)
	sed 's/ || write_state == WRITE_PAYLOAD$$//' rtl/shell/trace_writer.sv > $(WRITER_UNSTAGED)/trace_writer.sv
	! cmp -s rtl/shell/trace_writer.sv $(WRITER_UNSTAGED)/trace_writer.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
	  --Mdir $(WRITER_UNSTAGED)/obj --top-module tb_trace_writer $(WRITER_LINKS) \
	  $(WRITER_UNSTAGED)/trace_writer.sv tb/smoke/writer/tb_trace_writer.sv \
	  > $(WRITER_UNSTAGED)/build.log 2>&1 || { tail -30 $(WRITER_UNSTAGED)/build.log; exit 1; }

writer-smoke: $(WRITER_BUILD)/obj/Vtb_trace_writer $(WRITER_UNSTAGED)/obj/Vtb_trace_writer
	$(WRITER_BUILD)/obj/Vtb_trace_writer +verilator+seed+1 > $(WRITER_BUILD)/run.log 2>&1 || true
	grep -E "^(ERROR|NOTE|pace|entries|read words)" $(WRITER_BUILD)/run.log | head -40
	grep -q "^PASS tb_trace_writer" $(WRITER_BUILD)/run.log
	grep -q "^pace: " $(WRITER_BUILD)/run.log
	$(WRITER_BUILD)/obj/Vtb_trace_writer +corrupt_write=100 > $(WRITER_BUILD)/bad_write.log 2>&1 || true
	! grep -q "^PASS" $(WRITER_BUILD)/bad_write.log
	grep -q "payload word" $(WRITER_BUILD)/bad_write.log
	$(WRITER_BUILD)/obj/Vtb_trace_writer +corrupt_read=5 > $(WRITER_BUILD)/bad_read.log 2>&1 || true
	! grep -q "^PASS" $(WRITER_BUILD)/bad_read.log
	grep -q "^ERROR.*read word 5 " $(WRITER_BUILD)/bad_read.log
	$(WRITER_UNSTAGED)/obj/Vtb_trace_writer +verilator+seed+1 > $(WRITER_UNSTAGED)/run.log 2>&1 || true
	grep -E "^(ERROR|pace)" $(WRITER_UNSTAGED)/run.log
	! grep -q "^PASS" $(WRITER_UNSTAGED)/run.log
	grep -q "^ERROR.* pace: .* header and payload words" $(WRITER_UNSTAGED)/run.log
	! grep "^ERROR" $(WRITER_UNSTAGED)/run.log | grep -v " pace: "
	@echo "writer-smoke: PASS, corrupted write and read and the unstaged writer caught"
