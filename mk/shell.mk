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
