# ============================================================================
# tb_unit_field.mk : field path, small fold and record mux unit benches
# ============================================================================

UFIELD_BUILD   = $(BUILD)/unit/field_path
UFIELD_CASES   = tests/cases/unit
UFIELD_RUN     = tb/unit/field/run_cases.sh
UFIELD_TIMEOUT ?= 110
UFIELD_SEED    ?= 1
UFIELD_READY   ?= 70

UFIELD_VERILATOR = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                   --x-assign unique --x-initial unique --timescale 1ns/1ps -CFLAGS -O1

UFIELD_FIELD_RTL = rtl/pkg/uci_pkg.sv rtl/subsystem/uci_secded.sv \
                   rtl/subsystem/uci_field_buffer.sv rtl/subsystem/uci_fu_fold.sv \
                   rtl/subsystem/uci_fu_core.sv rtl/subsystem/uci_field_unit.sv
UFIELD_SMALL_RTL = rtl/pkg/uci_pkg.sv rtl/subsystem/uci_small_fold.sv
UFIELD_MUX_RTL   = rtl/pkg/uci_pkg.sv rtl/subsystem/uci_secded.sv \
                   rtl/subsystem/uci_data_ring.sv rtl/subsystem/uci_record_mux.sv

UFIELD_FIELD_TB  = tb/unit/field/tb_field_unit.sv
UFIELD_SMALL_TB  = tb/unit/small_fold/tb_small_fold.sv
UFIELD_MUX_TB    = tb/unit/record_mux/tb_record_mux.sv

UFIELD_ARGS = -- +seed=$(UFIELD_SEED) +ready=$(UFIELD_READY)

.PHONY: unit-field unit-small-fold unit-record-mux unit-field-cases \
        unit-field-negative unit-field-coverage

# ----------------------------------------------------------------------------
# Case folders
# ----------------------------------------------------------------------------
unit-field-cases:
	$(PYTHON) tb/unit/field/field_cases.py --seed 1 --out $(UFIELD_CASES)
	$(PYTHON) tb/unit/small_fold/small_fold_cases.py --seed 1 --out $(UFIELD_CASES)
	$(PYTHON) tb/unit/record_mux/record_mux_cases.py --seed 1 --out $(UFIELD_CASES)

# ----------------------------------------------------------------------------
# Builds, one binary per bench and wrapper view
# ----------------------------------------------------------------------------
# $(1) bench, $(2) top module, $(3) sources without wrappers
define UFIELD_BENCH
$(UFIELD_BUILD)/$(1)/%/V$(2): $(3) $(wildcard rtl/wrappers/*/*.sv)
	@mkdir -p $(UFIELD_BUILD)/$(1)
	$(UFIELD_VERILATOR) $(UFIELD_COVERAGE) --top-module $(2) -Mdir $(UFIELD_BUILD)/$(1)/$$* -o V$(2) \
	  $$(filter rtl/pkg/%,$(3)) $$(wildcard rtl/wrappers/$$*/*.sv) $$(filter-out rtl/pkg/%,$(3)) \
	  > $(UFIELD_BUILD)/$(1)/$$*.build.log 2>&1 \
	  || { tail -30 $(UFIELD_BUILD)/$(1)/$$*.build.log; exit 1; }
endef

$(eval $(call UFIELD_BENCH,field,tb_field_unit,$(UFIELD_FIELD_RTL) $(UFIELD_FIELD_TB)))
$(eval $(call UFIELD_BENCH,small_fold,tb_small_fold,$(UFIELD_SMALL_RTL) $(UFIELD_SMALL_TB)))
$(eval $(call UFIELD_BENCH,record_mux,tb_record_mux,$(UFIELD_MUX_RTL) $(UFIELD_MUX_TB)))

