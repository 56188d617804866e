# ----------------------------------------------------------------
# Makefile: build, check and sign off sma
# ----------------------------------------------------------------

export PDK_ROOT ?= /opt/pdk

SIGNOFF_CONFIG := signoff/sma.toml

# Layouts that the flow writes
FLOW_DIR      ?= build/flow
PLACE_DEF     ?= $(FLOW_DIR)/sma_place.def
PLACE_NETLIST ?= $(FLOW_DIR)/sma_place.v
FINAL_DEF     ?= build/flow/sma_final.def
FINAL_GDS     ?= build/flow/sma_final.gds

.DEFAULT_GOAL := all
.PHONY: all
all: synth

# Tool steps
include tools/synth.mk
include tools/equiv.mk
-include tools/sim.mk
-include tools/pnr.mk
-include tools/route.mk
-include tools/checks.mk
-include tools/handoff.mk

# ----------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------

.PHONY: cases
cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------

# Nets and registers that the metal-only rev B change builds on
REVB_NETLIST ?= $(FINAL_DEF:.def=.v)

.PHONY: check-revb check-revb-bad
check-revb: $(REVB_NETLIST)
	python3 signoff/check_revb_nets.py $(REVB_NETLIST)

# The same netlist with the final select renamed must fail.
check-revb-bad: $(REVB_NETLIST)
	@mkdir -p build/checks
	sed 's/select_proposal/select_renamed/g' $(REVB_NETLIST) > build/checks/revb_bad.v
	! python3 signoff/check_revb_nets.py build/checks/revb_bad.v

# Setup slack of the resolver's ownership loop, kept for rev B. Sign-off's
# slow-corner parasitics are used where a sign-off run left them.
LOOP_DEF  ?= $(FINAL_DEF)
LOOP_SPEF ?= $(firstword $(wildcard build/signoff/sma/parasitics/slow_1p08V_125C.spef) $(FINAL_DEF:.def=.spef))
LOOP_RUN  := openroad -no_init -no_splash -exit -threads 4

.PHONY: check-loop check-loop-bad
check-loop: $(LOOP_DEF)
	@mkdir -p build/checks/loop
	@CHECK_DEF=$(LOOP_DEF) CHECK_SDC=constraints/sma_func.sdc CHECK_SPEF=$(LOOP_SPEF) \
	    $(LOOP_RUN) signoff/loop_slack.tcl > build/checks/loop/check.log 2>&1; status=$$?; \
	    grep "^loop_slack" build/checks/loop/check.log; \
	    test $$status -eq 0 && test "`tail -1 build/checks/loop/check.log`" = "loop_slack PASS"

# The same layout timed 1.5 ns faster must miss the reserve.
check-loop-bad: $(LOOP_DEF)
	@mkdir -p build/checks/loop
	sed 's/^set clk_period      7.142/set clk_period      5.642/' constraints/sma_func.sdc > build/checks/loop/fast_func.sdc
	cp constraints/sma.sdc build/checks/loop/sma.sdc
	@if CHECK_DEF=$(LOOP_DEF) CHECK_SDC=build/checks/loop/fast_func.sdc CHECK_SPEF=$(LOOP_SPEF) \
	    $(LOOP_RUN) signoff/loop_slack.tcl > build/checks/loop/bad.log 2>&1; then \
	    echo "check-loop-bad: the check passed a layout it must fail"; exit 1; fi
	@grep "^loop_slack" build/checks/loop/bad.log

# Supply feed points at the chip top's TopMetal2 crossings, pitch in um
FEED_PITCH ?= 100

.PHONY: feed-points
feed-points: $(FINAL_DEF)
	python3 signoff/feed_points.py $(FINAL_DEF) $(FEED_PITCH) signoff/sma_feed.toml

# Constraints and taps on a placed DEF (or a netlist, as EARLY=...)
EARLY ?= $(PLACE_DEF)

.PHONY: signoff-early signoff
signoff-early: $(EARLY)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY) --out build/signoff/early

# The project's own checks that the sign-off command does not make
SIGNOFF_CHECKS += check-floorplan utilization-final checks check-revb check-loop

signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	$(MAKE) --no-print-directory feed-points
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory $(SIGNOFF_CHECKS)

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

CI_STEPS := ci-sources place-global place ci-equiv signoff-early check-floorplan check-floorplan-bad place-global-bad

.PHONY: ci ci-sources ci-equiv
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        break; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-equiv: $(PLACE_NETLIST)
	$(MAKE) --no-print-directory equiv NETLIST=$(PLACE_NETLIST)
