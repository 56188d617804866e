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
L1_DEF     := $(L1_FLOW)/sma_closure_coef.def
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
l1-feed-points: l1-eco
	python3 signoff/feed_points.py $(L1_DEF) $(FEED_PITCH) signoff/sma_1lane_feed.toml

# The last violations are repaired on the routed database, with the
# extracted routes, by the flow's ECO stage; its layout is the one signed off.

.PHONY: l1-eco
l1-eco: l1-layout
	@$(MAKE) --no-print-directory eco $(L1_LAYOUT_VARS) ECO_NAME=closure

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

# The derivative's pins keep rev A's edges and order: each edge lists
# the same pins in the same order, on the same layers, at other places.
L1_PINS_DIR := build/checks-1lane/pins
L1_PINS_CUT  = awk '$$2 ~ /^[0-9]+$$/ { print $$1, $$2, $$3, $$4, $$5 }'

.PHONY: l1-check-pins l1-check-pins-bad
l1-check-pins: l1-eco
	@mkdir -p $(L1_PINS_DIR)
	@python3 flow/pin_order.py $(L1_PINS) $(L1_PINS_DIR)/reva.txt > /dev/null
	@python3 flow/pin_order.py $(L1_DEF) $(L1_PINS_DIR)/sma_1lane.txt
	@$(L1_PINS_CUT) $(L1_PINS_DIR)/reva.txt > $(L1_PINS_DIR)/reva.order
	@$(L1_PINS_CUT) $(L1_PINS_DIR)/sma_1lane.txt > $(L1_PINS_DIR)/sma_1lane.order
	@test -s $(L1_PINS_DIR)/reva.order || { echo "l1-check-pins: no pins read from $(L1_PINS)"; exit 1; }
	@if cmp -s $(L1_PINS_DIR)/reva.order $(L1_PINS_DIR)/sma_1lane.order; then \
	    echo "l1-check-pins: $$(wc -l < $(L1_PINS_DIR)/reva.order) pins on rev A's edges in rev A's order: PASS"; \
	else diff $(L1_PINS_DIR)/reva.order $(L1_PINS_DIR)/sma_1lane.order | head -6; \
	    echo "l1-check-pins: FAIL"; exit 1; fi

# Bad input: the derivative's layout with the places of up_data[0] and
# up_data[1] exchanged must fail.
l1-check-pins-bad: l1-eco
	@mkdir -p $(L1_PINS_DIR)/bad
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    find = lambda name: re.search(r"- " + re.escape(name) + r" \+ NET.*?\+ PLACED (\( -?\d+ -?\d+ \))", text, re.S); \
	    first, second = find("up_data[0]"), find("up_data[1]"); \
	    text = text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1) + text[second.end(1):] \
	        if first.start(1) < second.start(1) else sys.exit("l1-check-pins-bad: pins out of order in the DEF"); \
	    open(sys.argv[2], "w").write(text)' $(L1_DEF) $(L1_PINS_DIR)/bad/swapped.def
	@if $(MAKE) --no-print-directory l1-check-pins L1_DEF=$(L1_PINS_DIR)/bad/swapped.def \
	    L1_PINS_DIR=$(L1_PINS_DIR)/bad > $(L1_PINS_DIR)/bad/check.log 2>&1; then \
	    echo "l1-check-pins-bad: the check passed two exchanged pins"; exit 1; fi
	@grep "FAIL" $(L1_PINS_DIR)/bad/check.log
	@echo "l1-check-pins-bad: the check failed on two exchanged pins, as it must"

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------

.PHONY: l1-signoff l1-signoff-early ci-l1 ci-equiv-l1
l1-signoff: l1-eco
	@failed=""; \
	$(MAKE) --no-print-directory coef-synth-l1 coef-layout-l1 || failed="$$failed l1-build"; \
	$(MAKE) --no-print-directory l1-feed-points || failed="$$failed feed-points"; \
	signoff run $(L1_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed sma_1lane"; \
	$(MAKE) --no-print-directory l1-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "l1-signoff: failed:$$failed"; exit 1; fi; \
	echo "l1-signoff: the derivative signed off, own checks passed"

# Constraints and taps on the derivative's placed layout
l1-signoff-early: l1-place coef-src-l1
	signoff run $(L1_CONFIG) --early $(L1_FLOW)/sma_place.def --out build/signoff/early-1lane

# The derivative's bench on its one-lane RTL
ci-l1: coef-src-l1
	signoff run $(L1_CONFIG) --only lock,design,bench --out build/signoff/ci-1lane

# Proof of the placed netlist against the one-lane RTL
ci-equiv-l1: $(if $(CI_EQUIV_PLACED),,l1-place)
	$(MAKE) --no-print-directory equiv NETLIST=$(L1_FLOW)/sma_place.v $(L1_SYNTH_VARS) \
	    EQUIV_DIR=build/equiv-1lane-place EQUIV_WALL=$(CI_EQUIV_WALL) THREADS=$(CI_EQUIV_THREADS)

# ----------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------

# The signed-off layout, and the congestion map of a global route of the
# clocked layout, for the run records
L1_PICTURE_RUN = QT_QPA_PLATFORM=offscreen FLOW_GRADE=$(L1_GRADE) \
                 $(PICTURE) -no_init -no_splash -exit -threads $(PNR_THREADS)

.PHONY: l1-picture l1-congestion-picture
l1-picture: l1-eco
	@PICTURE_DEF=$(L1_DEF) PICTURE_PNG=$(L1_FLOW)/sma_closure.png $(L1_PICTURE_RUN) flow/picture.tcl \
	    > $(L1_FLOW)/picture_closure.log 2>&1 || { tail -20 $(L1_FLOW)/picture_closure.log; exit 1; }
	@test -s $(L1_FLOW)/sma_closure.png
	convert $(L1_FLOW)/sma_closure.png -resize 480x -colors 32 PNG8:runs/sma_1lane_layout.png

l1-congestion-picture: l1-cts
	@PICTURE_DEF=$(L1_FLOW)/sma_cts.def PICTURE_PNG=$(L1_FLOW)/sma_congestion.png $(L1_PICTURE_RUN) \
	    flow/congestion_picture.tcl > $(L1_FLOW)/congestion_picture.log 2>&1 || \
	    { tail -20 $(L1_FLOW)/congestion_picture.log; exit 1; }
	@test -s $(L1_FLOW)/sma_congestion.png
	convert $(L1_FLOW)/sma_congestion.png -resize 480x -colors 32 PNG8:runs/sma_1lane_congestion.png
