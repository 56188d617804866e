# ----------------------------------------------------------------
# checks.mk: the one-lane derivative's own checks
# ----------------------------------------------------------------

L1_CHECK_DIR  := build/checks-1lane
L1_EQUIV_DIR  := $(L1_DIR)/equiv
L1_MEMORIES   := 10

# The layout signed off, with its netlist and database
L1_NETLIST     = $(L1_DEF:.def=.v)
L1_CHECK_RTL   = $(call coef_rtl,l1)
L1_DB          = $(L1_DEF:.def=.odb)

# Sign-off's slow-corner parasitics are used where a sign-off run of
# the current layout left them, and the flow's otherwise. The layout is
# rebuilt often, and an older sign-off's parasitics would time routes
# that are gone.
L1_SIGNOFF_SPEF := build/signoff/sma_1lane/parasitics/slow_1p08V_125C.spef
L1_LOOP_SPEF     = $(strip $(or $(shell test $(L1_SIGNOFF_SPEF) -nt $(L1_DEF) && echo $(L1_SIGNOFF_SPEF)), \
                               $(L1_DEF:.def=_slow.spef)))

L1_CHECK_VARS = $(L1_LAYOUT_VARS) FINAL_NETLIST=$(L1_NETLIST) CTS_DEF=$(L1_FLOW)/sma_cts.def \
                SCAN_CHAINS=$(L1_FLOW)/sma_scan_chains.tsv CHECK_DIR=$(L1_CHECK_DIR) \
                CHECK_RTL="$(L1_CHECK_RTL)" SKEW_SDC=$(L1_SDC) LOOP_SDC=$(L1_SDC) \
                LOOP_DEF=$(L1_DEF) LOOP_SPEF=$(L1_LOOP_SPEF) CAPTURE_SOURCE=$(L1_NETLIST) NAMES_DB=$(L1_DB)

# The checks read the layout as the flow last wrote it and never start
# a layout stage, so its files are held old (make -o) wherever a check
# names one as a prerequisite.
L1_LAYOUT_FILES  = $(addprefix $(L1_FLOW)/,sma_place.def sma_scan_chains.tsv sma_cts.def sma_final.def \
                                            sma_final.v sma_final.odb) $(L1_DEF) $(L1_NETLIST) $(L1_DB)
L1_HELD          = $(addprefix -o ,$(L1_LAYOUT_FILES))

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# The check reads the signed-off layout. The outline is at its ceiling,
# and the placed layout holds only 88% of the routed cell area, since
# the tree, hold repair and the repairs on global routes add the rest,
# so its utilization would read under the band that the routed layout
# is sized for.
.PHONY: l1-check-floorplan l1-check-floorplan-bad
l1-check-floorplan:
	@$(MAKE) --no-print-directory check-floorplan $(L1_CHECK_VARS) PLACE_DEF=$(L1_DEF) $(L1_HELD)

# Bad input: rev D's two-lane netlist through the derivative's
# floorplan stage. With the derivative's settings alone the stage stops
# on the memory that they do not place (g_lane[1].u_coef_ram). The
# floorplan is then written again with a trial that places it on the
# east strip between C0 and K0, where nothing else stands, so that the
# check and not the stage rejects it. The check reads the derivative's
# settings without the trial, and an empty chain list.
L1_BAD_LANES := $(L1_DIR)/bad/two_lanes
L1_BAD_TRIAL := $(L1_BAD_LANES)/two_lanes.tcl
L1_BAD_STAGE  = FLOW_NETLIST=$(REVD_SYNTH) FLOW_SDC=$(L1_SDC) FLOW_CORNER_RC=$(FLOW_CORNER_RC) \
                FLOW_GRADE=$(L1_GRADE) FLOW_PINS=$(L1_PINS)