# ----------------------------------------------------------------------------
# Runs, every case in both views
# ----------------------------------------------------------------------------
# $(1) target, $(2) bench, $(3) top module, $(4) case prefix
define UFIELD_RUN_TARGET
$(1): $(UFIELD_BUILD)/$(2)/asic/V$(3) $(UFIELD_BUILD)/$(2)/fpga/V$(3)
	@$(UFIELD_RUN) $(1) $(UFIELD_TIMEOUT) $(UFIELD_BUILD)/$(2)/logs \
	  asic=$(UFIELD_BUILD)/$(2)/asic/V$(3),fpga=$(UFIELD_BUILD)/$(2)/fpga/V$(3) \
	  $$(wildcard $(UFIELD_CASES)/$(4)*) $(UFIELD_ARGS)
endef

$(eval $(call UFIELD_RUN_TARGET,unit-field,field,tb_field_unit,field_))
$(eval $(call UFIELD_RUN_TARGET,unit-small-fold,small_fold,tb_small_fold,small_fold_))
$(eval $(call UFIELD_RUN_TARGET,unit-record-mux,record_mux,tb_record_mux,record_mux_))

# ----------------------------------------------------------------------------
# Broken inputs, each of which must fail
# ----------------------------------------------------------------------------
unit-field-negative: $(UFIELD_BUILD)/field/asic/Vtb_field_unit \
                     $(UFIELD_BUILD)/small_fold/asic/Vtb_small_fold \
                     $(UFIELD_BUILD)/record_mux/asic/Vtb_record_mux
	@tb/unit/field/negative.sh $(UFIELD_BUILD) $(UFIELD_CASES)

# ----------------------------------------------------------------------------
# Line coverage of the three benches, asic view
# ----------------------------------------------------------------------------
UFIELD_COV_DIR = $(BUILD)/coverage/unit_field

unit-field-coverage:
	rm -rf $(UFIELD_COV_DIR)
	mkdir -p $(UFIELD_COV_DIR)/data
	$(MAKE) --no-print-directory UFIELD_BUILD=$(UFIELD_COV_DIR)/build \
	  UFIELD_COVERAGE=--coverage-line $(UFIELD_COV_DIR)/build/field/asic/Vtb_field_unit \
	  $(UFIELD_COV_DIR)/build/small_fold/asic/Vtb_small_fold \
	  $(UFIELD_COV_DIR)/build/record_mux/asic/Vtb_record_mux
	COVERAGE_DIR=$(UFIELD_COV_DIR)/data $(UFIELD_RUN) coverage-field 300 $(UFIELD_COV_DIR)/logs \
	  asic=$(UFIELD_COV_DIR)/build/field/asic/Vtb_field_unit $(wildcard $(UFIELD_CASES)/field_*) \
	  $(UFIELD_ARGS)
	COVERAGE_DIR=$(UFIELD_COV_DIR)/data $(UFIELD_RUN) coverage-small-fold 300 $(UFIELD_COV_DIR)/logs \
	  asic=$(UFIELD_COV_DIR)/build/small_fold/asic/Vtb_small_fold \
	  $(wildcard $(UFIELD_CASES)/small_fold_*) $(UFIELD_ARGS)
	COVERAGE_DIR=$(UFIELD_COV_DIR)/data $(UFIELD_RUN) coverage-record-mux 300 $(UFIELD_COV_DIR)/logs \
	  asic=$(UFIELD_COV_DIR)/build/record_mux/asic/Vtb_record_mux \
	  $(wildcard $(UFIELD_CASES)/record_mux_*) $(UFIELD_ARGS)
	verilator_coverage --write $(UFIELD_COV_DIR)/merged.dat $(UFIELD_COV_DIR)/data/*.dat
	set -o pipefail; verilator_coverage --annotate-min 1 --annotate-all \
	  --annotate $(UFIELD_COV_DIR)/annotated $(UFIELD_COV_DIR)/merged.dat \
	  | tee $(UFIELD_COV_DIR)/total.txt
	set -o pipefail; tb/unit/field/coverage_summary.sh $(UFIELD_COV_DIR)/annotated \
	  | tee $(UFIELD_COV_DIR)/summary.txt
