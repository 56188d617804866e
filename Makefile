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
FLOW_CORNER_RC := $(FLOW_DIR)/corner_rc.tcl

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
-include tools/extract.mk
-include tools/handoff.mk
include eco/revb.mk

# ----------------------------------------------------------------
# Wire values by corner
# ----------------------------------------------------------------

RC_RULES_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx

$(FLOW_CORNER_RC): flow/corner_rc.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                   $(wildcard $(RC_RULES_DIR)/ihp-sg13g2.*.magic.rules)
	@mkdir -p $(@D)
	python3 flow/corner_rc.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(RC_RULES_DIR) $@ $(@:.tcl=.json)

# Global-route overflow by region, from the route stage's reports
.PHONY: congestion-table
congestion-table: $(FLOW_DIR)/sma_route.odb
	python3 flow/congestion_table.py flow/settings.tcl $(FLOW_DIR)/reports/route_congestion_global.rpt \
	    $(FLOW_DIR)/reports/route_global.txt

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
LOOP_SPEF ?= $(firstword $(wildcard build/signoff/sma/parasitics/slow_1p08V_125C.spef) $(FINAL_DEF:.def=_slow.spef))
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

# Rev A's routed netlist against its RTL
.PHONY: reva-equiv
reva-equiv: $(FINAL_DEF)
	@$(MAKE) --no-print-directory equiv NETLIST=$(FINAL_DEF:.def=.v) EQUIV_DIR=build/equiv-reva EQUIV_SCAN=1

# The project's own checks that the sign-off command does not make
SIGNOFF_CHECKS += check-floorplan utilization-final checks check-revb check-loop reva-equiv

# Arrival, tree path and place of every clk sink, the spread by cause,
# the worst pairs and the spare-only leaves' power, on sign-off's SPEF
CLOCK_DIR        := build/clock
CLOCK_PARASITICS ?= build/signoff/sma/parasitics
CLOCK_RUN        := taskset -c 12-13 timeout 1800 openroad -no_init -no_splash -exit -threads 2

.PHONY: clock-sinks
clock-sinks: $(FINAL_DEF)
	@mkdir -p $(CLOCK_DIR)
	@pairs=; for corner in slow fast typ; do \
	    CLOCK_CORNER=$$corner CLOCK_DEF=$(FINAL_DEF) CLOCK_SDC=constraints/sma_func.sdc \
	    CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_OUT=$(CLOCK_DIR)/$$corner CLOCK_PAIRS=$$pairs \
	        $(CLOCK_RUN) signoff/clock_sinks.tcl > $(CLOCK_DIR)/$$corner.log 2>&1 \
	        || { echo "clock-sinks: $$corner failed, see $(CLOCK_DIR)/$$corner.log"; exit 1; }; \
	    pairs=$(CLOCK_DIR)/slow/pairs_chosen.tsv; \
	done
	python3 signoff/clock_sinks.py $(CLOCK_DIR) --signoff $(CLOCK_PARASITICS)/../report.json \
	    --compare-def $(FLOW_DIR)/sma_cts.def --layout-def $(FINAL_DEF)

# ----------------------------------------------------------------
# Rev B
# ----------------------------------------------------------------

REVB_DEF := $(FLOW_DIR)/sma_revb.def
REVB_GDS := $(FLOW_DIR)/sma_revb.gds

# The ECO stage on rev A's final database
.PHONY: revb-layout
revb-layout: $(FINAL_DEF)
	@$(MAKE) --no-print-directory eco ECO_NAME=revb ECO_SCRIPT=eco/revb.tcl

# Layer XOR of rev A and rev B below Metal1, and its check on a rev B
# layout with one cell moved by one site
XOR_PYTHON := $(or $(PYTHON_EXE),python3)
XOR_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
XOR_DIR    := build/checks-revb/xor

