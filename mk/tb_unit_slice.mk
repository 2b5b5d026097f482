# ============================================================================
# tb_unit_slice.mk : ingress register slice unit bench
# ============================================================================

SLICE_BUILD     = $(BUILD)/unit_slice
SLICE_RTL       = rtl/shell/ingress_slice.sv
SLICE_BENCH     = tb/unit/ingress_slice/tb_ingress_slice.sv
SLICE_SEED     ?= 1
SLICE_TIMEOUT  ?= 120

SLICE_VERILATOR ?= verilator --binary --timing -j 2 -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint \
                   -Wno-style --x-assign unique --x-initial unique --timescale 1ns/1ps

# ----------------------------------------------------------------------------
# Runs and listed misses
# ----------------------------------------------------------------------------
# A listed miss must still fail, on its listed check alone, so a fix shows
# up as an error here until the list is updated. The list is empty: the
# reset_port run failed on s_ready high while rst_n was low, against "no
# port accepts a transfer while the logic behind it is in reset" (Interface
# Specification, section 7.1), until the slice refused its source in reset.
SLICE_RUNS         = random reset_port
SLICE_MISSES       =
SLICE_MISS_CHECK_reset_port = reset port

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each copy of the RTL carries one sed mutation and must fail the random run
# on the check named with it.
SLICE_MUTANTS = abort_early ready_through reset_hold skid_lost half_rate

SLICE_SED_abort_early     = s/abort_next = pop && main_after;/abort_next = main_valid \&\& main_after;/
SLICE_CHECK_abort_early   = abort timing
SLICE_SED_ready_through   = s/assign s_ready = running \&\& !skid_valid;/assign s_ready = running \&\& (!skid_valid || m_ready);/
SLICE_CHECK_ready_through = ready probe
SLICE_SED_reset_hold      = /main_valid <= 1.b0;/d
SLICE_CHECK_reset_hold    = reset quiet
SLICE_SED_skid_lost       = s/main_word <= skid_valid ? skid_word : in_word;/main_word <= in_word;/
SLICE_CHECK_skid_lost     = word order
SLICE_SED_half_rate       = s/assign s_ready = running \&\& !skid_valid;/assign s_ready = running \&\& !skid_valid \&\& !main_valid;/
SLICE_CHECK_half_rate     = throughput

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# $(1) build name, $(2) slice source
define SLICE_BUILD_RULE
$(SLICE_BUILD)/$(1)/Vtb_ingress_slice: $(2) $(SLICE_BENCH)
	@mkdir -p $(SLICE_BUILD)/$(1)
	$(SLICE_VERILATOR) --top-module tb_ingress_slice -Mdir $(SLICE_BUILD)/$(1) -o Vtb_ingress_slice \
	  $(2) $(SLICE_BENCH) > $(SLICE_BUILD)/$(1).build.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/$(1).build.log; exit 1; }
endef

$(eval $(call SLICE_BUILD_RULE,clean,$(SLICE_RTL)))
$(foreach mutant,$(SLICE_MUTANTS),$(eval $(call SLICE_BUILD_RULE,mutant_$(mutant),$(SLICE_BUILD)/mutant_$(mutant).sv)))

# The copy must differ from the RTL, so a line that has moved on fails here
$(SLICE_BUILD)/mutant_%.sv: $(SLICE_RTL)
	@mkdir -p $(SLICE_BUILD)
	sed '$(SLICE_SED_$*)' $< > $@
	@! cmp -s $< $@ || { echo "mutant $*: sed changed nothing"; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: unit-ingress-slice unit-ingress-slice-negative

unit-ingress-slice: $(SLICE_BUILD)/clean/Vtb_ingress_slice
	@status=0; \
	$(foreach miss,$(SLICE_MISSES),listed_$(miss)="$(SLICE_MISS_CHECK_$(miss))";) \
	for run in $(SLICE_RUNS); do \
	  log=$(SLICE_BUILD)/$$run.log; \
	  timeout $(SLICE_TIMEOUT) $(SLICE_BUILD)/clean/Vtb_ingress_slice +seed=$(SLICE_SEED) \
	    +scenario=$$run > $$log 2>&1; code=$$?; \
	  grep -E '^(ingress slice|throughput):' $$log | sed "s/^/$$run: /"; \
	  if [ $$code -eq 0 ] && grep -q '^PASS unit-ingress-slice$$' $$log; then result=pass; \
	  else result=fail; fi; \
	  failed_checks=$$(sed -n 's/^FAIL check //p' $$log | paste -sd, -); \
	  case " $(SLICE_MISSES) " in \
	    *" $$run "*) \
	      eval listed=\"\$$listed_$$run\"; \
	      if [ $$result = fail ] && [ "$$failed_checks" = "$$listed" ] && \
	         grep -q '^FAIL unit-ingress-slice$$' $$log; then \
	        echo "$$run: listed miss, fails as known on \"$$listed\" ($$log)"; \
	      elif [ $$result = pass ]; then \
	        echo "$$run: listed miss now passes, update SLICE_MISSES"; status=1; \
	      else \
	        echo "$$run: FAIL (status $$code, checks \"$$failed_checks\", listed \"$$listed\", log $$log)"; \
	        status=1; \
	      fi;; \
	    *) \
	      if [ $$result = pass ]; then echo "$$run: PASS"; \
	      else echo "$$run: FAIL (status $$code, checks \"$$failed_checks\", log $$log)"; \
	        grep -E '^ERROR|%Error' $$log | head -4 | sed 's/^/  /'; status=1; fi;; \
	  esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "unit-ingress-slice: PASS, listed misses: $(SLICE_MISSES)"; \
	else echo "unit-ingress-slice: FAIL"; exit 1; fi

# The RTL's own checks of the source rules can fire in a mutant, and the
# first error would stop Verilator, so the error limit is raised to let the
# bench reach its verdict.
unit-ingress-slice-negative: $(foreach mutant,$(SLICE_MUTANTS),$(SLICE_BUILD)/mutant_$(mutant)/Vtb_ingress_slice)
	@caught=0; missed=0; \
	$(foreach mutant,$(SLICE_MUTANTS), \
	  log=$(SLICE_BUILD)/mutant_$(mutant).log; \
	  timeout $(SLICE_TIMEOUT) $(SLICE_BUILD)/mutant_$(mutant)/Vtb_ingress_slice +seed=$(SLICE_SEED) \
	    +scenario=random +verilator+error+limit+1000000 > $$log 2>&1; \
	  if grep -q '^FAIL check $(SLICE_CHECK_$(mutant))$$' $$log && \
	     grep -q '^FAIL unit-ingress-slice$$' $$log; then \
	    caught=$$((caught + 1)); \
	    echo "$(mutant): caught, fails \"$$(sed -n 's/^FAIL check //p' $$log | paste -sd, -)\""; \
	    grep -m 1 '^ERROR cycle [0-9]* $(SLICE_CHECK_$(mutant)):' $$log | sed 's/^/  /'; \
	  else \
	    missed=$$((missed + 1)); echo "$(mutant): NOT caught on \"$(SLICE_CHECK_$(mutant))\" ($$log)"; \
	  fi;) \
	echo "unit-ingress-slice-negative: $$caught caught, $$missed missed"; \
	test $$missed -eq 0
