# ----------------------------------------------------------------
# extract.mk: corner parasitics from the kit's rule sets
# ----------------------------------------------------------------

# Included after pnr.mk and route.mk, whose tool, folders and
# environment it uses, and before handoff.mk, which reads its SPEFs.

EXTRACT_DIR     := build/extract
EXTRACT_THREADS ?= 4
EXTRACT_CPUS    ?= 4-7
EXTRACT_PNR     := taskset -c $(EXTRACT_CPUS) $(PNR) -exit -no_init -threads $(EXTRACT_THREADS)
EXTRACT_RULES   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
EXTRACT_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EXTRACT_SDC     := constraints/sma_func.sdc
EXTRACT_CORNERS := slow typ fast
EXTRACT_MACROS  := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Rule set of each corner
EXTRACT_SET_slow := max
EXTRACT_SET_typ  := nom
EXTRACT_SET_fast := min

# The signed-off layouts of rev A and rev B, with the coefficient-reset
# change, which the hand-off reads, and the release 1.0 layouts that the
# tables compare with that release's sign-off (run R08)
EXTRACT_LAYOUTS := final_coef revb_coef final revb
EXTRACT_TABLES  := final revb

EXTRACT_SIGNOFF        ?= build/signoff-r08
EXTRACT_SIGNOFF_final  := sma
EXTRACT_SIGNOFF_revb   := sma_revb

# Like the hand-off, extraction reads the layouts that the flow last
# wrote and never starts the flow itself. A stamp holds the checksums
# of a step's inputs and the tool version, and is rewritten only when
# they change. A missing input stops the stamp.
EXTRACT_STAMP = @if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------

EXTRACT_RC       := $(EXTRACT_DIR)/corner_rc.tcl
EXTRACT_RC_FILES := flow/corner_rc.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                    $(foreach corner,$(EXTRACT_CORNERS),$(EXTRACT_RULES)/ihp-sg13g2.$(EXTRACT_SET_$(corner)).magic.rules)

$(EXTRACT_DIR)/corner_rc.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(EXTRACT_RC_FILES) > $@.new || { rm -f $@.new; exit 1; }
	$(EXTRACT_STAMP)

$(EXTRACT_RC): $(EXTRACT_DIR)/corner_rc.sha256
	@python3 flow/corner_rc.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(EXTRACT_RULES) \
	    $@ $(@:.tcl=.json) > $(EXTRACT_DIR)/corner_rc.log 2>&1 || { cat $(EXTRACT_DIR)/corner_rc.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------

# One corner of one layout
#   $(1) layout   $(2) corner
define extract_corner
$(EXTRACT_DIR)/$(1)/work/spef_$(2).sha256: $(EXTRACT_RC) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum flow/extract_corner.tcl $(EXTRACT_RC) $(EXTRACT_RULES)/ihp-sg13g2.$(EXTRACT_SET_$(2)).magic.rules \
	       $(FLOW_DIR)/sma_$(1).odb && $(PNR) -version; } > $$@.new || { rm -f $$@.new; exit 1; }
	$$(EXTRACT_STAMP)

$(EXTRACT_DIR)/$(1)/sma_$(2).spef: $(EXTRACT_DIR)/$(1)/work/spef_$(2).sha256
	@echo "extract $(1): $(2), $(EXTRACT_SET_$(2)) rules"
	@rm -f $$@
	@EXTRACT_CORNER=$(2) EXTRACT_ODB=$(FLOW_DIR)/sma_$(1).odb EXTRACT_CORNER_RC=$(EXTRACT_RC) \
	    EXTRACT_RULES=$(EXTRACT_RULES)/ihp-sg13g2.$(EXTRACT_SET_$(2)).magic.rules EXTRACT_SPEF=$$@ \
	    $(EXTRACT_PNR) flow/extract_corner.tcl > $(EXTRACT_DIR)/$(1)/work/spef_$(2).log 2>&1 \
	    || { tail -20 $(EXTRACT_DIR)/$(1)/work/spef_$(2).log; rm -f $$@; exit 1; }
	@grep -h "^extract \|RCX-0045" $(EXTRACT_DIR)/$(1)/work/spef_$(2).log
