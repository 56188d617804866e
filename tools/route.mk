# ----------------------------------------------------------------
# route.mk: clock trees, routing, fill, GDS and ECO with laypnr
# ----------------------------------------------------------------

# Included after pnr.mk, whose tool, folders and environment it uses.

FLOW_RCX   ?= $(PLATFORM_DIR)/rcx_patterns.rules
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# laypnr's tree builder spends skew on data paths unless -max_skew
# bounds it. 0.15 ns is about 2% of the core clock's period.
FLOW_CTS_OPTIONS ?= -max_skew 0.15

ROUTE_COMMON := $(FLOW_COMMON) $(FLOW_RCX)
ROUTE_ENV    := $(FLOW_ENV) FLOW_RCX=$(FLOW_RCX) FLOW_CTS_OPTIONS="$(FLOW_CTS_OPTIONS)"
ROUTE_REPORT := "^stage \|^timing \|^overflow \|^antenna\|^detailed route\|^clock \|^eco \|^supplies:\|^cells:\|^scan enable:\|^router check:"

# ----------------------------------------------------------------
# Stages
# ----------------------------------------------------------------

# script, checkpoint, the database it starts from, further outputs
#   $(1) script   $(2) checkpoint   $(3) input   $(4) outputs beside the .odb and .def
#
# As in pnr.mk, a stamp of the inputs' content starts a stage again,
# not a new date, and a failed stage leaves no outputs behind.
define route_stage
$(FLOW_DIR)/$(2).sha256: $(3) $(FLOW_CORNER_RC) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(ROUTE_COMMON) flow/$(1).tcl $(3); \
	   echo "sdc $(FLOW_SDC)"; \
	   echo "tree $(FLOW_CTS_OPTIONS)"; \
	   $(PNR) -version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/sma_$(2).odb $(FLOW_DIR)/sma_$(2).def $(4) &: $(FLOW_DIR)/$(2).sha256
	@echo "layout stage $(2)"
	@rm -f $(FLOW_DIR)/sma_$(2).odb $(FLOW_DIR)/sma_$(2).def $(4)
	@$(ROUTE_ENV) $(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 || \
	    { tail -30 $(FLOW_DIR)/$(2).log; \
	      rm -f $(FLOW_DIR)/sma_$(2).odb $(FLOW_DIR)/sma_$(2).def $(4); exit 1; }
	@$(call NET_NAMES_CHECK,$(FLOW_DIR)/sma_$(2).odb,$(FLOW_DIR)/$(2)_names.log,$(FLOW_DIR)/sma_$(2).odb $(FLOW_DIR)/sma_$(2).def $(4))
	@grep -h $(ROUTE_REPORT) $(FLOW_DIR)/$(2).log
endef

$(eval $(call route_stage,cts,cts,$(FLOW_DIR)/sma_place.odb,))
$(eval $(call route_stage,route,route,$(FLOW_DIR)/sma_cts.odb,))
$(eval $(call route_stage,finish,final,$(FLOW_DIR)/sma_route.odb,$(FLOW_DIR)/sma_final.v))

# ----------------------------------------------------------------
# GDS
# ----------------------------------------------------------------

# KLayout streams a DEF with the kit's cell and SRAM layouts.
#   $(1) checkpoint
define gds_stream
$(FLOW_DIR)/$(1)_gds.sha256: $(FLOW_DIR)/sma_$(1).def FORCE
	@{ sha256sum flow/gds.py flow/settings.tcl $(FLOW_DIR)/sma_$(1).def \
	       $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/*.gds; \
	   $(GDS_PYTHON) -c 'import klayout.db; print("klayout", klayout.db.__version__)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/sma_$(1).gds: $(FLOW_DIR)/$(1)_gds.sha256
	@rm -f $$@
	@$(GDS_PYTHON) flow/gds.py $(FLOW_DIR)/sma_$(1).def $$@ > $(FLOW_DIR)/$(1)_gds.log 2>&1 || \
	    { tail -20 $(FLOW_DIR)/$(1)_gds.log; rm -f $$@; exit 1; }
	@grep -h "^gds:" $(FLOW_DIR)/$(1)_gds.log
endef

$(eval $(call gds_stream,final))

# ----------------------------------------------------------------
# ECO
# ----------------------------------------------------------------

# make eco ECO_NAME=NAME ECO_SCRIPT=eco/FILE.tcl edits the database of
# the stage ECO_INPUT (the final one unless set) and writes sma_NAME.odb,
# .def, .v and .gds beside it. Without ECO_SCRIPT the stage repairs
# timing on the extracted routes.
ECO_NAME   ?= eco
ECO_SCRIPT ?=
ECO_INPUT  ?= final
ifneq ($(filter place cts route final,$(ECO_NAME)),)
$(error ECO_NAME=$(ECO_NAME) would overwrite a stage of the flow)
endif

$(FLOW_DIR)/$(ECO_NAME).sha256: $(FLOW_DIR)/sma_$(ECO_INPUT).odb $(ECO_SCRIPT) $(FLOW_CORNER_RC) FORCE
	@{ sha256sum $(ROUTE_COMMON) flow/eco.tcl $(FLOW_DIR)/sma_$(ECO_INPUT).odb $(ECO_SCRIPT); \
	   echo "sdc $(FLOW_SDC)"; \
	   echo "eco $(ECO_NAME) $(ECO_SCRIPT)$(if $(filter-out final,$(ECO_INPUT)), from $(ECO_INPUT))"; \
	   $(PNR) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO_OUTPUTS := $(addprefix $(FLOW_DIR)/sma_$(ECO_NAME),.odb .def .v)

$(ECO_OUTPUTS) &: $(FLOW_DIR)/$(ECO_NAME).sha256
	@echo "layout eco $(ECO_NAME)"
	@rm -f $(ECO_OUTPUTS)
	@$(ROUTE_ENV) ECO_NAME=$(ECO_NAME) ECO_SCRIPT=$(ECO_SCRIPT) ECO_INPUT=$(ECO_INPUT) $(PNR_RUN) flow/eco.tcl \
	    > $(FLOW_DIR)/$(ECO_NAME).log 2>&1 || \
	    { tail -30 $(FLOW_DIR)/$(ECO_NAME).log; rm -f $(ECO_OUTPUTS); exit 1; }
	@$(call NET_NAMES_CHECK,$(FLOW_DIR)/sma_$(ECO_NAME).odb,$(FLOW_DIR)/$(ECO_NAME)_names.log,$(ECO_OUTPUTS))
	@grep -h $(ROUTE_REPORT) $(FLOW_DIR)/$(ECO_NAME).log

$(eval $(call gds_stream,$(ECO_NAME)))

# ----------------------------------------------------------------
# Targets
# ----------------------------------------------------------------

.PHONY: cts route finish gds layout eco
cts:    $(FLOW_DIR)/sma_cts.odb
route:  $(FLOW_DIR)/sma_route.odb
finish: $(FLOW_DIR)/sma_final.odb
gds:    $(FLOW_DIR)/sma_final.gds
layout: gds
eco:    $(FLOW_DIR)/sma_$(ECO_NAME).odb $(FLOW_DIR)/sma_$(ECO_NAME).gds

# ----------------------------------------------------------------
# Correlation with sign-off
# ----------------------------------------------------------------

# The flow's endpoint slacks on the final layout beside those of the
# last sign-off run on the same layout
CORRELATE_DIR     ?= build/correlate
CORRELATE_SIGNOFF ?= build/signoff/sma/timing

.PHONY: correlate
correlate: $(FLOW_DIR)/sma_final.odb
	@mkdir -p $(CORRELATE_DIR)
	@$(ROUTE_ENV) CORRELATE_DIR=$(CORRELATE_DIR) $(PNR_RUN) flow/correlate.tcl \
	    > $(CORRELATE_DIR)/correlate.log 2>&1 || { tail -20 $(CORRELATE_DIR)/correlate.log; exit 1; }
	python3 flow/correlate.py $(CORRELATE_DIR) $(CORRELATE_SIGNOFF) func slow_1p08V_125C fast_1p32V_m40C
