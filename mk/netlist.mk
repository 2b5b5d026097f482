# ============================================================================
# netlist.mk : top-level smoke test on the synthesized netlist
# ============================================================================

NETLIST_BUILD  := $(BUILD)/netlist
NETLIST_VLOG   := $(NETLIST_BUILD)/canoas_top_netlist.v
NETLIST_CELLS  := $(shell yosys-config --datdir)/ecp5
NETLIST_GLUE   := tb/netlist/ecp5_cells.sv tb/netlist/DP16KD.sv tb/netlist/MULT18X18D.sv \
                  tb/netlist/canoas_top.sv

.PHONY: netlist-verilog netlist-build netlist-smoke netlist-directed netlist-selftest dp16kd-test

RELEASE_TARGETS += netlist-smoke

# ----------------------------------------------------------------------------
# Simulation netlist from the synthesized image
# ----------------------------------------------------------------------------
# The image keeps its port list under a new module name, and the glue in
# tb/netlist/canoas_top.sv stands in for canoas_top around it. The pin
# modules kept as hierarchy are flattened, and their TRELLIS_IO buffers and
# any $$_TBUF_ are mapped to plain tristate assignments, because no
# simulation library defines them.
$(NETLIST_VLOG): $(FPGA_JSON) tb/netlist/trellis_io_map.v
	@mkdir -p $(NETLIST_BUILD)
	yosys -q -l $(NETLIST_BUILD)/write_verilog.log -p "read_json $(FPGA_JSON); \
	  rename canoas_top canoas_top_netlist; hierarchy -top canoas_top_netlist; flatten; \
	  techmap -map tb/netlist/trellis_io_map.v t:TRELLIS_IO; \
	  techmap -map +/simcells.v t:\$$_TBUF_; opt_clean; select -assert-none t:\$$_TBUF_ t:TRELLIS_IO; \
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
# The C++ compiler runs at -O1 because the model of about 100,000 cell
# instances is 357 MB of C++. It builds in about 25 minutes with four jobs.
NETLIST_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                     --timescale 1ns/1ps -j 4 --top-module tb_top -Itb/top +define+NETLIST +incdir+$(NETLIST_CELLS) \
                     -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

