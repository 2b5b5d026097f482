# ============================================================================
# murphi.mk : model checks of the credit and relock protocol
# ============================================================================

MURPHI_DIR   := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_CHECK := $(MURPHI_DIR)/check.sh

# ----------------------------------------------------------------------------
# Models, each must pass
# ----------------------------------------------------------------------------
MURPHI_MODELS := link_msg bridge_pipe

# ----------------------------------------------------------------------------
# Broken variants, each must fail with the listed text
# ----------------------------------------------------------------------------
# model      variant  expected failure
define MURPHI_BROKEN_LIST
link_msg     1        credits in flight match the words held
link_msg     2        complete slot discarded at loss
link_msg     3        corrupted slot delivered unflagged
link_msg     4        data beat while aligning
link_msg     5        slot order
link_msg     6        deadlock
bridge_pipe  1        corrupted slot delivered unflagged
bridge_pipe  2        credits in flight match the words held
bridge_pipe  3        credits in flight match the words held
endef
export MURPHI_BROKEN_LIST

.PHONY: model model-broken model-tool model-cases

# ----------------------------------------------------------------------------
# Counterexample cases, syntax only
# ----------------------------------------------------------------------------
MURPHI_CASES := $(wildcard tests/cases/link/*.txt)

model-cases:
	@test -n "$(MURPHI_CASES)" || { echo "FAIL: no cases in tests/cases/link"; exit 1; }
	@awk 'FNR == 1 { steps[FILENAME] = 0; expects[FILENAME] = 0; models[FILENAME] = 0 } \
	  /^#/ || /^[[:space:]]*$$/ { next } \
	  $$1 == "model" && ($$2 == "link_msg" || $$2 == "bridge_pipe") && NF == 2 { models[FILENAME]++; next } \
	  $$1 == "variant" && NF >= 2 { next } \
	  $$1 == "step" && NF >= 3 { steps[FILENAME]++; next } \
	  $$1 == "expect" && NF >= 3 { expects[FILENAME]++; next } \
	  { printf "FAIL: %s:%d: cannot parse: %s\n", FILENAME, FNR, $$0; bad = 1 } \
	  END { for (f in steps) if (models[f] != 1 || !steps[f] || !expects[f]) { \
	          printf "FAIL: %s: needs one model line, steps and expects\n", f; bad = 1 } \
	        exit bad }' $(MURPHI_CASES)
	@echo "$(words $(MURPHI_CASES)) link cases parsed"

model-tool:
	@command -v rumur >/dev/null || { echo "FAIL: rumur not found, install it with apt-get install rumur"; exit 2; }
	@command -v cc >/dev/null || { echo "FAIL: cc not found"; exit 2; }

model: model-tool model-cases
	@failed=0; \
	for name in $(MURPHI_MODELS); do \
	  $(MURPHI_CHECK) $(MURPHI_DIR)/$$name.m $(MURPHI_BUILD) || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(MURPHI_MODELS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# The liveness run of variant 6 turns deadlock detection off so that the
# liveness property itself reports the stuck credit loop.
model-broken: model-tool
	@printf '%s\n' "$$MURPHI_BROKEN_LIST" | { \
	  failed=0; total=0; \
	  while read -r name variant expected; do \
	    [ -z "$$name" ] && continue; \
	    total=$$((total + 1)); \
	    $(MURPHI_CHECK) $(MURPHI_DIR)/$$name.m $(MURPHI_BUILD) $$variant "$$expected" || failed=$$((failed + 1)); \
	  done; \
	  total=$$((total + 1)); \
	  $(MURPHI_CHECK) $(MURPHI_DIR)/link_msg.m $(MURPHI_BUILD) 6 "liveness property" --deadlock-detection off || failed=$$((failed + 1)); \
	  echo "$$((total - failed)) passed, $$failed failed"; \
	  test $$failed -eq 0; }
