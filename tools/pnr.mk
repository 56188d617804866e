# ----------------------------------------------------------------
# pnr.mk: layout stages with laypnr, pictures with openroad
# ----------------------------------------------------------------

PNR         ?= laypnr
PNR_THREADS ?= 8
PICTURE     ?= openroad
# The flow reads the platform's technology views and wire values.
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

SYNTH_NETLIST ?= build/synth/sma.v
FLOW_DIR      ?= build/flow
FLOW_SDC      ?= constraints/sma_func.sdc
PLACE_DEF     ?= $(FLOW_DIR)/sma_place.def
PLACE_NETLIST ?= $(FLOW_DIR)/sma_place.v
SCAN_CHAINS   := $(FLOW_DIR)/sma_scan_chains.tsv

FLOW_COMMON := flow/settings.tcl flow/common.tcl $(FLOW_CORNER_RC) $(sort $(wildcard constraints/*.sdc) $(FLOW_SDC)) \
               /opt/signoff/sdc.tcl $(PLATFORM_DIR)/setRC.tcl \
               $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
FLOW_GRADE  ?=
FLOW_TRIAL  ?=
FLOW_PINS   ?=
FLOW_COMMON += $(FLOW_GRADE) $(FLOW_TRIAL) $(FLOW_PINS)
# Every script of the flow, hooks included, is an input of every stage.
FLOW_COMMON += $(sort $(wildcard flow/*.tcl))
FLOW_ENV    := FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) \
               FLOW_CORNER_RC=$(FLOW_CORNER_RC) FLOW_GRADE=$(FLOW_GRADE) FLOW_TRIAL=$(FLOW_TRIAL) \
               FLOW_PINS=$(FLOW_PINS)
PNR_RUN     := $(PNR) -exit -no_init -threads $(PNR_THREADS)

# ----------------------------------------------------------------
# Stages
# ----------------------------------------------------------------

# No net of a layout that a stage writes may take an instance's name,
# since the parasitics' name map then loses the pins of one of the two.
# The check reads the database, and a stage that fails it leaves none
# of its outputs.
#   $(1) database   $(2) log   $(3) outputs to remove on a failure
NET_NAMES_CHECK = CHECK_DB=$(1) $(PNR_RUN) signoff/net_names.tcl > $(2) 2>&1 || \
                  { grep -h "^net_names\|^shared name" $(2); rm -f $(3); exit 1; }

# stage, the file it starts from, further outputs
#   $(1) stage   $(2) input   $(3) outputs beside the .odb and .def
#
# Each stage keeps a stamp of its inputs' content, rewritten only when
# that changes, so that a new date alone does not run it again. A
# failed stage leaves no outputs behind.
define pnr_stage
$(FLOW_DIR)/$(1).sha256: $(2) $(FLOW_CORNER_RC) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(FLOW_COMMON) flow/$(1).tcl $(2); \
	   echo "sdc $(FLOW_SDC)"; \
	   $(PNR) -version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/sma_$(1).odb $(FLOW_DIR)/sma_$(1).def $(3) &: $(FLOW_DIR)/$(1).sha256
	@echo "layout stage $(1)"
	@rm -f $(FLOW_DIR)/sma_$(1).odb $(FLOW_DIR)/sma_$(1).def $(3)
	@$(FLOW_ENV) $(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || \
	    { tail -30 $(FLOW_DIR)/$(1).log; \
	      rm -f $(FLOW_DIR)/sma_$(1).odb $(FLOW_DIR)/sma_$(1).def $(3); exit 1; }
	@$(call NET_NAMES_CHECK,$(FLOW_DIR)/sma_$(1).odb,$(FLOW_DIR)/$(1)_names.log,$(FLOW_DIR)/sma_$(1).odb $(FLOW_DIR)/sma_$(1).def $(3))
	@grep -h "^stage \|^spares: \|^scan: chain\|^scan swap:\|^supplies:\|^macros:" $(FLOW_DIR)/$(1).log
endef

$(eval $(call pnr_stage,floorplan,$(SYNTH_NETLIST),))
$(eval $(call pnr_stage,scan_swap,$(FLOW_DIR)/sma_floorplan.odb,))
$(eval $(call pnr_stage,power_grid,$(FLOW_DIR)/sma_scan_swap.odb,))
$(eval $(call pnr_stage,place_global,$(FLOW_DIR)/sma_power_grid.odb,))
$(eval $(call pnr_stage,spares,$(FLOW_DIR)/sma_place_global.odb,))
$(eval $(call pnr_stage,scan_stitch,$(FLOW_DIR)/sma_spares.odb,$(SCAN_CHAINS)))
$(eval $(call pnr_stage,place,$(FLOW_DIR)/sma_scan_stitch.odb,$(PLACE_NETLIST)))

.PHONY: floorplan scan-swap power-grid place-global spares scan-stitch place
floorplan:    $(FLOW_DIR)/sma_floorplan.odb
scan-swap:    $(FLOW_DIR)/sma_scan_swap.odb
power-grid:   $(FLOW_DIR)/sma_power_grid.odb
place-global: $(FLOW_DIR)/sma_place_global.odb
spares:       $(FLOW_DIR)/sma_spares.odb
scan-stitch:  $(FLOW_DIR)/sma_scan_stitch.odb
place:        $(FLOW_DIR)/sma_place.odb $(FLOW_DIR)/sma_place.png
	@sed -n '/^region /,/^B4 /p' $(FLOW_DIR)/place.log
	@head -3 $(FLOW_DIR)/reports/place_timing.txt

# ----------------------------------------------------------------
# Picture
# ----------------------------------------------------------------

# laypnr draws no pictures, so openroad renders the placed DEF.
$(FLOW_DIR)/place_picture.sha256: $(PLACE_DEF) FORCE
	@{ sha256sum flow/picture.tcl flow/settings.tcl $(PLACE_DEF); $(PICTURE) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/sma_place.png: $(FLOW_DIR)/place_picture.sha256
	@PICTURE_DEF=$(PLACE_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) -no_init -no_splash -exit -threads $(PNR_THREADS) flow/picture.tcl \
	    > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; rm -f $@; exit 1; }
	@test -s $@

# ----------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------

CHECK_RUN := $(PNR) -exit -no_init -threads $(PNR_THREADS)

.PHONY: check-floorplan check-floorplan-bad utilization
check-floorplan: $(PLACE_DEF) $(SCAN_CHAINS)
	@CHECK_DEF=$(PLACE_DEF) CHECK_CHAINS=$(SCAN_CHAINS) $(CHECK_RUN) signoff/check_floorplan.tcl \
	    > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; \
	    grep -v "^read \|^\[INFO\|^generated-by" $(FLOW_DIR)/check_floorplan.log; exit $$status

utilization: $(PLACE_DEF)
	@CHECK_DEF=$(PLACE_DEF) $(CHECK_RUN) signoff/utilization.tcl > $(FLOW_DIR)/utilization.log 2>&1; \
	    status=$$?; grep "utilization\|note:" $(FLOW_DIR)/utilization.log; exit $$status

# The routed layout, as sign-off judges it
.PHONY: utilization-final utilization-bad
utilization-final: $(FLOW_DIR)/sma_final.def
	@CHECK_DEF=$(FLOW_DIR)/sma_final.def $(CHECK_RUN) signoff/utilization.tcl > $(FLOW_DIR)/utilization_final.log 2>&1; \
	    status=$$?; grep "utilization\|note:" $(FLOW_DIR)/utilization_final.log; exit $$status

# The floorplan alone, before placement adds its cells, must fail low.
utilization-bad: $(FLOW_DIR)/sma_floorplan.def
	@mkdir -p $(FLOW_DIR)/bad
	@if CHECK_DEF=$(FLOW_DIR)/sma_floorplan.def $(CHECK_RUN) signoff/utilization.tcl \
	    > $(FLOW_DIR)/bad/utilization.log 2>&1; then \
	    echo "utilization-bad: the check passed a layout it must fail"; exit 1; fi
	@grep "^utilization" $(FLOW_DIR)/bad/utilization.log | tail -2

# The check must fail on a layout whose first memory is turned by 180
# degrees (DEF orientation S), made here from the placed DEF.
FLOOR_BAD_DEF := $(FLOW_DIR)/bad/sma_place_turned.def

check-floorplan-bad: $(PLACE_DEF) $(SCAN_CHAINS)
	@mkdir -p $(dir $(FLOOR_BAD_DEF))
	@sed -E '0,/(RM_IHPSG13_[^ ]+ \+ FIXED \( [0-9]+ [0-9]+ \)) (N|FS) ;/s//\1 S ;/' \
	    $(PLACE_DEF) > $(FLOOR_BAD_DEF)
	@! cmp -s $(PLACE_DEF) $(FLOOR_BAD_DEF)
	@if CHECK_DEF=$(FLOOR_BAD_DEF) CHECK_CHAINS=$(SCAN_CHAINS) $(CHECK_RUN) signoff/check_floorplan.tcl \
	    > $(FLOW_DIR)/bad/check_floorplan.log 2>&1; then \
	    echo "check_floorplan passed a turned memory"; exit 1; fi
	@grep "^MISS macros\|^check_floorplan:" $(FLOW_DIR)/bad/check_floorplan.log

# Nets named as instances, in the database of a stage or the one named:
#   make check-net-names NAMES_DB=build/flow/sma_revb.odb
NAMES_DB  ?= $(FLOW_DIR)/sma_final.odb
NAMES_DIR := $(FLOW_DIR)/names
NAMES_BAD := $(FLOW_DIR)/bad/names

.PHONY: check-net-names check-net-names-bad
check-net-names:
	@mkdir -p $(NAMES_DIR)
	@$(call NET_NAMES_CHECK,$(NAMES_DB),$(NAMES_DIR)/$(notdir $(basename $(NAMES_DB))).log,)
	@grep -h "^net_names" $(NAMES_DIR)/$(notdir $(basename $(NAMES_DB))).log

# A copy of the placed layout whose first net that starts on a cell
# takes that cell's name must fail the stages' check.
check-net-names-bad: $(PLACE_DEF)
	@rm -rf $(NAMES_BAD) && mkdir -p $(NAMES_BAD)
	@awk '/^NETS / { nets = 1 } \
	    nets && !planted && $$1 == "-" && $$3 == "(" && $$4 != "PIN" { \
	        $$0 = "    - " $$4 substr($$0, index($$0, " ( ")); planted = 1 } \
	    { print }' $(PLACE_DEF) > $(NAMES_BAD)/sma_place.def
	@! cmp -s $(PLACE_DEF) $(NAMES_BAD)/sma_place.def
	@DEF_IN=$(NAMES_BAD)/sma_place.def DB_OUT=$(NAMES_BAD)/sma_place.odb $(PNR_RUN) flow/def_to_db.tcl \
	    > $(NAMES_BAD)/def_to_db.log 2>&1 || { tail -5 $(NAMES_BAD)/def_to_db.log; exit 1; }
	@if ( $(call NET_NAMES_CHECK,$(NAMES_BAD)/sma_place.odb,$(NAMES_BAD)/names.log,) ); then \
	    echo "check-net-names-bad: the stages' check passed a net named as an instance"; exit 1; fi
	@grep -q "^shared name" $(NAMES_BAD)/names.log
	@echo "check-net-names-bad: the stages' check failed on a net named as an instance, as it must"

FORCE:

# The placement gate must stop on each of four broken inputs, made
# here from the power grid stage: a constraint that names nothing, an
# output without a delay, a turned memory and a memory supply pin left
# unconnected.
GATE_BAD := $(FLOW_DIR)/bad/gate

define gate_case
	@mkdir -p $(GATE_BAD)/$(1)
	@if $(FLOW_ENV) FLOW_BUILD=$(GATE_BAD)/$(1) FLOW_SDC=$(2) $(PNR_RUN) flow/place_global.tcl \
	    > $(GATE_BAD)/$(1)/place_global.log 2>&1; then \
	    echo "place_global passed the case $(1)"; exit 1; fi
	@echo "$(1): `grep -h '^Error: ' $(GATE_BAD)/$(1)/place_global.log`"
	@grep -q "$(3)" $(GATE_BAD)/$(1)/place_global.log
endef

.PHONY: place-global-bad
place-global-bad: $(FLOW_DIR)/sma_power_grid.odb
	@rm -rf $(GATE_BAD)
	@mkdir -p $(GATE_BAD)
	@printf 'source %s\nset_false_path -from [get_ports no_such_port]\n' $(abspath $(FLOW_SDC)) \
	    > $(GATE_BAD)/unmatched.sdc
	@printf 'source %s\nunset_output_delay -clock clk [get_ports match_valid]\n' $(abspath $(FLOW_SDC)) \
	    > $(GATE_BAD)/unconstrained.sdc
	@for case in unmatched unconstrained; do \
	    mkdir -p $(GATE_BAD)/$$case; cp $(FLOW_DIR)/sma_power_grid.odb $(GATE_BAD)/$$case/; done
	@mkdir -p $(GATE_BAD)/turned $(GATE_BAD)/supply
	@sed -E '0,/(RM_IHPSG13_[^ ]+ \+ FIXED \( [0-9]+ [0-9]+ \)) (N|FS) ;/s//\1 S ;/' \
	    $(FLOW_DIR)/sma_power_grid.def > $(GATE_BAD)/turned/sma_power_grid.def
	@sed -E 's/ \( \* VDDARRAY! \)//' $(FLOW_DIR)/sma_power_grid.def > $(GATE_BAD)/supply/sma_power_grid.def
	@for case in turned supply; do \
	    DEF_IN=$(GATE_BAD)/$$case/sma_power_grid.def DB_OUT=$(GATE_BAD)/$$case/sma_power_grid.odb \
	        $(PNR_RUN) flow/def_to_db.tcl > $(GATE_BAD)/$$case/def_to_db.log 2>&1 || exit 1; done
	$(call gate_case,unmatched,$(GATE_BAD)/unmatched.sdc,warnings while reading)
	$(call gate_case,unconstrained,$(GATE_BAD)/unconstrained.sdc,check_setup found gaps)
	$(call gate_case,turned,$(FLOW_SDC),macros: )
	$(call gate_case,supply,$(FLOW_SDC),supplies: )

# Picture of the routed layout, and its small copy for the run records
$(FLOW_DIR)/sma_final.png: $(FLOW_DIR)/sma_final.def flow/picture.tcl
	@PICTURE_DEF=$(FLOW_DIR)/sma_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) -no_init -no_splash -exit -threads $(PNR_THREADS) flow/picture.tcl \
	    > $(FLOW_DIR)/picture_final.log 2>&1 || { tail -20 $(FLOW_DIR)/picture_final.log; rm -f $@; exit 1; }
	@test -s $@

PICTURE_COPY ?= runs/sma_layout.png

.PHONY: picture
picture: $(FLOW_DIR)/sma_final.png
	convert $< -resize 480x -colors 32 PNG8:$(PICTURE_COPY)

# Congestion map of the layout after the clock tree, from a global route
$(FLOW_DIR)/sma_congestion.png: $(FLOW_DIR)/sma_cts.def flow/congestion_picture.tcl
	@PICTURE_DEF=$(FLOW_DIR)/sma_cts.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) -no_init -no_splash -exit -threads $(PNR_THREADS) flow/congestion_picture.tcl \
	    > $(FLOW_DIR)/congestion_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/congestion_picture.log; rm -f $@; exit 1; }
	@test -s $@

.PHONY: congestion-picture
congestion-picture: $(FLOW_DIR)/sma_congestion.png
	convert $< -resize 480x -colors 32 PNG8:runs/sma_congestion.png
