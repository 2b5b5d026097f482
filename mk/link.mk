# ============================================================================
# link.mk : link lint, loopback benches and out-of-context timing
# ============================================================================

LINK_RTL = rtl/shell/link_pkg.sv \
           rtl/shell/link_sync.sv \
           rtl/shell/link_pulse_sync.sv \
           rtl/shell/link_reset_sync.sv \
           rtl/shell/link_handshake.sv \
           rtl/shell/link_rx_lane.sv \
           rtl/shell/link_rx_deskew.sv \
           rtl/shell/link_rx_decode.sv \
           rtl/shell/speed_bridge.sv \
           rtl/shell/credit_tx.sv \
           rtl/shell/credit_rx.sv \
           rtl/shell/link_rx.sv \
           rtl/shell/link_tx_lane.sv \
           rtl/shell/link_tx.sv
LINK_BUILD = $(BUILD)/link
LINK_CELLS = $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
.PHONY: link-lint
link-lint:
	@test -f $(LINK_CELLS) || { echo "link-lint: $(LINK_CELLS) not found"; exit 1; }
	@for top in link_rx link_tx speed_bridge; do \
	  verilator --lint-only -Wall flow/ooc/link/link_lint.vlt -v $(LINK_CELLS) \
	    $(LINK_RTL) --top-module $$top || exit 1; \
	  echo "link-lint $$top: clean"; \
	done

# ----------------------------------------------------------------------------
# Loopback benches
# ----------------------------------------------------------------------------
# Each bench must pass as it is, and fail when its own check is defeated:
# +no_hold releases ingress words without the 2 us hold, +no_credit lets
# the framer ignore the decoder window.
LINK_BENCH_COMMON = tb/ecp5/DELAYF.sv tb/ecp5/IDDRX2F.sv tb/ecp5/CLKDIVF.sv \
                    $(LINK_RTL) tb/smoke/link/link_slot.sv
LINK_INGRESS_FILES = $(LINK_BENCH_COMMON) tb/smoke/link/link_sender_model.sv \
                     tb/smoke/link/tb_link_ingress.sv
LINK_EGRESS_FILES  = tb/ecp5/ODDRX2F.sv $(LINK_BENCH_COMMON) tb/smoke/link/tb_link_egress.sv

$(LINK_BUILD)/ingress/Vtb_link_ingress: $(LINK_INGRESS_FILES)
	@mkdir -p $(LINK_BUILD)/ingress
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_link_ingress -Mdir $(LINK_BUILD)/ingress $(LINK_INGRESS_FILES) \
	  > $(LINK_BUILD)/ingress_build.log 2>&1 || { tail -40 $(LINK_BUILD)/ingress_build.log; exit 1; }

$(LINK_BUILD)/egress/Vtb_link_egress: $(LINK_EGRESS_FILES)
	@mkdir -p $(LINK_BUILD)/egress
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_link_egress -Mdir $(LINK_BUILD)/egress $(LINK_EGRESS_FILES) \
	  > $(LINK_BUILD)/egress_build.log 2>&1 || { tail -40 $(LINK_BUILD)/egress_build.log; exit 1; }

.PHONY: link-smoke
link-smoke: $(LINK_BUILD)/ingress/Vtb_link_ingress $(LINK_BUILD)/egress/Vtb_link_egress
	$(LINK_BUILD)/ingress/Vtb_link_ingress > $(LINK_BUILD)/ingress.log
	@grep -E "^(loss|relock|link|slots)" $(LINK_BUILD)/ingress.log
	@grep -q "^PASS tb_link_ingress" $(LINK_BUILD)/ingress.log \
	  || { grep FAIL $(LINK_BUILD)/ingress.log | head; exit 1; }
	$(LINK_BUILD)/egress/Vtb_link_egress > $(LINK_BUILD)/egress.log
	@grep -E "^(egress|records)" $(LINK_BUILD)/egress.log
	@grep -q "^PASS tb_link_egress" $(LINK_BUILD)/egress.log \
	  || { grep FAIL $(LINK_BUILD)/egress.log | head; exit 1; }
	$(LINK_BUILD)/ingress/Vtb_link_ingress +no_hold > $(LINK_BUILD)/ingress_no_hold.log || true
	grep -q "^FAIL tb_link_ingress" $(LINK_BUILD)/ingress_no_hold.log
	grep -q "slipped tail was not aborted" $(LINK_BUILD)/ingress_no_hold.log
	$(LINK_BUILD)/egress/Vtb_link_egress +no_credit > $(LINK_BUILD)/egress_no_credit.log || true
	grep -q "^FAIL tb_link_egress" $(LINK_BUILD)/egress_no_credit.log
	grep -q "exceeded the decoder window" $(LINK_BUILD)/egress_no_credit.log
	@echo "link-smoke: both benches pass, and both fail with their check defeated"

# ----------------------------------------------------------------------------
# Out-of-context timing, a third above each clock
# ----------------------------------------------------------------------------
# The link I/O cells are replaced by fabric stand-ins, because nextpnr places
# them only on package pins (flow/ooc/link/io_stub.v). For the same reason
# the pin registers lose their syn_useioff attribute.
LINK_OOC_UNITS ?= speed_bridge link_rx link_tx
LINK_OOC_SEED  ?= 1
LINK_OOC       = $(LINK_BUILD)/ooc

.PHONY: link-ooc
link-ooc:
	@mkdir -p $(LINK_OOC)
	@for unit in $(LINK_OOC_UNITS); do \
	  yosys -q -l $(LINK_OOC)/synth_$$unit.log -p "read_slang -v $(LINK_CELLS) $(LINK_RTL) \
	    --top $$unit; hierarchy -top $$unit; proc; setattr -set keep 1 a:replica %ci1:+[Q] a:replica %d; setattr -unset syn_useioff; \
	    techmap -autoproc -map flow/ooc/link/io_stub.v; \
	    synth_ecp5 -top $$unit; plugin -i flow/ebr_outreg.py; ebr_outreg; opt_clean; \
	    write_json $(LINK_OOC)/$$unit.json; stat" > /dev/null \
	    || { tail -20 $(LINK_OOC)/synth_$$unit.log; exit 1; }; \
	done
	@echo $(LINK_OOC_UNITS) | tr ' ' '\n' | xargs -P 2 -I UNIT \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --seed $(LINK_OOC_SEED) --json $(LINK_OOC)/UNIT.json \
	    --pre-pack flow/ooc/link/link_clocks.py --report $(LINK_OOC)/report_UNIT.json \
	    --log $(LINK_OOC)/pnr_UNIT.log --quiet || true
	@bash flow/ooc/link/link_timing.sh $(LINK_OOC) $(LINK_OOC_UNITS)
