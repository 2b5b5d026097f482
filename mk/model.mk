# ============================================================================
# model.mk : model tests and test vectors
# ============================================================================

MODEL_PYTEST := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -p no:cacheprovider
MODEL_CASES  := tests/cases/model
GEN_VECTORS  := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_vectors.py

TRACE_CASES  := tests/cases/top

.PHONY: model-test model-test-full vectors vectors-full trace-cases trace-test

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
model-test:
	$(MODEL_PYTEST) -q -m "not slow" tests/model

model-test-full:
	$(MODEL_PYTEST) -q tests/model

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
vectors:
	$(GEN_VECTORS) --seed 11 --preset pe_small --out $(MODEL_CASES)/pe_small
	$(GEN_VECTORS) --seed 12 --preset pe_abort --abort 1:7 --nodesc 2 --out $(MODEL_CASES)/pe_abort
	$(GEN_VECTORS) --seed 13 --preset small_fold_fullscale --out $(MODEL_CASES)/small_fold_fullscale
	$(GEN_VECTORS) --seed 14 --preset polar_cases --out $(MODEL_CASES)/polar_cases

vectors-full:
	$(GEN_VECTORS) --seed 20 --slots 20 --max-prb 273 --uci-share 0.1 --out $(BUILD)/model/slots20

# ----------------------------------------------------------------------------
# Trace cases of the top-level bench and the trace checker
# ----------------------------------------------------------------------------
trace-cases:
	$(GEN_VECTORS) --seed 61 --preset trace_content --length 1:83 --nodesc 3 --trace on \
	  --out $(TRACE_CASES)/trace_content
	$(GEN_VECTORS) --seed 65 --preset trace_overflow --trace on --out $(TRACE_CASES)/trace_overflow
	$(GEN_VECTORS) --seed 65 --preset trace_overflow --trace off \
	  --out $(TRACE_CASES)/trace_overflow_off
	$(GEN_VECTORS) --seed 71 --slots 16 --max-prb 10 --uci-share 0.1 --trace on \
	  --out $(TRACE_CASES)/trace_wrap
	$(GEN_VECTORS) --seed 91 --slots 6 --max-prb 40 --uci-share 0.1 --trace on \
	  --out $(TRACE_CASES)/trace_reorder

trace-test:
	$(MODEL_PYTEST) -q tests/model/test_trace.py tests/model/test_check_trace.py \
	  tests/model/test_check_trace_tail.py
