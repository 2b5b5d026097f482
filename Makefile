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
.PHONY: lint docs-check
lint: pe-lint field-lint subsystem-lint link-lint hb-lint shell-lint

# Every table and section of the documents parses without a docutils warning
docs-check:
	$(PYTHON) tools/check_docs.py doc/specification.rst doc/interface.rst doc/design_review.rst

# ----------------------------------------------------------------------------
# CI and release
# ----------------------------------------------------------------------------
CI_SIM_TARGETS ?= lint docs-check model-test gated-clock-test pins-check ecp5-models-test clock-reset-test \
              unit-registers unit-pe unit-field unit-small-fold unit-record-mux \
              subsystem-smoke subsystem-test subsystem-div-reset subsystem-field-race \
              subsystem-field-race-selftest link-smoke \
              top-test top-link-loss top-late-slip top-retrain-nonempty top-retrain-egress \
              top-selftest long-trace-short top-trace-content top-trace-overflow top-sdram-wrap \
              top-trace-selftest top-trigger top-stimulus top-trigger-selftest top-resets-ci \
              top-resets-selftest link-replay link-replay-selftest link-crc-terms \
              unit-sdram sdram-model-selftest top-trace-smoke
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