.PHONY: check-xor check-xor-bad
check-xor: $(FINAL_GDS)
	@test -f $(REVB_GDS) || { echo "check-xor: $(REVB_GDS) is not built"; exit 1; }
	@mkdir -p $(XOR_DIR)
	@$(XOR_PYTHON) signoff/check_xor.py $(XOR_LAYERS) sma $(FINAL_GDS) $(REVB_GDS) > $(XOR_DIR)/xor.log 2>&1; \
	    status=$$?; grep -v " equal$$" $(XOR_DIR)/xor.log; exit $$status

check-xor-bad: $(FINAL_GDS)
	@test -f $(REVB_GDS) || { echo "check-xor-bad: $(REVB_GDS) is not built"; exit 1; }
	@mkdir -p $(XOR_DIR)
	@$(XOR_PYTHON) signoff/check_xor.py --move-one $(XOR_LAYERS) sma $(REVB_GDS) $(XOR_DIR)/moved.gds
	@if $(XOR_PYTHON) signoff/check_xor.py $(XOR_LAYERS) sma $(FINAL_GDS) $(XOR_DIR)/moved.gds \
	    > $(XOR_DIR)/bad.log 2>&1; then echo "check-xor-bad: the XOR passed a moved cell"; exit 1; fi
	@grep "differs\|FAIL" $(XOR_DIR)/bad.log

# Rev B's own checks: scan shift, the four-state reset run, spares,
# the loop reserve on sign-off's parasitics, the XOR, the sticky
# register's scan capture and equivalence
REVB_CHECK_VARS = FINAL_NETLIST=$(FLOW_DIR)/sma_revb.v FINAL_DEF=$(REVB_DEF) CHECK_DIR=build/checks-revb \
                  SYNTH_NETLIST=$(REVB_SYNTH) CHECK_RTL="$(REVB_RTL)"

.PHONY: checks-revb
checks-revb: revb-synth
	@failed=""; \
	$(MAKE) --no-print-directory -k checks $(REVB_CHECK_VARS) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory check-loop LOOP_DEF=$(REVB_DEF) \
	    LOOP_SPEF=$(firstword $(wildcard build/signoff/sma_revb/parasitics/slow_1p08V_125C.spef) $(REVB_DEF:.def=_slow.spef)) \
	    || failed="$$failed check-loop"; \
	$(MAKE) --no-print-directory check-xor || failed="$$failed check-xor"; \
	$(MAKE) --no-print-directory check-capture || failed="$$failed check-capture"; \
	$(MAKE) --no-print-directory revb-equiv || failed="$$failed revb-equiv"; \
	if [ -n "$$failed" ]; then echo "checks-revb: failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------
# Sign-off of both revisions
# ----------------------------------------------------------------

# Rev A is built and signed off, then rev B is cut into its database
# and signed off against the same limits. Every step runs, and the
# target fails at the end if any of them failed.
SIGNOFF_FLAGS ?=

signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	@failed=""; \
	$(MAKE) --no-print-directory feed-points || failed="$$failed feed-points"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed sma"; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || failed="$$failed own-checks-a"; \
	$(MAKE) --no-print-directory revb-src revb-synth revb-layout || failed="$$failed revb-build"; \
	signoff run signoff/sma_revb.toml $(SIGNOFF_FLAGS) || failed="$$failed sma_revb"; \
	$(MAKE) --no-print-directory checks-revb || failed="$$failed own-checks-b"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: rev A and rev B signed off, own checks passed"

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

CI_STEPS := ci-sources ci-revb place-global place ci-equiv signoff-early check-floorplan check-floorplan-bad \
            place-global-bad sim-races-bad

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

# Rev B's bench on the patched RTL
.PHONY: ci-revb
ci-revb: $(REVB_DIR)/design.json
	signoff run signoff/sma_revb.toml --only lock,design,bench --out build/signoff/ci-revb

ci-equiv: $(PLACE_NETLIST)
	$(MAKE) --no-print-directory equiv NETLIST=$(PLACE_NETLIST)
