# ----------------------------------------------------------------
# Makefile: build, check and sign off sma
# ----------------------------------------------------------------

export PDK_ROOT ?= /opt/pdk

SIGNOFF_CONFIG := signoff/sma.toml

# Layouts that the flow writes
FLOW_DIR      ?= build/flow
PLACE_DEF     ?= $(FLOW_DIR)/sma_place.def
PLACE_NETLIST ?= $(FLOW_DIR)/sma_place.v
# The signed-off layout: the flow's final one with the coefficient-reset ECO
FINAL_DEF     ?= build/flow/sma_final_coef.def
FINAL_GDS     ?= build/flow/sma_final_coef.gds
FINAL_NETLIST ?= build/flow/sma_final_coef.v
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
include grade/sma_160.mk
include revc/sma_revc.mk
include revd/sma_revd.mk
include onelane/sma_1lane.mk
include eco/sma_1lane_revb.mk
include eco/coef_reset.mk
-include onelane/checks.mk
-include tools/revc_sim.mk
-include tools/revc_bench.mk
-include tools/revd_bench.mk
-include tools/l1b_bench.mk
-include tools/power_sim.mk
-include revc/power.mk
-include tools/grade_sim.mk
-include tools/coef_reset_sim.mk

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

# The summary of the document runs must fail on rev A's logs with an
# error trial turned into done and an interval run cut before its verdict.
DOC_BAD_DIR := build/doc_runs/bad

.PHONY: doc-runs-bad
doc-runs-bad: doc-runs-rtl
	@rm -rf $(DOC_BAD_DIR) && cp -r build/doc_runs/rtl $(DOC_BAD_DIR)
	@sed -i '0,/^\(DOC frame [0-9]* length 21 rdata [0-9a-f]*\) status 03$$/s//\1 status 01/' \
	    $(DOC_BAD_DIR)/logs/reset_after.log
	@sed -i '/^BENCH PASS$$/d' $(DOC_BAD_DIR)/logs/interval_skip_240.log
	@if python3 tests/doc_runs/doc_summary.py bad $(DOC_BAD_DIR)/logs $(DOC_BAD_DIR)/cases \
	    > $(DOC_BAD_DIR)/summary.txt; then \
	    echo "doc-runs-bad: the summary passed broken logs"; exit 1; fi
	@grep "^FAIL" $(DOC_BAD_DIR)/summary.txt
	@grep -q "interval_skip_240.log: no verdict" $(DOC_BAD_DIR)/summary.txt && \
	    grep -q "reset_after: status 01 with CUT fff" $(DOC_BAD_DIR)/summary.txt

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
LOOP_SDC  ?= constraints/sma_func.sdc
LOOP_RUN  := openroad -no_init -no_splash -exit -threads 4

.PHONY: check-loop check-loop-bad
check-loop: $(LOOP_DEF)
	@mkdir -p build/checks/loop
	@CHECK_DEF=$(LOOP_DEF) CHECK_SDC=$(LOOP_SDC) CHECK_SPEF=$(LOOP_SPEF) \
	    $(LOOP_RUN) signoff/loop_slack.tcl > build/checks/loop/check.log 2>&1; status=$$?; \
	    grep "^loop_slack" build/checks/loop/check.log; \
	    test -n "$(CHECK_WARNINGS_KNOWN)" || { echo "loop_slack: no list of known warnings"; exit 1; }; \
	    grep "^\[WARNING" build/checks/loop/check.log | grep -v "$(CHECK_WARNINGS_KNOWN)" > build/checks/loop/warnings.txt; \
	    if [ -s build/checks/loop/warnings.txt ]; then \
	        echo "loop_slack: `wc -l < build/checks/loop/warnings.txt` warnings in reading the layout or parasitics, such as"; \
	        head -2 build/checks/loop/warnings.txt; exit 1; fi; \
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
signoff-early: $(EARLY) coef-src-reva
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY) --out build/signoff/early

# Rev A's routed netlist against its RTL
.PHONY: reva-equiv
reva-equiv: coef-synth-reva
	@test -f $(FINAL_NETLIST) || { echo "reva-equiv: $(FINAL_NETLIST) is not built"; exit 1; }
	@$(MAKE) --no-print-directory equiv NETLIST=$(FINAL_NETLIST) SYNTH_DIR=$(COEF_DIR)/reva/synth \
	    SYNTH_NETLIST=$(COEF_DIR)/reva/synth/sma.v RTL_FILES="$(call coef_rtl,reva)" EQUIV_DIR=build/equiv-reva EQUIV_SCAN=1

