# ============================================================================
# reset_domains.mk : reset assertion paths between subsystem domains
# ============================================================================

RESET_CROSS         = $(BUILD)/reset_domains
RESET_CROSS_FILES   = rtl/pkg/uci_pkg.sv $(shell grep -v '^\s*\(#\|$$\)' rtl/subsystem/files.f) \
                      $(wildcard rtl/wrappers/asic/*.sv)

# The ASIC view, because its divided clock is a clock of its own. In the
# FPGA view the divided flops run on clk with an enable.
$(RESET_CROSS)/asic.json: $(RESET_CROSS_FILES) rtl/subsystem/files.f
	@mkdir -p $(@D)
	yosys -q -l $(RESET_CROSS)/synth.log -p "read_slang --top uci_subsystem $(RESET_CROSS_FILES); \
	  hierarchy -top uci_subsystem; proc; flatten; opt_clean; memory_collect; opt_clean; write_json $@" \
	  > /dev/null 2>&1 || { grep -m5 "ERROR\|error:" $(RESET_CROSS)/synth.log; exit 1; }

.PHONY: reset-domains
reset-domains: $(RESET_CROSS)/asic.json
	$(PYTHON) tools/reset_domains.py $< --top uci_subsystem \
	  --reset rst_core_n --reset rst_div_n --clock clk=rst_core_n --clock clk_div=rst_div_n \
	  > $(RESET_CROSS)/report.txt; status=$$?; \
	  grep -v '^    ' $(RESET_CROSS)/report.txt; exit $$status