l1-check-floorplan-bad: revd-synth $(L1_PINS) $(FLOW_CORNER_RC)
	@for file in $(REVD_SYNTH) $(L1_PINS) $(FLOW_CORNER_RC); do \
	    test -f $$file || { echo "l1-check-floorplan-bad: no file $$file"; exit 1; }; done
	@rm -rf $(L1_BAD_LANES) && mkdir -p $(L1_BAD_LANES)/plain
	@if $(L1_BAD_STAGE) FLOW_BUILD=$(L1_BAD_LANES)/plain FLOW_TRIAL= $(PNR_RUN) flow/floorplan.tcl \
	    > $(L1_BAD_LANES)/plain/floorplan.log 2>&1; then \
	    echo "l1-check-floorplan-bad: the stage placed two lanes with the derivative's settings alone"; \
	    cp $(L1_BAD_LANES)/plain/sma_floorplan.def $(L1_BAD_LANES)/sma_floorplan.def; \
	else \
	    echo "l1-check-floorplan-bad: the stage stopped with the derivative's settings alone:"; \
	    grep "^macros\? g_lane\\\\\?\[1" $(L1_BAD_LANES)/plain/floorplan.log || \
	        { tail -5 $(L1_BAD_LANES)/plain/floorplan.log; exit 1; }; \
	    printf '%s\n' "lappend macro_placement {g_lane[1].u_coef_ram} RM_IHPSG13_1P_64x64_c2_bm_bist strip 700.00 MX" \
	        > $(L1_BAD_TRIAL); \
	    $(L1_BAD_STAGE) FLOW_BUILD=$(L1_BAD_LANES) FLOW_TRIAL=$(L1_BAD_TRIAL) $(PNR_RUN) flow/floorplan.tcl \
	        > $(L1_BAD_LANES)/floorplan.log 2>&1 || { tail -20 $(L1_BAD_LANES)/floorplan.log; exit 1; }; \
	    grep "^macro g_lane.1.\|^macros:" $(L1_BAD_LANES)/floorplan.log; \
	fi
	@touch $(L1_BAD_LANES)/no_chains.tsv
	@if CHECK_DEF=$(L1_BAD_LANES)/sma_floorplan.def CHECK_CHAINS=$(L1_BAD_LANES)/no_chains.tsv \
	    FLOW_GRADE=$(L1_GRADE) FLOW_TRIAL= $(CHECK_RUN) signoff/check_floorplan.tcl \
	    > $(L1_BAD_LANES)/check_floorplan.log 2>&1; then \
	    echo "l1-check-floorplan-bad: the check passed a floorplan with two lanes"; exit 1; fi
	@grep "^lanes:\|^memories:\|^MISS lanes\|^MISS memories\|^MISS macros\|^check_floorplan:" \
	    $(L1_BAD_LANES)/check_floorplan.log
	@grep -q "^MISS lanes: g_lane\[1\] has [1-9][0-9]* instances, memories g_lane\[1\]\.u_coef_ram\." \
	    $(L1_BAD_LANES)/check_floorplan.log && \
	    grep -q "^MISS memories: $$(($(L1_MEMORIES) + 1)) found, $(L1_MEMORIES) planned$$" \
	    $(L1_BAD_LANES)/check_floorplan.log || \
	    { echo "l1-check-floorplan-bad: the check's failure names neither the second lane nor its memory"; exit 1; }
	@echo "l1-check-floorplan-bad: the check failed on the second lane and the eleventh memory, as it must"

# ----------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------

# The signed-off layout, as utilization-final measures the routed one
.PHONY: l1-utilization-final
l1-utilization-final:
	@mkdir -p $(L1_CHECK_DIR)
	@test -f $(L1_DEF) || { echo "l1-utilization-final: no layout $(L1_DEF)"; exit 1; }
	@CHECK_DEF=$(L1_DEF) FLOW_GRADE=$(L1_GRADE) FLOW_TRIAL= $(CHECK_RUN) signoff/utilization.tcl \
	    > $(L1_CHECK_DIR)/utilization_final.log 2>&1; \
	    status=$$?; grep "utilization\|note:" $(L1_CHECK_DIR)/utilization_final.log; exit $$status

# ----------------------------------------------------------------
# Density by region
# ----------------------------------------------------------------