# The project's own checks that the sign-off command does not make
SIGNOFF_CHECKS += check-floorplan utilization-final checks check-revb check-loop reva-equiv

# Rev A's own checks on its changed RTL, whose file list is read when
# this target runs, after the changed sources are built
.PHONY: reva-checks
reva-checks: coef-src-reva
	@$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) CHECK_RTL="$(call coef_rtl,reva)"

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

REVB_DEF := $(FLOW_DIR)/sma_revb_coef.def
REVB_GDS := $(FLOW_DIR)/sma_revb_coef.gds

# The ECO stage on rev A's final database
.PHONY: revb-layout
revb-layout: $(FLOW_DIR)/sma_final.odb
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
REVB_CHECK_VARS = FINAL_NETLIST=$(REVB_DEF:.def=.v) FINAL_DEF=$(REVB_DEF) CHECK_DIR=build/checks-revb \
                  SYNTH_NETLIST=$(COEF_DIR)/revb/synth/sma.v CHECK_RTL="$(call coef_rtl,revb)"

.PHONY: checks-revb
checks-revb: coef-synth-revb
	@failed=""; \
	$(MAKE) --no-print-directory -k checks $(REVB_CHECK_VARS) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory check-loop LOOP_DEF=$(REVB_DEF) \
	    LOOP_SPEF=$(firstword $(wildcard build/signoff/sma_revb/parasitics/slow_1p08V_125C.spef) $(REVB_DEF:.def=_slow.spef)) \
	    || failed="$$failed check-loop"; \
	$(MAKE) --no-print-directory check-xor || failed="$$failed check-xor"; \
	$(MAKE) --no-print-directory check-capture CAPTURE_SOURCE=$(REVB_DEF:.def=.v) || failed="$$failed check-capture"; \
	$(MAKE) --no-print-directory revb-equiv || failed="$$failed revb-equiv"; \
	if [ -n "$$failed" ]; then echo "checks-revb: failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------
# Sign-off of both revisions
# ----------------------------------------------------------------

# Rev A is built and signed off, then rev B is cut into its database
# and signed off against the same limits. Every step runs, and the
# target fails at the end if any of them failed.
SIGNOFF_FLAGS ?=

# make signoff builds and signs off every design: rev A and rev B at
# 140 MHz, the 160 MHz grade, rev C, rev D on rev C's database, the
# one-lane derivative and its rev B on the derivative's database, each
# with the coefficient-reset change, and then runs the change's own
# checks on all seven. Each part can run alone.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-140 || failed="$$failed signoff-140"; \
	$(MAKE) --no-print-directory g160-signoff || failed="$$failed g160-signoff"; \
	$(MAKE) --no-print-directory revc-signoff || failed="$$failed revc-signoff"; \
	$(MAKE) --no-print-directory revd-signoff || failed="$$failed revd-signoff"; \
	$(MAKE) --no-print-directory l1-signoff || failed="$$failed l1-signoff"; \
	$(MAKE) --no-print-directory l1b-signoff || failed="$$failed l1b-signoff"; \
	$(MAKE) --no-print-directory coef-checks || failed="$$failed coef-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every design signed off, own checks passed"

.PHONY: signoff-140
signoff-140: $(SYNTH_NETLIST)
	@failed=""; \
	$(MAKE) --no-print-directory layout coef-synth-reva coef-layout-reva || failed="$$failed reva-build"; \
	$(MAKE) --no-print-directory feed-points || failed="$$failed feed-points"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed sma"; \
	$(MAKE) --no-print-directory reva-checks || failed="$$failed own-checks-a"; \
	$(MAKE) --no-print-directory revb-src revb-synth revb-layout coef-synth-revb coef-layout-revb || failed="$$failed revb-build"; \
	signoff run signoff/sma_revb.toml $(SIGNOFF_FLAGS) || failed="$$failed sma_revb"; \
	$(MAKE) --no-print-directory checks-revb || failed="$$failed own-checks-b"; \
	if [ -n "$$failed" ]; then echo "signoff-140: failed:$$failed"; exit 1; fi; \
	echo "signoff-140: rev A and rev B signed off, own checks passed"

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

CI_STEPS := ci-sources ci-revb ci-g160 ci-revc ci-revd ci-l1 ci-l1b place-global place g160-place revc-place l1-place \
            ci-equiv signoff-early g160-signoff-early revc-signoff-early l1-signoff-early check-floorplan \
            check-floorplan-bad g160-check-floorplan revc-check-floorplan l1-eco coef-layout-l1 l1-check-floorplan \
            l1-check-floorplan-bad l1b-layout coef-layout-l1b l1b-check-xor l1b-layout-from-final l1b-check-xor-bad \
            place-global-bad sim-races-bad coef-tests coef-tests-bad coef-cone-l1 coef-cone-l1b coef-cone-bad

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

