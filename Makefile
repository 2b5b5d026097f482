# ============================================================================
# Makefile : canoas-uci build, test and release targets
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   ?= build
ROOT    := $(CURDIR)

export PYTHON BUILD ROOT

include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
.PHONY: lint
lint: pe-lint field-lint subsystem-lint link-lint hb-lint shell-lint

# ----------------------------------------------------------------------------
# CI and release
# ----------------------------------------------------------------------------
CI_SIM_TARGETS ?= lint model-test gated-clock-test pins-check ecp5-models-test clock-reset-test \
              unit-registers unit-pe unit-field unit-small-fold unit-record-mux \
              subsystem-smoke subsystem-test subsystem-div-reset link-smoke \
              top-test top-link-loss top-late-slip top-retrain-nonempty top-retrain-egress \
              top-selftest top-resets-ci top-resets-selftest
CI_TARGETS := $(CI_SIM_TARGETS) pack mutants

# Synthesis runs beside the simulations, which run one at a time because
# several of them share a testbench build.
.PHONY: ci ci-parallel ci-sim release clean
ci:
	$(MAKE) -j2 ci-parallel
	$(MAKE) mutants
	@echo "ci targets: $(CI_TARGETS)"
	@echo "ci: $(words $(CI_TARGETS)) passed, 0 failed"

ci-parallel: pack ci-sim

ci-sim:
	$(MAKE) -j1 $(CI_SIM_TARGETS)

release: ci model $(RELEASE_TARGETS)

clean:
	rm -rf $(BUILD)/*
