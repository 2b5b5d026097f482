# ============================================================================
# link_replay.mk : Murphi counterexample scenarios replayed on the ingress
# ============================================================================

REPLAY_BUILD := $(BUILD)/link_replay
REPLAY_CASES := $(sort $(wildcard tests/cases/link/*.txt))
REPLAY_FILES := tb/ecp5/DELAYF.sv tb/ecp5/IDDRX2F.sv tb/ecp5/CLKDIVF.sv $(LINK_RTL) \
                tb/link_replay/replay_sender.sv tb/link_replay/tb_link_replay.sv
REPLAY_SIM   := $(REPLAY_BUILD)/obj/Vtb_link_replay

.PHONY: link-replay link-replay-selftest

$(REPLAY_SIM): $(REPLAY_FILES)
	@mkdir -p $(REPLAY_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module tb_link_replay -Mdir $(REPLAY_BUILD)/obj $(REPLAY_FILES) \
	  > $(REPLAY_BUILD)/build.log 2>&1 || { tail -40 $(REPLAY_BUILD)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Every scenario on its own, one result line each
# ----------------------------------------------------------------------------
# A run without a result line, or with a FAIL line, fails the target.
link-replay: $(REPLAY_SIM)
	@test -n "$(REPLAY_CASES)" || { echo "FAIL: no scenarios in tests/cases/link"; exit 1; }
	@failed=0; \
	for case in $(REPLAY_CASES); do \
	  name=$$(basename $$case .txt); \
	  $(REPLAY_SIM) +scenario=$$case > $(REPLAY_BUILD)/$$name.log 2>&1; \
	  result=$$(grep -E "^(PASS|FAIL) $$name( |:|$$)" $(REPLAY_BUILD)/$$name.log | tail -1); \
	  if [ -z "$$result" ]; then result="FAIL $$name: no result line (see $(REPLAY_BUILD)/$$name.log)"; fi; \
	  echo "$$result"; \
	  case "$$result" in PASS*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "link-replay: $$(( $(words $(REPLAY_CASES)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Planted faults, each must make its scenario fail on the named check
# ----------------------------------------------------------------------------
# $(1) scenario, $(2) plusarg, $(3) text the result line must hold
define replay_must_fail
	$(REPLAY_SIM) +scenario=tests/cases/link/$(1).txt +$(2) > $(REPLAY_BUILD)/$(1)_$(2).log 2>&1 || true
	grep -E "^FAIL $(1):" $(REPLAY_BUILD)/$(1)_$(2).log | grep -q "$(3)" \
	  || { echo "link-replay-selftest: $(2) not caught by $(1)"; exit 1; }
	@echo "link-replay-selftest: $(2) caught by $(1)"
endef

link-replay-selftest: $(REPLAY_SIM)
	$(call replay_must_fail,full_credit_at_linkup,plant_announce_empty,first UP after relock)
	$(call replay_must_fail,release_in_declaration_cycle,plant_no_hold,differs from the beat sent)
	$(call replay_must_fail,early_release_corrupt_tail,plant_no_hold,released before it is 2 us old)
	$(call replay_must_fail,abort_marker_credit,plant_no_first_open,slot 0 never reached the core)
	sed 's/^step     sender slot 1 payload 2$$/step     sender slot 1 payload 3/' \
	  tests/cases/link/abort_at_fifo_head.txt > $(REPLAY_BUILD)/bad_case.txt
	$(REPLAY_SIM) +scenario=$(REPLAY_BUILD)/bad_case.txt > $(REPLAY_BUILD)/bad_case.log 2>&1 || true
	grep -q "^FAIL bad_case: line 9: cannot interpret" $(REPLAY_BUILD)/bad_case.log \
	  || { echo "link-replay-selftest: unreadable step not caught"; exit 1; }
	@echo "link-replay-selftest: unreadable step caught"
	@echo "link-replay-selftest: PASS, every planted fault caught"

# ----------------------------------------------------------------------------
# Decoder CRC term masks, every byte pair
# ----------------------------------------------------------------------------
CRC_TERMS_FILES := $(filter rtl/shell/link_pkg.sv rtl/shell/link_rx_decode.sv,$(LINK_RTL)) \
                   tb/link_replay/tb_crc_terms.sv
CRC_TERMS_SIM   := $(REPLAY_BUILD)/crc_terms/Vtb_crc_terms

.PHONY: link-crc-terms

$(CRC_TERMS_SIM): $(CRC_TERMS_FILES)
	@mkdir -p $(REPLAY_BUILD)/crc_terms
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_crc_terms \
	  -Mdir $(REPLAY_BUILD)/crc_terms $(CRC_TERMS_FILES) \
	  > $(REPLAY_BUILD)/crc_terms_build.log 2>&1 || { tail -40 $(REPLAY_BUILD)/crc_terms_build.log; exit 1; }

# The planted mask bit must fail, so the check is seen to work
link-crc-terms: $(CRC_TERMS_SIM)
	$(CRC_TERMS_SIM) > $(REPLAY_BUILD)/crc_terms.log 2>&1 || true
	grep "^PASS tb_crc_terms" $(REPLAY_BUILD)/crc_terms.log
	$(CRC_TERMS_SIM) +plant_mask > $(REPLAY_BUILD)/crc_terms_plant.log 2>&1 || true
	grep "^FAIL tb_crc_terms" $(REPLAY_BUILD)/crc_terms_plant.log
	@echo "link-crc-terms: PASS, planted mask bit caught"