ci-sources: coef-src-reva
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Rev B's bench on the patched RTL
.PHONY: ci-revb
ci-revb: coef-src-revb
	signoff run signoff/sma_revb.toml --only lock,design,bench --out build/signoff/ci-revb

# The four proofs of the placed netlists run side by side, each with a
# budget of 20 minutes, so that CI stays near its aim when a proof runs
# long. A proof that runs out of time fails. The four placements are
# brought up to date first, one after the other: the derivative's, the
# grade's and rev C's layouts read rev A's floorplan for their pins, and
# two makes checking rev A's stage stamps at once raced on the same file.
# The proofs side by side then have no layout prerequisite
# (CI_EQUIV_PLACED); called alone, each brings its placement up to date.
CI_EQUIV_WALL    := 1200
CI_EQUIV_THREADS := 3

.PHONY: ci-equiv-reva ci-equiv-g160 ci-equiv-revc
ci-equiv:
	@$(MAKE) --no-print-directory place
	@$(MAKE) --no-print-directory g160-place
	@$(MAKE) --no-print-directory revc-place
	@$(MAKE) --no-print-directory l1-place
	@$(MAKE) --no-print-directory -j4 CI_EQUIV_PLACED=1 ci-equiv-reva ci-equiv-g160 ci-equiv-revc ci-equiv-l1

ci-equiv-reva: $(if $(CI_EQUIV_PLACED),,place)
	$(MAKE) --no-print-directory equiv NETLIST=$(PLACE_NETLIST) EQUIV_WALL=$(CI_EQUIV_WALL) THREADS=$(CI_EQUIV_THREADS)

ci-equiv-g160: $(if $(CI_EQUIV_PLACED),,g160-place)
	$(MAKE) --no-print-directory equiv NETLIST=$(G160_FLOW)/sma_place.v $(G160_SYNTH_VARS) \
	    EQUIV_DIR=build/equiv-160-place EQUIV_WALL=$(CI_EQUIV_WALL) THREADS=$(CI_EQUIV_THREADS)

ci-equiv-revc: $(if $(CI_EQUIV_PLACED),,revc-place)
	$(MAKE) --no-print-directory equiv NETLIST=$(REVC_FLOW)/sma_place.v $(REVC_SYNTH_VARS) \
	    EQUIV_DIR=build/equiv-revc-place EQUIV_WALL=$(CI_EQUIV_WALL) THREADS=$(CI_EQUIV_THREADS)

# Rev C's bench, and its floorplan and scan targets on its placed layout
.PHONY: ci-revc revc-check-floorplan
ci-revc: coef-src-revc
	signoff run $(REVC_CONFIG) --only lock,design,bench --out build/signoff/ci-revc

revc-check-floorplan: revc-place
	@$(MAKE) --no-print-directory check-floorplan $(REVC_CHECK_VARS)

# The grade's bench, and its floorplan and scan targets on its placed layout
.PHONY: ci-g160 g160-check-floorplan
ci-g160: coef-src-g160
	signoff run $(G160_CONFIG) --only lock,design,bench --out build/signoff/ci-160

g160-check-floorplan: g160-place
	@$(MAKE) --no-print-directory check-floorplan $(G160_CHECK_VARS)

# ----------------------------------------------------------------
# Fill and density
# ----------------------------------------------------------------

# The block fills Metal1 to Metal5 with the router's density_fill and
# Activ with KLayout, in a copy of each revision's GDS. TopMetal1 and
# TopMetal2 are the chip top's. Fill reads the layout that the flow
# last wrote and never starts the flow, so the DEF and GDS are stamped
# inputs and not prerequisites.
FILL_DIR     := build/fill
FILL_CPUS    ?= 12-14
FILL_THREADS ?= 3
FILL_PIN     := taskset -c $(FILL_CPUS)
FILL_PYTHON  := $(FILL_PIN) $(or $(PYTHON_EXE),python3)
FILL_PNR     := $(FILL_PIN) $(PNR) -exit -no_init -threads $(FILL_THREADS)
FILL_STAMP    = @if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FILL_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILL_RULES   := $(FILL_KIT)/tech/drc/rule_decks/sg13g2_tech_default.json \
                $(FILL_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

# Revision folder, its layout and its sign-off configuration
FILL_DEF_reva    := $(FINAL_DEF)
FILL_GDS_reva    := $(FINAL_GDS)
FILL_CONFIG_reva := signoff/sma_fill.toml
FILL_DEF_revb    := $(REVB_DEF)
FILL_GDS_revb    := $(REVB_GDS)
FILL_CONFIG_revb := signoff/sma_revb_fill.toml

.PRECIOUS: $(FILL_DIR)/%/inputs.sha256
$(FILL_DIR)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/fill.py flow/fill.tcl flow/settings.tcl $(FILL_RULES) $(FILL_DEF_$*) $(FILL_GDS_$*) && \
	   $(PNR) -version; } > $@.new || { rm -f $@.new; exit 1; }
	$(FILL_STAMP)

