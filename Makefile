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
# CI and release
# ----------------------------------------------------------------------------
CI_TARGETS ?= model-test pins-check ecp5-models-test clock-reset-test subsystem-test \
              unit-field unit-small-fold unit-record-mux pack mutants

.PHONY: ci release clean
ci: $(CI_TARGETS)
	@echo "ci targets: $(CI_TARGETS)"
	@echo "ci: $(words $(CI_TARGETS)) passed, 0 failed"

release: ci model $(RELEASE_TARGETS)

clean:
	rm -rf $(BUILD)/*
