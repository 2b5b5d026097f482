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
# Longest chains first, because make -j starts the builds of its goals in
# this order and the top-level bench build is the longest.
CI_SIM_TARGETS ?= top-trigger top-trace-selftest top-resets-ci top-resets-selftest top-trace-content \
              top-relock-full top-retrain-window top-link-selftest top-trace-share top-trace-share-selftest \
              subsystem-field-race-selftest top-trigger-selftest top-selftest top-trace-overflow \
              top-link-loss top-retrain-nonempty top-stimulus top-retrain-egress top-test \
              top-late-slip top-trace-smoke top-sdram-wrap link-replay link-replay-selftest \
              subsystem-field-race subsystem-test subsystem-div-reset unit-sdram unit-registers \
              link-smoke subsystem-smoke unit-field unit-pe long-trace-short unit-record-mux \
              ecp5-models-test model-test lint clock-reset-test unit-small-fold gated-clock-test \
              sdram-model-selftest link-crc-terms docs-check pins-check unit-ingress-slice \
              subsystem-csi2-punct subsystem-flush-wait subsystem-desc-release subsystem-drop-words \
              subsystem-done-early subsystem-empty-slot unit-csi2-punct-fold trace-smoke reset-domains \
              writer-smoke
CI_TARGETS := $(CI_SIM_TARGETS) pack mutants

# Synthesis holds one job slot for over 20 minutes. The simulations share
# the other CI_LANES slots, and each Verilator build in them takes two
# cores. The planted-bug rows need no netlist, so they start as soon as the
# simulations have passed, CI_LANES rows at a time. The run keeps going
# after a failure, so that the other simulations and the packing still run
# and report.
CI_LANES ?= 6

.PHONY: ci ci-parallel ci-sim ci-mutants release clean
ci:
	$(MAKE) -k -j$$(( $(CI_LANES) + 1 )) ci-parallel
	@echo "ci targets: $(CI_TARGETS)"
	@echo "ci: $(words $(CI_TARGETS)) passed, 0 failed"

ci-parallel: pack ci-mutants

ci-sim: $(CI_SIM_TARGETS)

ci-mutants: ci-sim
	$(MAKE) --no-print-directory mutants MUTANTS_JOBS=$(CI_LANES)

release: ci model $(RELEASE_TARGETS)

clean:
	rm -rf $(BUILD)/*