# The filled copy is kept only if its own check passes.
$(FILL_DIR)/%/sma_filled.gds: $(FILL_DIR)/%/inputs.sha256
	@rm -f $@
	@echo "fill $*: $(FILL_GDS_$*)"
	@$(FILL_PYTHON) flow/fill.py rules $(@D)/metal_rules.json > /dev/null
	@FILL_DEF=$(FILL_DEF_$*) FILL_RULES=$(@D)/metal_rules.json FILL_OUT=$(@D)/metal_fill.def \
	    $(FILL_PNR) flow/fill.tcl > $(@D)/metal.log 2>&1 || { tail -20 $(@D)/metal.log; exit 1; }
	@$(FILL_PYTHON) flow/fill.py fill $(FILL_GDS_$*) $(@D)/metal_fill.def $@.new > $(@D)/fill.log 2>&1 || \
	    { cat $(@D)/fill.log; rm -f $@.new; exit 1; }
	@grep "^fill:" $(@D)/fill.log
	@$(FILL_PYTHON) flow/fill.py check $@.new > $(@D)/check.log 2>&1; status=$$?; \
	    grep "^fill check" $(@D)/check.log; \
	    if [ $$status -ne 0 ]; then rm -f $@.new; exit 1; fi
	@mv $@.new $@

.PHONY: fill fill-bad
fill: $(FILL_DIR)/reva/sma_filled.gds $(FILL_DIR)/revb/sma_filled.gds

# Metal2 fill over a memory and TopMetal1 fill in the core must both fail.
fill-bad: $(FILL_DIR)/reva/sma_filled.gds
	@mkdir -p $(FILL_DIR)/bad
	@$(FILL_PYTHON) flow/fill.py plant $< $(FILL_DIR)/bad/sma_planted.gds
	@if $(FILL_PYTHON) flow/fill.py check $(FILL_DIR)/bad/sma_planted.gds > $(FILL_DIR)/bad/check.log 2>&1; then \
	    echo "fill-bad: the check passed planted fill"; exit 1; fi
	@grep "FAIL" $(FILL_DIR)/bad/check.log
	@grep -q "Metal2 fill over a memory" $(FILL_DIR)/bad/check.log && grep -q "TopMetal1 fill" $(FILL_DIR)/bad/check.log

# The kit's density rules with the rest of its deck, on each filled
# copy in turn (35 to 50 minutes each), and on rev A's unfilled GDS.
# The four global minimums that only the whole chip can meet are listed
# in signoff/pending, so the DRC check of a filled copy ends open and
# that of the unfilled GDS fails.
DENSITY_RUN = $(FILL_PIN) signoff run $(1) --only drc -j $(FILL_THREADS) --out $(FILL_DIR)/$(2) $(3) \
                  > $(FILL_DIR)/$(2).log 2>&1; status=$$?; \
              grep "^SIGNOFF" $(FILL_DIR)/$(2).log; \
              $(FILL_PYTHON) flow/fill.py density $(FILL_DIR)/$(2)/drc || status=1

.PHONY: density density-unfilled
density: fill
	@failed=""; \
	for revision in reva revb; do \
	    config=$(FILL_CONFIG_reva); test $$revision = revb && config=$(FILL_CONFIG_revb); \
	    $(call DENSITY_RUN,$$config,so-$$revision); test $$status -eq 0 || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "density: failed:$$failed"; exit 1; fi

density-unfilled:
	@test -f $(FINAL_GDS) || { echo "density-unfilled: $(FINAL_GDS) is not built"; exit 1; }
	@mkdir -p $(FILL_DIR)
	@$(call DENSITY_RUN,$(FILL_CONFIG_reva),so-unfilled,-D gds=$(FINAL_GDS)); exit $$status
-include tools/doc_runs.mk