# Routed density of each region against the aim. The west column
# fails at or above it, and every other region above it is listed.
# A2 is an open target, listed in signoff/pending with its cause
# (layout:region_density_1lane).
L1_DENSITY_AIM  := 65
L1_DENSITY_OPEN := A2
L1_DENSITY_DIR  := $(L1_CHECK_DIR)/density
L1_DENSITY       = python3 onelane/region_density.py $(L1_DEF) flow/settings.tcl $(L1_GRADE)

.PHONY: l1-check-density l1-check-density-bad
l1-check-density:
	@mkdir -p $(L1_DENSITY_DIR)
	@$(L1_DENSITY) --aim $(L1_DENSITY_AIM) $(addprefix --open ,$(L1_DENSITY_OPEN)) \
	    > $(L1_DENSITY_DIR)/density.log 2>&1; status=$$?; \
	    cat $(L1_DENSITY_DIR)/density.log; \
	    [ $$status -eq 0 ] && [ "`tail -1 $(L1_DENSITY_DIR)/density.log`" = "region_density PASS" ]

# Bad inputs: the same layout against an aim of 30%, which every west
# region must miss, with no region named open, and A3 named open though
# it is under the aim.
l1-check-density-bad:
	@mkdir -p $(L1_DENSITY_DIR)
	@if $(L1_DENSITY) --aim 30 > $(L1_DENSITY_DIR)/bad.log 2>&1; then \
	    echo "l1-check-density-bad: the check passed an aim of 30%"; exit 1; fi
	@grep "^region_density" $(L1_DENSITY_DIR)/bad.log
	@grep -q "^region_density: west column at or over the aim of 30%: A1 [0-9.]*%, A2 [0-9.]*%, A3 [0-9.]*%$$" \
	    $(L1_DENSITY_DIR)/bad.log || { echo "l1-check-density-bad: not every west region was named"; exit 1; }
	@if $(L1_DENSITY) --aim $(L1_DENSITY_AIM) --open A3 > $(L1_DENSITY_DIR)/bad_open.log 2>&1; then \
	    echo "l1-check-density-bad: the check passed A3 named open under the aim"; exit 1; fi
	@grep -q "^region_density: named open but under the aim" $(L1_DENSITY_DIR)/bad_open.log || \
	    { echo "l1-check-density-bad: A3 named open was not refused for being under the aim"; exit 1; }
	@echo "l1-check-density-bad: the density check failed on every west region at an aim of 30%, and on A3 named open under the aim, as it must"

# ----------------------------------------------------------------
# Scan capture through the clock gates
# ----------------------------------------------------------------

# Rev C's list of one register behind each kind of gate, less the
# lanes that the derivative does not have. The derivative keeps every
# kind, lane 0's pipe among them.
L1_CAPTURE_GATED = $(filter-out g_lane[1].%,$(REVC_CAPTURE_GATED))

.PHONY: l1-check-capture l1-check-capture-list-bad
l1-check-capture:
	@test -n "$(L1_CAPTURE_GATED)" || { echo "l1-check-capture: no gated registers listed"; exit 1; }
	@if echo '$(L1_CAPTURE_GATED)' | grep -q 'g_lane\[[1-9]'; then \
	    echo "l1-check-capture: '$(L1_CAPTURE_GATED)' names a lane that the derivative does not have"; exit 1; fi
	@echo "l1-check-capture: gated registers $(L1_CAPTURE_GATED)"
	@$(MAKE) --no-print-directory check-capture $(L1_CHECK_VARS) CAPTURE_GATED='$(L1_CAPTURE_GATED)' $(L1_HELD)

# Bad input: rev C's list with lane 1's pipe added must stop the check
# before any pattern is made.
l1-check-capture-list-bad:
	@mkdir -p $(L1_CHECK_DIR)
	@if $(MAKE) --no-print-directory l1-check-capture \
	    L1_CAPTURE_GATED='$(REVC_CAPTURE_GATED) g_lane[1].u_lane.result_chi[0]' > $(L1_CHECK_DIR)/capture_list_bad.log 2>&1; then \
	    echo "l1-check-capture-list-bad: the check ran with a register of lane 1"; exit 1; fi
	@cat $(L1_CHECK_DIR)/capture_list_bad.log
	@grep -q "names a lane that the derivative does not have" $(L1_CHECK_DIR)/capture_list_bad.log
	@echo "l1-check-capture-list-bad: the list with lane 1's register was refused, as it must be"