# tb_top.mk is read after this file, so its lists serve the recipe only.
$(NETLIST_BUILD)/obj/Vtb_top: $(NETLIST_VLOG) $(NETLIST_GLUE) $(wildcard tb/top/*.sv tb/ecp5/*.sv) \
    | netlist-cells-check
	@mkdir -p $(NETLIST_BUILD)/obj
	$(NETLIST_VERILATOR) --Mdir $(NETLIST_BUILD)/obj $(TOP_ECP5) $(NETLIST_GLUE) $(NETLIST_VLOG) \
	  $(TOP_BENCH) > $(NETLIST_BUILD)/build.log 2>&1 || { tail -40 $(NETLIST_BUILD)/build.log; exit 1; }

netlist-build: $(NETLIST_BUILD)/obj/Vtb_top

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Same verdict as top-test: bench PASS line, then the records against the
# model. $(1) case, $(2) run name, $(3) plusargs
define netlist_run
	mkdir -p $(NETLIST_BUILD)/runs
	$(NETLIST_BUILD)/obj/Vtb_top +case=$(TOP_CASES)/$(1) +out=$(NETLIST_BUILD)/runs/$(2).hex $(3) \
	  > $(NETLIST_BUILD)/runs/$(2).log 2>&1 || true
	grep -E "^(ERROR|NOTE)" $(NETLIST_BUILD)/runs/$(2).log | head -40
	sed -n '/^Link figures/,/^- /p' $(NETLIST_BUILD)/runs/$(2).log
	grep -q "^PASS tb_top" $(NETLIST_BUILD)/runs/$(2).log
	$(TOP_CHECK) $(TOP_CASES)/$(1)/records.hex $(NETLIST_BUILD)/runs/$(2).hex
endef

# The CI case of top-test
netlist-smoke: $(NETLIST_BUILD)/obj/Vtb_top
	$(call netlist_run,short,short_stalls,+seed=3 +stall_rx=40 +stall_tx=20)
	@echo "netlist-smoke: PASS"

# Directed cases of the design review. retrain_nonempty is left out, because
# its starting condition reads in_valid and in_eosym, which the netlist lacks.
netlist-directed: $(NETLIST_BUILD)/obj/Vtb_top
	$(call netlist_run,link_loss,link_loss,+seed=7 +scenario=link_loss)
	$(call netlist_run,link_loss,frame_error,+seed=7 +scenario=frame_error)
	$(call netlist_run,late_slip,late_slip,+seed=8 +scenario=late_slip)
	$(call netlist_run,retrain_egress,retrain_egress,+seed=10 +scenario=retrain_egress)
	@echo "netlist-directed: PASS"

# ----------------------------------------------------------------------------
# Checks of the checks
# ----------------------------------------------------------------------------
# A wrong ID read must fail the bench verdict, and a corrupted record from
# the netlist run must fail the record check.
netlist-selftest: $(NETLIST_BUILD)/obj/Vtb_top
	mkdir -p $(NETLIST_BUILD)/runs
	$(NETLIST_BUILD)/obj/Vtb_top +case=$(TOP_CASES)/short +out=$(NETLIST_BUILD)/runs/bad_id.hex \
	  +seed=3 +expect_id=55430101 > $(NETLIST_BUILD)/runs/bad_id.log 2>&1 || true
	! grep -q "^PASS tb_top" $(NETLIST_BUILD)/runs/bad_id.log
	grep -q "ID after the vectors" $(NETLIST_BUILD)/runs/bad_id.log
	@echo "netlist-selftest: bad_id caught"
	$(NETLIST_BUILD)/obj/Vtb_top +case=$(TOP_CASES)/short +out=$(NETLIST_BUILD)/runs/bad_record.hex \
	  +seed=3 +stall_rx=40 +stall_tx=20 +corrupt_record=3 > $(NETLIST_BUILD)/runs/bad_record.log 2>&1 || true
	! $(TOP_CHECK) $(TOP_CASES)/short/records.hex $(NETLIST_BUILD)/runs/bad_record.hex \
	  > $(NETLIST_BUILD)/runs/bad_record_check.log
	grep -q "differ" $(NETLIST_BUILD)/runs/bad_record_check.log
	@echo "netlist-selftest: bad_record caught"

# The block RAM model against a reference, then with a planted write fault
# and with a reference that ignores OCE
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
	$(NETLIST_BUILD)/dp16kd/Vtb_dp16kd +oce_ignored > $(NETLIST_BUILD)/dp16kd/plant_oce.log
	grep "^tb_dp16kd" $(NETLIST_BUILD)/dp16kd/plant_oce.log
	! grep -q "^PASS" $(NETLIST_BUILD)/dp16kd/plant_oce.log
	grep -q "^FAIL tb_dp16kd" $(NETLIST_BUILD)/dp16kd/plant_oce.log
	@echo "dp16kd-test: PASS, planted write fault and ignored OCE caught"

# ----------------------------------------------------------------------------
# Cell models against RTL
# ----------------------------------------------------------------------------
# Small synth_ecp5 runs put the DP16KD and MULT18X18D models under the same
# mapping as the image. The shapes give DP16KD widths 36, 18 and 9.
NETLIST_MODELS     := $(NETLIST_BUILD)/models
NETLIST_RAM_SHAPES := 512x72 1024x32 2048x64
NETLIST_MODEL_SIM  := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                      --timescale 1ns/1ps -j 2 +incdir+$(NETLIST_CELLS)

.PHONY: netlist-models-test netlist-models-selftest

netlist-models-test:
	@set -e; for shape in $(NETLIST_RAM_SHAPES); do \
	  depth=$${shape%x*}; width=$${shape#*x}; out=$(NETLIST_MODELS)/ram_$$shape; mkdir -p $$out; \
	  yosys -q -l $$out/synth.log -p "read_slang rtl/wrappers/fpga/uci_sram_1r1w.sv \
	    -G DEPTH=$$depth -G WIDTH=$$width --top uci_sram_1r1w; synth_ecp5 -nowidelut -top uci_sram_1r1w; \
	    select -assert-min 1 t:DP16KD; rename uci_sram_1r1w ram_net; write_verilog -noattr $$out/ram_net.v"; \
	  $(NETLIST_MODEL_SIM) --top-module tb_ram_equivalence -GDEPTH=$$depth -GWIDTH=$$width --Mdir $$out/obj \
	    tb/netlist/ecp5_cells.sv tb/netlist/DP16KD.sv $$out/ram_net.v rtl/wrappers/fpga/uci_sram_1r1w.sv \
	    tb/netlist/tb_cell_equivalence.sv > $$out/build.log 2>&1 || { tail -20 $$out/build.log; exit 1; }; \
	  $$out/obj/Vtb_ram_equivalence > $$out/run.log; grep "^ram" $$out/run.log; \
	  grep -q "^PASS tb_ram_equivalence" $$out/run.log; \
	done
	@mkdir -p $(NETLIST_MODELS)/multiply
	yosys -q -l $(NETLIST_MODELS)/multiply/synth.log -p "read_slang tb/netlist/tb_cell_equivalence.sv \
	  --top multiply_rtl; synth_ecp5 -top multiply_rtl; select -assert-count 2 t:MULT18X18D; \
	  rename multiply_rtl multiply_net; write_verilog -noattr $(NETLIST_MODELS)/multiply/multiply_net.v"
	$(NETLIST_MODEL_SIM) --top-module tb_multiply_equivalence --Mdir $(NETLIST_MODELS)/multiply/obj \
	  tb/netlist/ecp5_cells.sv tb/netlist/MULT18X18D.sv $(NETLIST_MODELS)/multiply/multiply_net.v \
	  tb/netlist/tb_cell_equivalence.sv > $(NETLIST_MODELS)/multiply/build.log 2>&1 \
	  || { tail -20 $(NETLIST_MODELS)/multiply/build.log; exit 1; }
	$(NETLIST_MODELS)/multiply/obj/Vtb_multiply_equivalence > $(NETLIST_MODELS)/multiply/run.log
	grep "^multiply" $(NETLIST_MODELS)/multiply/run.log
	grep -q "^PASS tb_multiply_equivalence" $(NETLIST_MODELS)/multiply/run.log
	@echo "netlist-models-test: PASS"

# The empty DP16KD of cells_sim.v in place of the model must fail.
netlist-models-selftest: netlist-models-test
	@mkdir -p $(NETLIST_MODELS)/stub
	$(NETLIST_MODEL_SIM) --top-module tb_ram_equivalence --Mdir $(NETLIST_MODELS)/stub/obj \
	  $(NETLIST_CELLS)/cells_sim.v $(NETLIST_MODELS)/ram_512x72/ram_net.v \
	  rtl/wrappers/fpga/uci_sram_1r1w.sv tb/netlist/tb_cell_equivalence.sv \
	  > $(NETLIST_MODELS)/stub.build.log 2>&1 || { tail -20 $(NETLIST_MODELS)/stub.build.log; exit 1; }
	$(NETLIST_MODELS)/stub/obj/Vtb_ram_equivalence > $(NETLIST_MODELS)/stub.log
	grep "^ram" $(NETLIST_MODELS)/stub.log
	! grep -q "^PASS" $(NETLIST_MODELS)/stub.log
	@echo "netlist-models-selftest: empty DP16KD caught"

# The image with the empty DP16KD of cells_sim.v must fail the smoke run.
# This is a second build of about 25 minutes.
NETLIST_STUB := $(NETLIST_BUILD)/stub

.PHONY: netlist-stub-selftest

netlist-stub-selftest: $(NETLIST_VLOG)
	@mkdir -p $(NETLIST_STUB)/runs
	$(NETLIST_VERILATOR) --Mdir $(NETLIST_STUB)/obj $(TOP_ECP5) $(NETLIST_CELLS)/cells_sim.v \
	  tb/netlist/MULT18X18D.sv tb/netlist/canoas_top.sv $(NETLIST_VLOG) $(TOP_BENCH) \
	  > $(NETLIST_STUB)/build.log 2>&1 || { tail -40 $(NETLIST_STUB)/build.log; exit 1; }
	$(NETLIST_STUB)/obj/Vtb_top +case=$(TOP_CASES)/short +out=$(NETLIST_STUB)/runs/short_stalls.hex \
	  +seed=3 +stall_rx=40 +stall_tx=20 > $(NETLIST_STUB)/runs/short_stalls.log 2>&1 || true
	tail -n 4 $(NETLIST_STUB)/runs/short_stalls.log
	! { grep -q "^PASS tb_top" $(NETLIST_STUB)/runs/short_stalls.log && \
	    $(TOP_CHECK) $(TOP_CASES)/short/records.hex $(NETLIST_STUB)/runs/short_stalls.hex; }
	@echo "netlist-stub-selftest: empty DP16KD caught"
