# ----------------------------------------------------------------
# sma_revc.mk: rev C, built from patched sources
# ----------------------------------------------------------------

REVC_DIR     := build/sma_revc
REVC_SRC     := $(REVC_DIR)/src
REVC_PATCHES := eco/revb.patch revc/sma_revc.patch
REVC_PERIOD  := 7.142
REVC_SDC     := constraints/sma_func.sdc
REVC_SHIFT   := constraints/sma_shift.sdc
REVC_GRADE   := flow/sma_revc.tcl
REVC_FLOW    ?= $(REVC_DIR)/flow
REVC_SYNTH   := $(REVC_DIR)/synth/sma.v
REVC_DEF     := $(REVC_FLOW)/sma_final_coef.def
REVC_CONFIG  := signoff/sma_revc.toml

# ----------------------------------------------------------------
# Patched copy and its cases
# ----------------------------------------------------------------

# Rev B's patch and rev C's apply in turn to a copy of rev A's
# sources, each exactly (no fuzz) and after a dry run.
REVC_INPUTS = $(shell find rtl tb model tests -type f ! -name '*.pyc' | sort) \
              design.json $(REVC_PATCHES)

$(REVC_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(REVC_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVC_SRC)/stamp: $(REVC_DIR)/inputs.sha256
	@rm -rf $(REVC_SRC) $(REVC_DIR)/design.json
	@mkdir -p $(REVC_SRC)
	@cp -r rtl tb model tests $(REVC_SRC)/
	@rm -rf $(REVC_SRC)/model/__pycache__
	@for patch in $(REVC_PATCHES); do \
	    patch -p1 -d $(REVC_SRC) --dry-run --batch --fuzz=0 < $$patch > $(REVC_DIR)/patch.log 2>&1 || \
	        { cat $(REVC_DIR)/patch.log; echo "revc-src: $$patch does not apply"; exit 1; }; \
	    patch -p1 -d $(REVC_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(REVC_DIR)/patch.log 2>&1 || \
	        { cat $(REVC_DIR)/patch.log; exit 1; }; \
	    echo "$$patch:"; sed -n 's/^patching file /  /p' $(REVC_DIR)/patch.log; \
	done
	@cd $(REVC_SRC)/model && python3 gen_cases_revc.py
	@cp $(REVC_DIR)/inputs.sha256 $@

$(REVC_DIR)/design.json: $(REVC_SRC)/stamp grade/design.py
	@python3 grade/design.py design.json $(REVC_SRC) --period $(REVC_PERIOD) --sdc $(REVC_SDC) > $@.new
	@mv $@.new $@
	@echo "revc-src: $@, $$(ls $(REVC_SRC)/tests/cases | wc -l) case files"

REVC_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVC_DIR)/design.json"))["files"]))')

.PHONY: revc-src
revc-src: $(REVC_DIR)/design.json

# ----------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------

REVC_SYNTH_VARS  = SYNTH_DIR=$(REVC_DIR)/synth SYNTH_NETLIST=$(REVC_SYNTH) RTL_FILES="$(REVC_RTL)" \
                   SYNTH_SDC=$(REVC_SDC)
REVC_LAYOUT_VARS = $(REVC_SYNTH_VARS) FLOW_DIR=$(REVC_FLOW) FLOW_SDC=$(REVC_SDC) FLOW_PINS=$(REVC_PINS) \
                   FLOW_GRADE=$(REVC_GRADE) PLACE_DEF=$(REVC_FLOW)/sma_place.def \
                   PLACE_NETLIST=$(REVC_FLOW)/sma_place.v FINAL_DEF=$(REVC_DEF) \
                   FINAL_GDS=$(REVC_FLOW)/sma_final_coef.gds

.PHONY: revc-synth revc-place-global revc-place revc-layout
revc-synth: $(REVC_DIR)/design.json
	@$(MAKE) --no-print-directory synth $(REVC_SYNTH_VARS)

# Rev C's pins are rev A's, taken from rev A's floorplan.
REVC_PINS := build/flow/sma_floorplan.def

revc-place-global revc-place revc-layout: revc-%: revc-synth $(REVC_PINS)
	@$(MAKE) --no-print-directory $* $(REVC_LAYOUT_VARS)

# Picture of rev C's routed layout for the run records
.PHONY: revc-picture
revc-picture: revc-layout
	@$(MAKE) --no-print-directory picture $(REVC_LAYOUT_VARS) PICTURE_COPY=runs/sma_revc_layout.png

# Supply feed points of rev C's layout
.PHONY: revc-feed-points
revc-feed-points: $(REVC_DEF)
	python3 signoff/feed_points.py $(REVC_DEF) $(FEED_PITCH) signoff/sma_revc_feed.toml

# ----------------------------------------------------------------
# Sign-off and rev C's own checks
# ----------------------------------------------------------------

REVC_CHECK_VARS = $(REVC_LAYOUT_VARS) FINAL_NETLIST=$(REVC_DEF:.def=.v) CTS_DEF=$(REVC_FLOW)/sma_cts.def \
                  SCAN_CHAINS=$(REVC_FLOW)/sma_scan_chains.tsv CHECK_DIR=build/checks-revc \
                  CHECK_RTL="$(call coef_rtl,revc)" SKEW_SDC=$(REVC_SDC) LOOP_SDC=$(REVC_SDC) \
                  LOOP_DEF=$(REVC_DEF) LOOP_SPEF=$(REVC_LOOP_SPEF) CAPTURE_SOURCE=$(REVC_DEF:.def=.v)

REVC_LOOP_SPEF = $(firstword $(wildcard build/signoff/sma_revc/parasitics/slow_1p08V_125C.spef) \
                             $(REVC_FLOW)/sma_final_slow.spef)

# Rev C's routed netlist against its RTL
.PHONY: revc-equiv revc-checks revc-signoff revc-signoff-early
revc-equiv: coef-synth-revc
	@test -f $(REVC_DEF:.def=.v) || { echo "revc-equiv: $(REVC_DEF:.def=.v) is not built"; exit 1; }
	@$(MAKE) --no-print-directory equiv NETLIST=$(REVC_DEF:.def=.v) $(REVC_SYNTH_VARS) $(call coef_synth_vars,revc) \
	    EQUIV_DIR=build/equiv-revc EQUIV_SCAN=1

# Four-state reset, scan shift, skew, spares, floorplan, utilization,
# loop reserve, the captures of the sticky register and of registers
# behind clock gates, clock tree nets across memories, spare flops on
# leaves of their own, nets named as instances, the unit benches of the
# held coefficient word and the sort's credits, the bench on copies
# with broken gates, and equivalence
REVC_OWN_CHECKS := check-floorplan utilization-final checks check-loop revc-check-capture check-clock-crossings \
                   check-spare-leaves check-net-names revc-check-lane revc-check-sort revc-bench-broken

revc-checks: revc-synth coef-synth-revc
	@failed=""; \
	for check in $(REVC_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -k $$check $(REVC_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory revc-equiv || failed="$$failed revc-equiv"; \
	if [ -n "$$failed" ]; then echo "revc-checks: failed:$$failed"; exit 1; fi

revc-signoff: revc-layout
	@failed=""; \
	$(MAKE) --no-print-directory coef-synth-revc coef-layout-revc || failed="$$failed revc-build"; \
	$(MAKE) --no-print-directory revc-feed-points || failed="$$failed feed-points"; \
	signoff run $(REVC_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed sma_revc"; \
	$(MAKE) --no-print-directory revc-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "revc-signoff: failed:$$failed"; exit 1; fi; \
	echo "revc-signoff: rev C signed off, own checks passed"

# Constraints and taps on rev C's placed layout
revc-signoff-early: revc-place coef-src-revc
	signoff run $(REVC_CONFIG) --early $(REVC_FLOW)/sma_place.def --out build/signoff/early-revc

# ----------------------------------------------------------------
# Spare flops on leaves of design registers
# ----------------------------------------------------------------

# The routed layout, or the one named:
#   make check-spare-leaves SPARE_LEAVES_DEF=build/sma_revc/flow/sma_cts.def
SPARE_LEAVES_DIR  = $(CHECK_DIR)/spare_leaves
SPARE_LEAVES_DEF ?= $(FINAL_DEF)

.PHONY: check-spare-leaves check-spare-leaves-bad
check-spare-leaves:
	@mkdir -p $(SPARE_LEAVES_DIR)
	@test -f $(SPARE_LEAVES_DEF) || \
	    { echo "spare_leaves: no layout $(SPARE_LEAVES_DEF)"; echo "spare_leaves FAIL"; exit 1; }
	@CHECK_DEF=$(SPARE_LEAVES_DEF) $(CHECK_STA) signoff/spare_leaves.tcl > $(SPARE_LEAVES_DIR)/check.log 2>&1; \
	    status=$$?; grep -h "^spare_leaves\|^alone" $(SPARE_LEAVES_DIR)/check.log; \
	    [ $$status -eq 0 ] && [ "`tail -1 $(SPARE_LEAVES_DIR)/check.log`" = "spare_leaves PASS" ]

# Bad input: the 160 MHz grade's routed layout, whose tree was built
# over the spare flops and left 15 of them on leaves of their own.
SPARE_LEAVES_BAD_DEF ?= build/sma_160/flow/sma_final.def

check-spare-leaves-bad:
	@test -f $(SPARE_LEAVES_BAD_DEF) || { echo "check-spare-leaves-bad: no layout $(SPARE_LEAVES_BAD_DEF)"; exit 1; }
	@mkdir -p $(SPARE_LEAVES_DIR)/bad_input
	@if $(MAKE) --no-print-directory check-spare-leaves SPARE_LEAVES_DIR=$(SPARE_LEAVES_DIR)/bad_input \
	    SPARE_LEAVES_DEF=$(SPARE_LEAVES_BAD_DEF) > $(SPARE_LEAVES_DIR)/bad_input/make.log 2>&1; then \
	    echo "check-spare-leaves-bad: the check passed spare flops on leaves of their own"; exit 1; fi
	@grep -h "^spare_leaves:" $(SPARE_LEAVES_DIR)/bad_input/make.log
	@grep -q "^alone: spare_" $(SPARE_LEAVES_DIR)/bad_input/make.log
	@echo "check-spare-leaves-bad: the check failed on the grade's spare flops on leaves of their own, as it must"

# ----------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------

# Setup slack at every clock gate's enable on rev C's routed layout
# with its sign-off parasitics at the slow corner
.PHONY: revc-gate-slack
revc-gate-slack:
	@mkdir -p $(RETIME_DIR)
	@test -f build/signoff/sma_revc/parasitics/slow_1p08V_125C.spef || \
	    { echo "revc-gate-slack: rev C's sign-off parasitics are not built (make revc-signoff)"; exit 1; }
	@RETIME_DEF=$(REVC_DEF) RETIME_SDC=$(REVC_SDC) \
	    RETIME_SPEF=build/signoff/sma_revc/parasitics/slow_1p08V_125C.spef \
	    openroad -no_init -no_splash -exit -threads 4 flow/gate_slack.tcl > $(RETIME_DIR)/gates_revc.log 2>&1 || \
	    { tail -20 $(RETIME_DIR)/gates_revc.log; exit 1; }
	@test -n "$(CHECK_WARNINGS_KNOWN)" || { echo "revc-gate-slack: no list of known warnings"; exit 1; }
	@if grep "^\[WARNING" $(RETIME_DIR)/gates_revc.log | grep -q -v "$(CHECK_WARNINGS_KNOWN)"; then \
	    echo "revc-gate-slack: warnings in reading the layout or parasitics"; exit 1; fi
	@grep "^gate" $(RETIME_DIR)/gates_revc.log