endef

$(foreach layout,$(EXTRACT_LAYOUTS),$(foreach corner,$(EXTRACT_CORNERS),$(eval $(call extract_corner,$(layout),$(corner)))))

# ----------------------------------------------------------------
# Block timing on each SPEF
# ----------------------------------------------------------------

# The flow's scaled SPEF of a corner, and the typical one unscaled
extract_scaled = $(FLOW_DIR)/sma_$(1)$(if $(filter typ,$(2)),,_$(2)).spef
extract_source = $(if $(filter scaled,$(3)),$(call extract_scaled,$(1),$(2)),$(EXTRACT_DIR)/$(1)/sma_$(2).spef)

# One session a corner and a SPEF, with only that corner's libraries
#   $(1) layout   $(2) corner   $(3) scaled or extracted
define extract_timing
EXTRACT_TIMING_$(1)_$(2)_$(3) := $(addprefix $(EXTRACT_DIR)/$(1)/timing/$(3)_$(2)/,$(2)_max.txt $(2)_min.txt annotation.txt)

$(EXTRACT_DIR)/$(1)/timing/$(3)_$(2).sha256: $(if $(filter extracted,$(3)),$(EXTRACT_DIR)/$(1)/sma_$(2).spef) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum flow/spef_timing.tcl flow/settings.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl \
	       $(FLOW_DIR)/sma_$(1).odb $(call extract_source,$(1),$(2),$(3)) \
	       $(wildcard $(EXTRACT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(2)_*.lib \
	           $(EXTRACT_MACROS:%=$(EXTRACT_KIT)/sg13g2_sram/lib/%_$(2)_*.lib)) \
	   && $(PNR) -version; } > $$@.new || { rm -f $$@.new; exit 1; }
	$$(EXTRACT_STAMP)

$$(EXTRACT_TIMING_$(1)_$(2)_$(3)) &: $(EXTRACT_DIR)/$(1)/timing/$(3)_$(2).sha256
	@rm -f $$(EXTRACT_TIMING_$(1)_$(2)_$(3))
	@SPEF_CORNER=$(2) SPEF_FILE=$(call extract_source,$(1),$(2),$(3)) SPEF_SDC=$(EXTRACT_SDC) \
	    SPEF_ODB=$(FLOW_DIR)/sma_$(1).odb SPEF_OUT=$(EXTRACT_DIR)/$(1)/timing/$(3)_$(2) \
	    $(EXTRACT_PNR) flow/spef_timing.tcl > $(EXTRACT_DIR)/$(1)/timing/$(3)_$(2).log 2>&1 \
	    || { tail -20 $(EXTRACT_DIR)/$(1)/timing/$(3)_$(2).log; rm -f $$(EXTRACT_TIMING_$(1)_$(2)_$(3)); exit 1; }
	@echo "$(1) $(3): `grep -h '^spef timing' $(EXTRACT_DIR)/$(1)/timing/$(3)_$(2).log | tail -1 | cut -c13-`"
endef

$(foreach layout,$(EXTRACT_LAYOUTS),$(foreach corner,$(EXTRACT_CORNERS),$(foreach source,scaled extracted, \
    $(eval $(call extract_timing,$(layout),$(corner),$(source))))))

# ----------------------------------------------------------------
# Tables
# ----------------------------------------------------------------

# Sign-off's worst endpoints beside the block on both SPEFs, and the
# capacitance of every SPEF
#   $(1) layout
define extract_table
EXTRACT_TABLE_INPUTS_$(1) := $(foreach corner,$(EXTRACT_CORNERS),$(foreach source,scaled extracted, \
                                 $(EXTRACT_TIMING_$(1)_$(corner)_$(source))))
EXTRACT_SIGNOFF_DIR_$(1)  := $(EXTRACT_SIGNOFF)/$(EXTRACT_SIGNOFF_$(1))

