# ----------------------------------------------------------------
# sma_1lane.mk: the one-lane derivative, a full-layer design
# ----------------------------------------------------------------

# The derivative is rev D's function with LANES = 1 on an outline of
# its own. Its sources are rev D's patched sources with the top's
# default LANES patched to 1, and synthesis and the proof are given
# LANES = 1 as well, since they take the build's parameter.
L1_DIR     := build/sma_1lane
L1_SRC     := $(L1_DIR)/src
L1_PATCHES := eco/revb.patch revc/sma_revc.patch revd/sma_revd.patch onelane/sma_1lane.patch
L1_LANES   := 1
L1_PERIOD  := $(REVC_PERIOD)
L1_SDC     := $(REVC_SDC)
L1_GRADE   := flow/sma_1lane.tcl
L1_FLOW    ?= $(L1_DIR)/flow
L1_SYNTH   := $(L1_DIR)/synth/sma.v
L1_DEF     := $(L1_FLOW)/sma_final.def
L1_CONFIG  := signoff/sma_1lane.toml
L1_TRIAL   ?=

# ----------------------------------------------------------------
# Patched copy and its cases
# ----------------------------------------------------------------

# The four patches apply in turn to a copy of rev A's sources, each
# exactly (no fuzz) and after a dry run. The cases are rev D's.
L1_INPUTS = $(shell find rtl tb model tests -type f ! -name '*.pyc' | sort) \
            design.json $(L1_PATCHES)

$(L1_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(L1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(L1_SRC)/stamp: $(L1_DIR)/inputs.sha256
	@rm -rf $(L1_SRC) $(L1_DIR)/design.json
	@mkdir -p $(L1_SRC)
	@cp -r rtl tb model tests $(L1_SRC)/
	@rm -rf $(L1_SRC)/model/__pycache__
	@for patch in $(L1_PATCHES); do \
	    patch -p1 -d $(L1_SRC) --dry-run --batch --fuzz=0 < $$patch > $(L1_DIR)/patch.log 2>&1 || \
	        { cat $(L1_DIR)/patch.log; echo "l1-src: $$patch does not apply"; exit 1; }; \
	    patch -p1 -d $(L1_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(L1_DIR)/patch.log 2>&1 || \
	        { cat $(L1_DIR)/patch.log; exit 1; }; \
	    echo "$$patch:"; sed -n 's/^patching file /  /p' $(L1_DIR)/patch.log; \
	done
	@grep -q "^  parameter int LANES = $(L1_LANES)$$" $(L1_SRC)/rtl/sma.sv || \
	    { echo "l1-src: the copy's top does not default to LANES = $(L1_LANES)"; exit 1; }
	@cd $(L1_SRC)/model && python3 gen_cases_revd.py > ../../cases.log
	@cp $(L1_DIR)/inputs.sha256 $@

$(L1_DIR)/design.json: $(L1_SRC)/stamp grade/design.py
	@python3 grade/design.py design.json $(L1_SRC) --period $(L1_PERIOD) --sdc $(L1_SDC) > $@.new
	@mv $@.new $@
	@echo "l1-src: $@, $$(ls $(L1_SRC)/tests/cases | wc -l) case files"

L1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L1_DIR)/design.json"))["files"]))')

.PHONY: l1-src
l1-src: $(L1_DIR)/design.json

# ----------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------

L1_SYNTH_VARS  = SYNTH_DIR=$(L1_DIR)/synth SYNTH_NETLIST=$(L1_SYNTH) RTL_FILES="$(L1_RTL)" \
                 SYNTH_SDC=$(L1_SDC) LANES=$(L1_LANES)
L1_LAYOUT_VARS = $(L1_SYNTH_VARS) FLOW_DIR=$(L1_FLOW) FLOW_SDC=$(L1_SDC) FLOW_PINS=$(L1_PINS) \
                 FLOW_GRADE=$(L1_GRADE) FLOW_TRIAL=$(L1_TRIAL) PLACE_DEF=$(L1_FLOW)/sma_place.def \
                 PLACE_NETLIST=$(L1_FLOW)/sma_place.v FINAL_DEF=$(L1_DEF) \
                 FINAL_GDS=$(L1_FLOW)/sma_final.gds

.PHONY: l1-synth
l1-synth: $(L1_DIR)/design.json
	@$(MAKE) --no-print-directory synth $(L1_SYNTH_VARS)

# The derivative's pins are rev A's, moved edge by edge from rev A's
# floorplan.
L1_PINS := build/flow/sma_floorplan.def

.PHONY: l1-floorplan l1-place-global l1-place l1-cts l1-route l1-layout
l1-floorplan l1-place-global l1-place l1-cts l1-route l1-layout: l1-%: l1-synth $(L1_PINS)
	@$(MAKE) --no-print-directory $* $(L1_LAYOUT_VARS)

# Trial global route of the clocked layout, with the overflow by region.
# The table reads the derivative's settings ahead of the common ones.
.PHONY: l1-global-route
l1-global-route: l1-cts
	@mkdir -p $(L1_FLOW)/trial
	@FLOW_BUILD=$(L1_FLOW) FLOW_NETLIST=$(L1_SYNTH) FLOW_SDC=$(L1_SDC) FLOW_CORNER_RC=$(FLOW_CORNER_RC) \
	    FLOW_GRADE=$(L1_GRADE) FLOW_TRIAL=$(L1_TRIAL) FLOW_PINS=$(L1_PINS) TRIAL_STAGE=cts \
	    $(PNR_RUN) onelane/global_route.tcl > $(L1_FLOW)/trial/global_route.log 2>&1 || \
	    { tail -20 $(L1_FLOW)/trial/global_route.log; exit 1; }
	@cat $(L1_TRIAL) $(L1_GRADE) flow/settings.tcl > $(L1_FLOW)/trial/settings.tcl
	@python3 flow/congestion_table.py $(L1_FLOW)/trial/settings.tcl $(L1_FLOW)/trial/congestion.rpt $(L1_FLOW)/trial/global_route.txt

# Supply feed points of the derivative's layout
.PHONY: l1-feed-points
l1-feed-points: $(L1_DEF)
	python3 signoff/feed_points.py $(L1_DEF) $(FEED_PITCH) signoff/sma_1lane_feed.toml