# ----------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------

# The signed-off netlist against the derivative's RTL at LANES = 1,
# which the proof's stamp records.
.PHONY: l1-equiv
l1-equiv: coef-synth-l1
	@test -f $(L1_NETLIST) || { echo "l1-equiv: $(L1_NETLIST) is not built"; exit 1; }
	@$(MAKE) --no-print-directory equiv NETLIST=$(L1_NETLIST) $(L1_SYNTH_VARS) $(call coef_synth_vars,l1) \
	    EQUIV_DIR=$(L1_EQUIV_DIR) EQUIV_SCAN=1 $(L1_HELD)
	@grep -q "^netlist $(L1_NETLIST) scan 1 lanes $(L1_LANES)$$" $(L1_EQUIV_DIR)/inputs.sha256 || \
	    { echo "l1-equiv: the proof's stamp does not record LANES = $(L1_LANES)"; exit 1; }
	@echo "l1-equiv: $(L1_NETLIST) proved against the RTL at LANES = $(L1_LANES)"

# ----------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------

# Floorplan, utilization, four-state reset, scan shift, skew, spares,
# loop reserve, the captures of the sticky register and of registers
# behind clock gates, clock tree nets across memories, spare flops on
# leaves of their own, nets named as instances, density by region, the
# pins' edges and order, every clock gate's enable, and equivalence
L1_OWN_CHECKS := l1-check-floorplan l1-utilization-final checks check-loop l1-check-capture check-clock-crossings \
                 check-spare-leaves check-net-names l1-check-density l1-check-pins l1-gate-slack

.PHONY: l1-checks
l1-checks: l1-synth coef-synth-l1
	@failed=""; \
	for check in $(L1_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -k $$check $(L1_CHECK_VARS) $(L1_HELD) || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory l1-equiv || failed="$$failed l1-equiv"; \
	if [ -n "$$failed" ]; then echo "l1-checks: failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------

# Setup slack at every clock gate's enable on the signed-off layout
# with sign-off's parasitics at the slow corner
.PHONY: l1-gate-slack
l1-gate-slack:
	@mkdir -p $(L1_CHECK_DIR)
	@test -f $(L1_SIGNOFF_SPEF) || { echo "l1-gate-slack: the derivative's sign-off parasitics are not built"; exit 1; }
	@test $(L1_SIGNOFF_SPEF) -nt $(L1_DEF) || \
	    { echo "l1-gate-slack: the sign-off parasitics are older than $(L1_DEF)"; exit 1; }
	@RETIME_DEF=$(L1_DEF) RETIME_SDC=$(L1_SDC) RETIME_SPEF=$(L1_SIGNOFF_SPEF) FLOW_GRADE=$(L1_GRADE) \
	    $(CHECK_STA) flow/gate_slack.tcl > $(L1_CHECK_DIR)/gate_slack.log 2>&1 || \
	    { tail -20 $(L1_CHECK_DIR)/gate_slack.log; exit 1; }
	@test -n "$(CHECK_WARNINGS_KNOWN)" || { echo "l1-gate-slack: no list of known warnings"; exit 1; }
	@if grep "^\[WARNING" $(L1_CHECK_DIR)/gate_slack.log | grep -q -v "$(CHECK_WARNINGS_KNOWN)"; then \
	    echo "l1-gate-slack: warnings in reading the layout or parasitics"; exit 1; fi
	@grep "^gate" $(L1_CHECK_DIR)/gate_slack.log
	@grep -q "^gates: [1-9][0-9]* enables timed, worst setup slack [0-9]" $(L1_CHECK_DIR)/gate_slack.log || \
	    { echo "l1-gate-slack: no enable timed, or an enable misses setup"; exit 1; }
