# ----------------------------------------------------------------
# sma_160.mk: the 160 MHz grade, built from patched sources
# ----------------------------------------------------------------

G160_DIR     := build/sma_160
G160_SRC     := $(G160_DIR)/src
G160_PATCHES := eco/revb.patch grade/sma_160.patch grade/sma_160_bench.patch
G160_PERIOD  := 6.25
G160_SDC     := constraints/sma_160/sma_160_func.sdc
G160_SHIFT   := constraints/sma_160/sma_160_shift.sdc
G160_GRADE   := flow/sma_160.tcl
G160_FLOW    ?= $(G160_DIR)/flow
G160_SYNTH   := $(G160_DIR)/synth/sma.v
G160_DEF     := $(G160_FLOW)/sma_final_coef.def
G160_CONFIG  := signoff/sma_160.toml

# ----------------------------------------------------------------
# Patched copy and its cases
# ----------------------------------------------------------------

# Rev B's patch and the grade's apply in turn to a copy of rev A's
# sources, each exactly (no fuzz) and after a dry run.
G160_INPUTS = $(shell find rtl tb model tests -type f ! -name '*.pyc' | sort) \
              design.json $(G160_PATCHES)

$(G160_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(G160_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(G160_SRC)/stamp: $(G160_DIR)/inputs.sha256
	@rm -rf $(G160_SRC) $(G160_DIR)/design.json
	@mkdir -p $(G160_SRC)
	@cp -r rtl tb model tests $(G160_SRC)/
	@rm -rf $(G160_SRC)/model/__pycache__
	@for patch in $(G160_PATCHES); do \
	    patch -p1 -d $(G160_SRC) --dry-run --batch --fuzz=0 < $$patch > $(G160_DIR)/patch.log 2>&1 || \
	        { cat $(G160_DIR)/patch.log; echo "g160-src: $$patch does not apply"; exit 1; }; \
	    patch -p1 -d $(G160_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(G160_DIR)/patch.log 2>&1 || \
	        { cat $(G160_DIR)/patch.log; exit 1; }; \
	    echo "$$patch:"; sed -n 's/^patching file /  /p' $(G160_DIR)/patch.log; \
	done
	@cd $(G160_SRC)/model && python3 gen_cases_160.py
	@cp $(G160_DIR)/inputs.sha256 $@

$(G160_DIR)/design.json: $(G160_SRC)/stamp grade/design.py
	@python3 grade/design.py design.json $(G160_SRC) --period $(G160_PERIOD) \
	    --insert rtl/sma_up_writer.sv rtl/sma_input_skid.sv --sdc $(G160_SDC) > $@.new
	@mv $@.new $@
	@echo "g160-src: $@, $$(ls $(G160_SRC)/tests/cases | wc -l) case files"

G160_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G160_DIR)/design.json"))["files"]))')

.PHONY: g160-src
g160-src: $(G160_DIR)/design.json

# ----------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------

G160_SYNTH_VARS  = SYNTH_DIR=$(G160_DIR)/synth SYNTH_NETLIST=$(G160_SYNTH) RTL_FILES="$(G160_RTL)" \
                   SYNTH_SDC=$(G160_SDC)
G160_LAYOUT_VARS = $(G160_SYNTH_VARS) FLOW_DIR=$(G160_FLOW) FLOW_SDC=$(G160_SDC) FLOW_PINS=$(G160_PINS) \
                   FLOW_GRADE=$(G160_GRADE) PLACE_DEF=$(G160_FLOW)/sma_place.def \
                   PLACE_NETLIST=$(G160_FLOW)/sma_place.v FINAL_DEF=$(G160_DEF) \
                   FINAL_GDS=$(G160_FLOW)/sma_final_coef.gds

.PHONY: g160-synth g160-place-global g160-place g160-layout
g160-synth: $(G160_DIR)/design.json
	@$(MAKE) --no-print-directory synth $(G160_SYNTH_VARS)

# The grade's pins are rev A's, taken from rev A's floorplan.
G160_PINS := build/flow/sma_floorplan.def

g160-place-global g160-place g160-layout: g160-%: g160-synth $(G160_PINS)
	@$(MAKE) --no-print-directory $* $(G160_LAYOUT_VARS)

# Picture of the grade's routed layout for the run records
.PHONY: g160-picture
g160-picture: g160-layout
	@$(MAKE) --no-print-directory picture $(G160_LAYOUT_VARS) PICTURE_COPY=runs/sma_160_layout.png

# Supply feed points of the grade's layout
.PHONY: g160-feed-points
g160-feed-points: $(G160_DEF)
	python3 signoff/feed_points.py $(G160_DEF) $(FEED_PITCH) signoff/sma_160_feed.toml

# ----------------------------------------------------------------
# Sign-off and the grade's own checks
# ----------------------------------------------------------------

G160_CHECK_VARS = $(G160_LAYOUT_VARS) FINAL_NETLIST=$(G160_DEF:.def=.v) CTS_DEF=$(G160_FLOW)/sma_cts.def \
                  SCAN_CHAINS=$(G160_FLOW)/sma_scan_chains.tsv CHECK_DIR=build/checks-160 \
                  CHECK_RTL="$(call coef_rtl,g160)" SKEW_SDC=$(G160_SDC) LOOP_SDC=$(G160_SDC) \
                  LOOP_DEF=$(G160_DEF) LOOP_SPEF=$(G160_LOOP_SPEF) CAPTURE_SOURCE=$(G160_DEF:.def=.v)

G160_LOOP_SPEF = $(firstword $(wildcard build/signoff/sma_160/parasitics/slow_1p08V_125C.spef) \
                             $(G160_FLOW)/sma_final_slow.spef)

# The grade's routed netlist against its RTL
.PHONY: g160-equiv g160-checks g160-signoff g160-signoff-early
g160-equiv: coef-synth-g160
	@test -f $(G160_DEF:.def=.v) || { echo "g160-equiv: $(G160_DEF:.def=.v) is not built"; exit 1; }
	@$(MAKE) --no-print-directory equiv NETLIST=$(G160_DEF:.def=.v) $(G160_SYNTH_VARS) $(call coef_synth_vars,g160) \
	    EQUIV_DIR=build/equiv-160 EQUIV_SCAN=1

# Four-state reset, scan shift, skew, spares, floorplan, utilization,
# loop reserve, the sticky register's capture, clock tree nets across
# memories and equivalence
G160_OWN_CHECKS := check-floorplan utilization-final checks check-loop check-capture check-skid check-clock-crossings

g160-checks: g160-synth coef-synth-g160
	@failed=""; \
	for check in $(G160_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -k $$check $(G160_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory g160-equiv || failed="$$failed g160-equiv"; \
	if [ -n "$$failed" ]; then echo "g160-checks: failed:$$failed"; exit 1; fi

g160-signoff: g160-layout
	@failed=""; \
	$(MAKE) --no-print-directory coef-synth-g160 coef-layout-g160 || failed="$$failed g160-build"; \
	$(MAKE) --no-print-directory g160-feed-points || failed="$$failed feed-points"; \
	signoff run $(G160_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed sma_160"; \
	$(MAKE) --no-print-directory g160-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "g160-signoff: failed:$$failed"; exit 1; fi; \
	echo "g160-signoff: the 160 MHz grade signed off, own checks passed"

# Constraints and taps on the grade's placed layout
g160-signoff-early: g160-place coef-src-g160
	signoff run $(G160_CONFIG) --early $(G160_FLOW)/sma_place.def --out build/signoff/early-160

# ----------------------------------------------------------------
# Planning report
# ----------------------------------------------------------------

# Rev B's routed layout timed at the grade's period with its sign-off
# parasitics: the report behind the grade's port registers.
RETIME_DIR := build/retime

.PHONY: g160-retime-revb
g160-retime-revb:
	@mkdir -p $(RETIME_DIR)
	@test -f build/signoff/sma_revb/parasitics/slow_1p08V_125C.spef || \
	    { echo "g160-retime-revb: rev B's sign-off parasitics are not built (make signoff)"; exit 1; }
	@sed 's/^set clk_period      7.142$$/set clk_period      $(G160_PERIOD)/' constraints/sma_func.sdc \
	    > $(RETIME_DIR)/sma_func.sdc
	@grep -q "^set clk_period      $(G160_PERIOD)$$" $(RETIME_DIR)/sma_func.sdc
	@cp constraints/sma.sdc $(RETIME_DIR)/sma.sdc
	@RETIME_DEF=$(REVB_DEF) RETIME_SDC=$(RETIME_DIR)/sma_func.sdc RETIME_WINDOW=0.1 \
	    RETIME_SPEF=build/signoff/sma_revb/parasitics/slow_1p08V_125C.spef \
	    openroad -no_init -no_splash -exit -threads 4 flow/retime.tcl > $(RETIME_DIR)/revb.log 2>&1 || \
	    { tail -20 $(RETIME_DIR)/revb.log; exit 1; }
	@grep "^endpoint\|^retime\|^tns\|^wns" $(RETIME_DIR)/revb.log

# The grade's worst setup path at each clk port group, on its routed
# layout with its sign-off parasitics
.PHONY: g160-port-slack
g160-port-slack:
	@mkdir -p $(RETIME_DIR)
	@test -f build/signoff/sma_160/parasitics/slow_1p08V_125C.spef || \
	    { echo "g160-port-slack: the grade's sign-off parasitics are not built (make g160-signoff)"; exit 1; }
	@RETIME_DEF=$(G160_DEF) RETIME_SDC=$(G160_SDC) \
	    RETIME_SPEF=build/signoff/sma_160/parasitics/slow_1p08V_125C.spef \
	    openroad -no_init -no_splash -exit -threads 4 flow/port_slack.tcl > $(RETIME_DIR)/ports_160.log 2>&1 || \
	    { tail -20 $(RETIME_DIR)/ports_160.log; exit 1; }
	@if grep -q "^\[WARNING" $(RETIME_DIR)/ports_160.log; then \
	    echo "g160-port-slack: warnings in reading the layout or parasitics"; exit 1; fi
	@grep "^port" $(RETIME_DIR)/ports_160.log