$(EXTRACT_DIR)/table_$(1).sha256: $$(EXTRACT_TABLE_INPUTS_$(1)) FORCE
	@{ sha256sum flow/spef_table.py flow/correlate.py $$(EXTRACT_TABLE_INPUTS_$(1)) \
	       $(foreach corner,$(EXTRACT_CORNERS),$(call extract_scaled,$(1),$(corner)) $(EXTRACT_DIR)/$(1)/sma_$(corner).spef) \
	       $$(EXTRACT_SIGNOFF_DIR_$(1))/timing/func/slow_1p08V_125C/sta.tsv \
	       $$(EXTRACT_SIGNOFF_DIR_$(1))/timing/func/fast_1p32V_m40C/sta.tsv \
	       $$(wildcard $$(EXTRACT_SIGNOFF_DIR_$(1))/parasitics/*.spef); } > $$@.new || { rm -f $$@.new; exit 1; }
	$$(EXTRACT_STAMP)

$(EXTRACT_DIR)/table_$(1).txt $(EXTRACT_DIR)/table_$(1).rst &: $(EXTRACT_DIR)/table_$(1).sha256
	@rm -f $(EXTRACT_DIR)/table_$(1).txt $(EXTRACT_DIR)/table_$(1).rst
	@python3 flow/spef_table.py $(1) $(EXTRACT_DIR) $(FLOW_DIR) $$(EXTRACT_SIGNOFF_DIR_$(1)) \
	    $(EXTRACT_DIR)/table_$(1).txt $(EXTRACT_DIR)/table_$(1).rst \
	    || { rm -f $(EXTRACT_DIR)/table_$(1).txt $(EXTRACT_DIR)/table_$(1).rst; exit 1; }
endef

$(foreach layout,$(EXTRACT_TABLES),$(eval $(call extract_table,$(layout))))

# ----------------------------------------------------------------
# Targets
# ----------------------------------------------------------------

.PHONY: extract extract-table $(EXTRACT_LAYOUTS:%=extract-%)
$(foreach layout,$(EXTRACT_LAYOUTS),$(eval extract-$(layout): $(EXTRACT_CORNERS:%=$(EXTRACT_DIR)/$(layout)/sma_%.spef)))
extract: $(EXTRACT_LAYOUTS:%=extract-%)

extract-table: $(EXTRACT_DIR)/table_final.txt $(EXTRACT_DIR)/table_revb.txt
	@cat $(EXTRACT_DIR)/table_final.txt $(EXTRACT_DIR)/table_revb.txt

# ----------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------

# The timing session must stop on a SPEF that lacks one routed net,
# made here from rev A's extracted slow corner by dropping its first
# net.
EXTRACT_BAD := $(EXTRACT_DIR)/bad

.PHONY: extract-bad
extract-bad: $(EXTRACT_DIR)/final/sma_slow.spef
	@mkdir -p $(EXTRACT_BAD)
	@awk '/^\*D_NET/ && !done { skip = 1; print $$2 > "$(EXTRACT_BAD)/dropped.txt" } !skip { print } \
	      skip && /^\*END/ { skip = 0; done = 1 }' $< > $(EXTRACT_BAD)/sma_slow.spef
	@! cmp -s $< $(EXTRACT_BAD)/sma_slow.spef
	@if SPEF_CORNER=slow SPEF_FILE=$(EXTRACT_BAD)/sma_slow.spef SPEF_SDC=$(EXTRACT_SDC) \
	    SPEF_ODB=$(FLOW_DIR)/sma_final.odb SPEF_OUT=$(EXTRACT_BAD)/timing \
	    $(EXTRACT_PNR) flow/spef_timing.tcl > $(EXTRACT_BAD)/timing.log 2>&1; then \
	    echo "extract-bad: the timing session passed a SPEF without net `cat $(EXTRACT_BAD)/dropped.txt`"; exit 1; fi
	@grep -h "unannotated driver\|^spef timing slow: annotation\|nets with loads lack" $(EXTRACT_BAD)/timing.log
