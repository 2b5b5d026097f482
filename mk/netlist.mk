# ============================================================================
# netlist.mk : top-level smoke test on the synthesized netlist
# ============================================================================

NETLIST_BUILD  := $(BUILD)/netlist
NETLIST_VLOG   := $(NETLIST_BUILD)/canoas_top_netlist.v
NETLIST_CELLS  := $(shell yosys-config --datdir)/ecp5
NETLIST_GLUE   := tb/netlist/ecp5_cells.sv tb/netlist/DP16KD.sv tb/netlist/canoas_top.sv

.PHONY: netlist-verilog netlist-build netlist-smoke netlist-selftest dp16kd-test

RELEASE_TARGETS += netlist-smoke

# ----------------------------------------------------------------------------
# Simulation netlist from the synthesized image
# ----------------------------------------------------------------------------
# The image keeps its port list under a new module name, and the glue in
# tb/netlist/canoas_top.sv stands in for canoas_top around it.
$(NETLIST_VLOG): $(FPGA_JSON)
	@mkdir -p $(NETLIST_BUILD)
	yosys -q -l $(NETLIST_BUILD)/write_verilog.log -p "read_json $(FPGA_JSON); \
	  rename canoas_top canoas_top_netlist; hierarchy -top canoas_top_netlist; \
	  tee -o $(NETLIST_BUILD)/cells.txt stat; write_verilog -noattr $@"

netlist-verilog: $(NETLIST_VLOG)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# ecp5_cells.sv includes the two files that cells_sim.v includes, and leaves
# out its empty DP16KD in favour of tb/netlist/DP16KD.sv. A yosys release
# that adds a module to cells_sim.v must be looked at first.
netlist-cells-check:
	@test -f $(NETLIST_CELLS)/cells_sim.v || { echo "netlist: no $(NETLIST_CELLS)/cells_sim.v"; exit 1; }
	@modules=$$(grep -ho "^module [A-Za-z0-9_]*" $(NETLIST_CELLS)/cells_sim.v | tr '\n' ' '); \
	  test "$$modules" = "module DP16KD " \
	  || { echo "netlist: cells_sim.v declares '$$modules', expected DP16KD alone"; exit 1; }
	@grep -q '^`include "common_sim.vh"' $(NETLIST_CELLS)/cells_sim.v
	@grep -q '^`include "ccu2c_sim.vh"' $(NETLIST_CELLS)/cells_sim.v
	@echo "netlist: cells_sim.v adds only the empty DP16KD to its two includes"

.PHONY: netlist-cells-check

# ----------------------------------------------------------------------------
# Verilator build
# ----------------------------------------------------------------------------
# -O1 for the C++ compiler keeps the build of about 100,000 cell instances
# within an hour on this machine.
NETLIST_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                     --timescale 1ns/1ps -j 4 --top-module tb_top +incdir+$(NETLIST_CELLS) \
                     -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

# tb_top.mk is read after this file, so its lists serve the recipe only.
$(NETLIST_BUILD)/obj/Vtb_top: $(NETLIST_VLOG) $(NETLIST_GLUE) $(wildcard tb/top/*.sv tb/ecp5/*.sv) \
    | netlist-cells-check
	@mkdir -p $(NETLIST_BUILD)/obj
	$(NETLIST_VERILATOR) --Mdir $(NETLIST_BUILD)/obj $(TOP_ECP5) $(NETLIST_GLUE) $(NETLIST_VLOG) \
	  $(TOP_BENCH) > $(NETLIST_BUILD)/build.log 2>&1 || { tail -40 $(NETLIST_BUILD)/build.log; exit 1; }

netlist-build: $(NETLIST_BUILD)/obj/Vtb_top

# ----------------------------------------------------------------------------
# Smoke run, the CI case of top-test on the netlist
# ----------------------------------------------------------------------------
netlist-smoke: $(NETLIST_BUILD)/obj/Vtb_top
	mkdir -p $(NETLIST_BUILD)/runs
	$(NETLIST_BUILD)/obj/Vtb_top +case=$(TOP_CASES)/short +out=$(NETLIST_BUILD)/runs/short_stalls.hex \
	  +seed=3 +stall_rx=40 +stall_tx=20 > $(NETLIST_BUILD)/runs/short_stalls.log 2>&1 || true
	grep -E "^(ERROR|NOTE)" $(NETLIST_BUILD)/runs/short_stalls.log | head -40
	sed -n '/^Link figures/,/^- /p' $(NETLIST_BUILD)/runs/short_stalls.log
	grep -q "^PASS tb_top" $(NETLIST_BUILD)/runs/short_stalls.log
	$(TOP_CHECK) $(TOP_CASES)/short/records.hex $(NETLIST_BUILD)/runs/short_stalls.hex
	@echo "netlist-smoke: PASS"

# ----------------------------------------------------------------------------
# Checks of the checks
# ----------------------------------------------------------------------------
# A corrupted record from the netlist run must fail the record check.
netlist-selftest: $(NETLIST_BUILD)/obj/Vtb_top
	mkdir -p $(NETLIST_BUILD)/runs
	$(NETLIST_BUILD)/obj/Vtb_top +case=$(TOP_CASES)/short +out=$(NETLIST_BUILD)/runs/bad_record.hex \
	  +seed=3 +stall_rx=40 +stall_tx=20 +corrupt_record=3 > $(NETLIST_BUILD)/runs/bad_record.log 2>&1 || true
	! $(TOP_CHECK) $(TOP_CASES)/short/records.hex $(NETLIST_BUILD)/runs/bad_record.hex \
	  > $(NETLIST_BUILD)/runs/bad_record_check.log
	grep -q "differ" $(NETLIST_BUILD)/runs/bad_record_check.log
	@echo "netlist-selftest: bad_record caught"

# The block RAM model against a reference, then with a planted write fault
dp16kd-test:
	@mkdir -p $(NETLIST_BUILD)/dp16kd
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
	  --top-module tb_dp16kd --Mdir $(NETLIST_BUILD)/dp16kd tb/netlist/DP16KD.sv tb/netlist/tb_dp16kd.sv \
	  > $(NETLIST_BUILD)/dp16kd/build.log 2>&1 || { tail -20 $(NETLIST_BUILD)/dp16kd/build.log; exit 1; }
	$(NETLIST_BUILD)/dp16kd/Vtb_dp16kd > $(NETLIST_BUILD)/dp16kd/run.log
	grep "^tb_dp16kd" $(NETLIST_BUILD)/dp16kd/run.log
	grep -q "^PASS tb_dp16kd" $(NETLIST_BUILD)/dp16kd/run.log
	$(NETLIST_BUILD)/dp16kd/Vtb_dp16kd +plant > $(NETLIST_BUILD)/dp16kd/plant.log
	! grep -q "^PASS" $(NETLIST_BUILD)/dp16kd/plant.log
	grep -q "^FAIL tb_dp16kd" $(NETLIST_BUILD)/dp16kd/plant.log
	@echo "dp16kd-test: PASS, planted write fault caught"
