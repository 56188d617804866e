# ----------------------------------------------------------------
# handoff.mk: views of the routed block for the chip top
# ----------------------------------------------------------------

# Included after pnr.mk and route.mk, whose tool, folders and
# environment it uses, and after extract.mk, whose SPEFs it copies. The
# views are written with laypnr and checked with OpenROAD, as the chip
# top reads them.

HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CPUS    ?= 0-3
HANDOFF_PNR     := taskset -c $(HANDOFF_CPUS) $(PNR) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_STA     := taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_SDC     := constraints/sma_func.sdc
HANDOFF_SDCS    := sma_func sma_shift sma
HANDOFF_MACROS  := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# laypnr times the inputs of a gate that carry one signal as switching
# together, and sign-off's timer times them one by one. With the default
# the slow views asked 39 ps more hold at up_valid than the block, so
# the views are written with joint inputs off.
HANDOFF_TIMER   := set_joint_inputs 0

# Timing views of every mode at every corner. The func views keep the
# names of the first hand-off.
handoff_view  = $(if $(filter func,$(1)),sma_$(2),sma_$(1)_$(2))
handoff_word  = $(word $(1),$(subst :, ,$(2)))
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner)))

# Parasitics handed off: the nominal extraction with the PDK's default
# rule set, which sign-off also uses, with its units scaled by the
# flow's corner scales (flow/corner_rc.py). The scales are ratios of the
# PDK's alternative maximum and minimum rule sets to the alternative
# nominal one. Extracted with those alternative sets, the layout has
# about 2.5 times the capacitance, and views built on that extraction
# stay a trial: HANDOFF_PARASITICS=extracted.
HANDOFF_PARASITICS ?= scaled
ifeq ($(filter extracted scaled,$(HANDOFF_PARASITICS)),)
$(error HANDOFF_PARASITICS is $(HANDOFF_PARASITICS), not extracted or scaled)
endif
ifeq ($(HANDOFF_PARASITICS)$(EXTRACT_DIR),extracted)
$(error HANDOFF_PARASITICS=extracted needs EXTRACT_DIR, which extract.mk sets)
endif

# The 160 MHz grade, laid out by grade/sma_160.mk in a flow folder of
# its own, with its own mode constraints and layout settings
HANDOFF_GRADE_FLOW     ?= build/sma_160/flow
HANDOFF_GRADE_SDCS     := $(HANDOFF_MODES:%=constraints/sma_160/sma_160_%.sdc)
HANDOFF_GRADE_SETTINGS := flow/sma_160.tcl
HANDOFF_GRADE_READ     := $(HANDOFF_DIR)/sma_160/work/constraints

# Rev C, laid out by revc/sma_revc.mk in a flow folder of its own, with
# rev A's mode constraints and its own layout settings
HANDOFF_REVC_FLOW     ?= build/sma_revc/flow
HANDOFF_REVC_SETTINGS := flow/sma_revc.tcl

# Rev D, in rev C's flow folder
HANDOFF_REVD_DB := $(HANDOFF_REVC_FLOW)/sma_revd_coef.odb

# The one-lane derivative, laid out by onelane/sma_1lane.mk on an outline
# of its own, with rev A's mode constraints and its own layout settings.
# Its pins keep rev A's edges and order at other places, so its abstract
# is not compared with rev A's.
HANDOFF_L1_FLOW     ?= build/sma_1lane/flow
HANDOFF_L1_SETTINGS := flow/sma_1lane.tcl

# The derivative's rev B, in the derivative's flow folder. Its pins are
# the derivative's.
HANDOFF_L1B_DB := $(HANDOFF_L1_FLOW)/sma_1lane_revb_coef.odb

# Every design is handed off from the layout that its sign-off
# configuration names: the one that the ECO stage writes with the
# coefficient-reset change, as sma_<input>_coef beside its input.
# Layouts as HANDOFF_REV names them, views folder and sign-off name
HANDOFF_REVISIONS := final_coef:reva:sma revb_coef:revb:sma_revb sma_160:sma_160:sma_160 sma_revc:sma_revc:sma_revc \
                     sma_revd:sma_revd:sma_revd sma_1lane:sma_1lane:sma_1lane \
                     sma_1lane_revb:sma_1lane_revb:sma_1lane_revb

# The other designs are handed off once the ECO stage has written their
# layouts. HANDOFF_REV=final_coef, revb_coef, sma_160, sma_revc,
# sma_revd, sma_1lane or sma_1lane_revb asks for one layout alone.
HANDOFF_REV ?= final_coef $(if $(wildcard $(FLOW_DIR)/sma_revb_coef.odb),revb_coef) \
               $(if $(wildcard $(HANDOFF_GRADE_FLOW)/sma_final_coef.odb),sma_160) \
               $(if $(wildcard $(HANDOFF_REVC_FLOW)/sma_final_coef.odb),sma_revc) \
               $(if $(wildcard $(HANDOFF_REVD_DB)),sma_revd) \
               $(if $(wildcard $(HANDOFF_L1_FLOW)/sma_closure_coef.odb),sma_1lane) \
               $(if $(wildcard $(HANDOFF_L1B_DB)),sma_1lane_revb)
HANDOFF_UNKNOWN := $(filter-out $(foreach rev,$(HANDOFF_REVISIONS),$(firstword $(subst :, ,$(rev)))),$(HANDOFF_REV))
ifneq ($(HANDOFF_UNKNOWN),)
$(error HANDOFF_REV names no layout of the hand-off: $(HANDOFF_UNKNOWN))
endif
HANDOFF_FOLDERS := $(foreach rev,$(HANDOFF_REV),$(word 2,$(subst :, ,$(filter $(rev):%,$(HANDOFF_REVISIONS)))))

# Only rev A and rev B have an extraction per corner.
ifneq ($(HANDOFF_PARASITICS)$(filter sma_160 sma_revc sma_revd sma_1lane sma_1lane_revb,$(HANDOFF_FOLDERS)),$(HANDOFF_PARASITICS))
ifeq ($(HANDOFF_PARASITICS),extracted)
$(error HANDOFF_PARASITICS=extracted: the 160 MHz grade, rev C, rev D and the derivative have no extraction per corner, leave them out of HANDOFF_REV)
endif
endif

# The hand-off packages the layout that the flow last wrote and never
# starts the flow itself, so its rules name the layout's files as
# stamped inputs, not as prerequisites. A file that is missing stops
# the stamp.
HANDOFF_STAMP = @if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------
# Wire scales by corner
# ----------------------------------------------------------------

HANDOFF_RC       := $(HANDOFF_DIR)/corner_rc.tcl
HANDOFF_RC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
HANDOFF_RC_FILES := flow/corner_rc.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                    $(wildcard $(HANDOFF_RC_RULES)/ihp-sg13g2.*.magic.rules)

$(HANDOFF_DIR)/corner_rc.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_RC_FILES) > $@.new
	$(HANDOFF_STAMP)

$(HANDOFF_RC): $(HANDOFF_DIR)/corner_rc.sha256
	@python3 flow/corner_rc.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(HANDOFF_RC_RULES) \
	    $@ $(@:.tcl=.json) > $(HANDOFF_DIR)/corner_rc.log 2>&1 || { cat $(HANDOFF_DIR)/corner_rc.log; rm -f $@; exit 1; }
	@cat $(HANDOFF_DIR)/corner_rc.log

# ----------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------

# Each view is redone when the content of its inputs changes, and a
# failed step leaves no view behind. The scripts take a view's mode
# from the name of its constraints file (sma_MODE.sdc) and read sma.sdc
# and the derates beside it, in the folder given here.
#   $(1) layout   $(2) views folder   $(3) sign-off name   $(4) folder whose pins must match
#   $(5) flow folder   $(6) folder of the mode constraints that the scripts read
#   $(7) constraints handed off, below constraints/   $(8) layout settings of a grade
define handoff_revision
HANDOFF_FLOW_$(2)     := $(5)
HANDOFF_SDC_DIR_$(2)  := $(6)
HANDOFF_SETTINGS_$(2) := $(8)
HANDOFF_VIEWS_$(2) := $(addprefix $(HANDOFF_DIR)/$(2)/,sma.gds sma.lef sma.v sma_pins.txt \
                      $(foreach view,$(HANDOFF_VIEWS),$(call handoff_view,$(call handoff_word,1,$(view)),$(call handoff_word,2,$(view))).lib) \
                      $(HANDOFF_CORNERS:%=sma_%.spef) $(7:%=sdc/%.sdc))
HANDOFF_ENV_$(2)   := HANDOFF_DIR=$(HANDOFF_DIR)/$(2) HANDOFF_WORK=$(HANDOFF_DIR)/$(2)/work \
                      HANDOFF_ODB=$(5)/sma_$(1).odb $(if $(8),FLOW_GRADE=$(8))

$(HANDOFF_DIR)/$(2)/work/abstract.sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum flow/handoff.tcl flow/settings.tcl $(8) $(5)/sma_$(1).odb; $(PNR) -version; } > $$@.new
	$$(HANDOFF_STAMP)

$(HANDOFF_DIR)/$(2)/sma.lef: $(HANDOFF_DIR)/$(2)/work/abstract.sha256
	@echo "handoff $(2): abstract"
	@rm -f $$@
	@HANDOFF_STEP=abstract $$(HANDOFF_ENV_$(2)) $(HANDOFF_PNR) flow/handoff.tcl \
	    > $(HANDOFF_DIR)/$(2)/work/abstract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(2)/work/abstract.log; rm -f $$@; exit 1; }
	@grep -h "^abstract:" $(HANDOFF_DIR)/$(2)/work/abstract.log

# Copies, rewritten only where the content differs
$(HANDOFF_DIR)/$(2)/sma.gds: FORCE
	@mkdir -p $$(@D)
	@cmp -s $(5)/sma_$(1).gds $$@ || cp $(5)/sma_$(1).gds $$@

$(HANDOFF_DIR)/$(2)/sma.v: FORCE
	@mkdir -p $$(@D)
	@cmp -s $(5)/sma_$(1).v $$@ || cp $(5)/sma_$(1).v $$@

$(HANDOFF_DIR)/$(2)/sdc/%.sdc: constraints/%.sdc FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || cp $$< $$@

$(HANDOFF_DIR)/$(2)/sma_pins.txt: FORCE
	@mkdir -p $$(@D)
	@python3 flow/pin_order.py $(5)/sma_$(1).def $$@.new || { rm -f $$@.new; exit 1; }
	$$(HANDOFF_STAMP)

# Every part of the check runs, and any fault fails it at the end.
.PHONY: handoff-check-$(2)
handoff-check-$(2): $$(HANDOFF_VIEWS_$(2)) \
                    $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(2)/work/block_$(subst :,_,$(view)).tsv) \
                    $(if $(4),$(HANDOFF_DIR)/$(4)/sma.lef)
	@rm -f $(HANDOFF_DIR)/$(2)/work/check.failed
	@HANDOFF_STEP=check HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(2)/sma.v \
	    $$(HANDOFF_ENV_$(2)) $(HANDOFF_STA) flow/handoff.tcl > $(HANDOFF_DIR)/$(2)/work/check.log 2>&1 && \
	    test "`tail -1 $(HANDOFF_DIR)/$(2)/work/check.log`" = "handoff check PASS" || touch $(HANDOFF_DIR)/$(2)/work/check.failed
	@grep -h "^netlist:\|^abstract:\|^view \|^clock to output\|^fault:\|^handoff check\|^Error" $(HANDOFF_DIR)/$(2)/work/check.log
	@for view in $(HANDOFF_VIEWS); do \
	    mode=$$$${view%:*}; corner=$$$${view#*:}; \
	    name=sma_$$$${mode}_$$$$corner; test $$$$mode = func && name=sma_$$$$corner; \
	    CHECK_STEP=model CHECK_CORNER=$$$$corner CHECK_SDC=$(6)/sma_$$$$mode.sdc \
	    CHECK_FIGURES=$(HANDOFF_DIR)/$(2)/work/block_$$$${mode}_$$$$corner.tsv CHECK_NETLIST=$(HANDOFF_DIR)/$(2)/sma.v \
	    CHECK_LIB=$(HANDOFF_DIR)/$(2)/$$$$name.lib CHECK_LEF=$(HANDOFF_DIR)/$(2)/sma.lef \
	    CHECK_RESULT=$(HANDOFF_DIR)/$(2)/work/model_$$$${mode}_$$$$corner.tsv $(if $(8),FLOW_GRADE=$(8)) \
	        $(HANDOFF_STA) signoff/check_handoff_timing.tcl > $(HANDOFF_DIR)/$(2)/work/model_$$$${mode}_$$$$corner.log 2>&1 && \
	        test "`tail -1 $(HANDOFF_DIR)/$(2)/work/model_$$$${mode}_$$$$corner.log`" = "check_handoff_timing $$$$mode $$$$corner PASS" \
	        || touch $(HANDOFF_DIR)/$(2)/work/check.failed; \
	    grep -h "^fault:" $(HANDOFF_DIR)/$(2)/work/model_$$$${mode}_$$$$corner.log | head -6; \
	    grep -h "^model \|^check_handoff_timing\|^Error" $(HANDOFF_DIR)/$(2)/work/model_$$$${mode}_$$$$corner.log; \
	done
	@python3 signoff/check_handoff.py verdict build/signoff/$(3)/report.json $(3) $(5)/sma_$(1).def \
	    $(5)/sma_$(1).gds $(HANDOFF_DIR)/$(2)/signoff.json || touch $(HANDOFF_DIR)/$(2)/work/check.failed
	$(if $(4),@python3 signoff/check_handoff.py pins $(HANDOFF_DIR)/$(4)/sma.lef $(HANDOFF_DIR)/$(2)/sma.lef || touch $(HANDOFF_DIR)/$(2)/work/check.failed)
	@if test -e $(HANDOFF_DIR)/$(2)/work/check.failed; then echo "handoff $(2): FAIL"; exit 1; fi
	@echo "handoff $(2): PASS"

.PHONY: handoff-$(2)
handoff-$(2): handoff-check-$(2)
	@cd $(HANDOFF_DIR)/$(2) && sha256sum $$(HANDOFF_VIEWS_$(2):$(HANDOFF_DIR)/$(2)/%=%) signoff.json > sha256.txt
	@cd $(HANDOFF_DIR)/$(2) && ls -l $$(HANDOFF_VIEWS_$(2):$(HANDOFF_DIR)/$(2)/%=%) signoff.json \
	    | awk '{ printf "%-20s %10d bytes\n", $$$$NF, $$$$5 }'
endef

# One corner of one revision: its SPEF, copied from the extraction or
# scaled from the nominal one. These rules and the view rules read the
# flow folder, constraints folder and settings that handoff_revision
# sets, so they are made after it.
#   $(1) layout   $(2) views folder   $(3) corner
define handoff_spef_scaled
$(HANDOFF_DIR)/$(2)/work/spef_$(3).sha256: $(HANDOFF_RC) FORCE
	@mkdir -p $$(@D)
	@{ echo scaled; sha256sum flow/handoff.tcl flow/settings.tcl $(HANDOFF_SETTINGS_$(2)) $(HANDOFF_RC) \
	       $(HANDOFF_FLOW_$(2))/sma_$(1).spef; } > $$@.new
	$$(HANDOFF_STAMP)

$(HANDOFF_DIR)/$(2)/sma_$(3).spef: $(HANDOFF_DIR)/$(2)/work/spef_$(3).sha256
	@HANDOFF_STEP=spef HANDOFF_CORNER=$(3) HANDOFF_RC=$(HANDOFF_RC) HANDOFF_SPEF=$(HANDOFF_FLOW_$(2))/sma_$(1).spef \
	    $$(HANDOFF_ENV_$(2)) tclsh flow/handoff.tcl
endef

# The extracted SPEF is a prerequisite, so that extract.mk brings it up
# to date first. The copy must hold the content that was stamped, in
# case the extraction rewrites its file meanwhile.
define handoff_spef_extracted
$(HANDOFF_DIR)/$(2)/work/spef_$(3).sha256: $(EXTRACT_DIR)/$(1)/sma_$(3).spef FORCE
	@mkdir -p $$(@D)
	@{ echo extracted; sha256sum $(EXTRACT_DIR)/$(1)/sma_$(3).spef; } > $$@.new
	$$(HANDOFF_STAMP)

$(HANDOFF_DIR)/$(2)/sma_$(3).spef: $(HANDOFF_DIR)/$(2)/work/spef_$(3).sha256
	@cp $(EXTRACT_DIR)/$(1)/sma_$(3).spef $$@.new
	@test "`sha256sum < $$@.new | cut -d' ' -f1`" = "`sed -n 2p $$< | cut -d' ' -f1`" \
	    || { echo "handoff $(2): $(EXTRACT_DIR)/$(1)/sma_$(3).spef changed while it was copied"; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@echo "spef $(3): copy of $(EXTRACT_DIR)/$(1)/sma_$(3).spef"
endef

# One view of one revision in a session of its own, and the block's own
# figures that the view must reproduce. The constraints are hashed as
# the recipe runs, after the grade's have been written.
#   $(1) layout   $(2) views folder   $(3) mode   $(4) corner
define handoff_view_rules
$(HANDOFF_DIR)/$(2)/work/timing_$(3)_$(4).sha256: $(HANDOFF_DIR)/$(2)/sma_$(4).spef \
        $(HANDOFF_SDC_DIR_$(2))/sma.sdc $(HANDOFF_SDC_DIR_$(2))/sma_$(3).sdc FORCE
	@mkdir -p $$(@D)
	@{ sha256sum flow/handoff.tcl flow/settings.tcl $(HANDOFF_SETTINGS_$(2)) $$(wildcard $(HANDOFF_SDC_DIR_$(2))/*.sdc) \
	       /opt/signoff/sdc.tcl $(HANDOFF_FLOW_$(2))/sma_$(1).odb $(HANDOFF_DIR)/$(2)/sma_$(4).spef \
	       $(wildcard $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(4)_*.lib \
	           $(HANDOFF_MACROS:%=$(HANDOFF_KIT)/sg13g2_sram/lib/%_$(4)_*.lib)); \
	   echo "$(HANDOFF_TIMER)"; $(PNR) -version; } > $$@.new
	$$(HANDOFF_STAMP)

$(HANDOFF_DIR)/$(2)/$(call handoff_view,$(3),$(4)).lib: $(HANDOFF_DIR)/$(2)/work/timing_$(3)_$(4).sha256
	@echo "handoff $(2): timing view $(3) $(4)"
	@rm -f $$@
	@HANDOFF_STEP=timing HANDOFF_CORNER=$(4) HANDOFF_SDC=$(HANDOFF_SDC_DIR_$(2))/sma_$(3).sdc HANDOFF_TIMER="$(HANDOFF_TIMER)" \
	    $$(HANDOFF_ENV_$(2)) $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF_DIR)/$(2)/work/timing_$(3)_$(4).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(2)/work/timing_$(3)_$(4).log; rm -f $$@; exit 1; }
	@grep -h "^view \|^worst slack\|^\[WARNING" $(HANDOFF_DIR)/$(2)/work/timing_$(3)_$(4).log

$(HANDOFF_DIR)/$(2)/work/block_$(3)_$(4).sha256: $(HANDOFF_DIR)/$(2)/sma_$(4).spef $(HANDOFF_DIR)/$(2)/sma.v \
        $(HANDOFF_SDC_DIR_$(2))/sma.sdc $(HANDOFF_SDC_DIR_$(2))/sma_$(3).sdc FORCE
	@{ sha256sum signoff/check_handoff_timing.tcl flow/settings.tcl $(HANDOFF_SETTINGS_$(2)) \
	       $$(wildcard $(HANDOFF_SDC_DIR_$(2))/*.sdc) $(HANDOFF_DIR)/$(2)/sma.v $(HANDOFF_DIR)/$(2)/sma_$(4).spef \
	       $(wildcard $(HANDOFF_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(4)_*.lib \
	           $(HANDOFF_MACROS:%=$(HANDOFF_KIT)/sg13g2_sram/lib/%_$(4)_*.lib)); \
	   openroad -version; } > $$@.new
	$$(HANDOFF_STAMP)

$(HANDOFF_DIR)/$(2)/work/block_$(3)_$(4).tsv: $(HANDOFF_DIR)/$(2)/work/block_$(3)_$(4).sha256
	@echo "handoff $(2): block timing $(3) $(4)"
	@rm -f $$@
	@CHECK_STEP=block CHECK_CORNER=$(4) CHECK_SDC=$(HANDOFF_SDC_DIR_$(2))/sma_$(3).sdc CHECK_FIGURES=$$@ \
	    CHECK_NETLIST=$(HANDOFF_DIR)/$(2)/sma.v CHECK_SPEF=$(HANDOFF_DIR)/$(2)/sma_$(4).spef \
	    $(if $(HANDOFF_SETTINGS_$(2)),FLOW_GRADE=$(HANDOFF_SETTINGS_$(2))) \
	    $(HANDOFF_STA) signoff/check_handoff_timing.tcl > $(HANDOFF_DIR)/$(2)/work/block_$(3)_$(4).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(2)/work/block_$(3)_$(4).log; rm -f $$@; exit 1; }
	@grep -h "^block " $(HANDOFF_DIR)/$(2)/work/block_$(3)_$(4).log
endef

$(eval $(call handoff_revision,final_coef,reva,sma,,$(FLOW_DIR),constraints,$(HANDOFF_SDCS),))
$(eval $(call handoff_revision,revb_coef,revb,sma_revb,reva,$(FLOW_DIR),constraints,$(HANDOFF_SDCS),))
$(eval $(call handoff_revision,final_coef,sma_160,sma_160,reva,$(HANDOFF_GRADE_FLOW),$(HANDOFF_GRADE_READ), \
    $(HANDOFF_GRADE_SDCS:constraints/%.sdc=%) sma,$(HANDOFF_GRADE_SETTINGS)))
$(foreach rev,final_coef:reva revb_coef:revb,$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_spef_$(HANDOFF_PARASITICS),$(call handoff_word,1,$(rev)),$(call handoff_word,2,$(rev)),$(corner)))))
$(eval $(call handoff_revision,final_coef,sma_revc,sma_revc,reva,$(HANDOFF_REVC_FLOW),constraints, \
    $(HANDOFF_SDCS),$(HANDOFF_REVC_SETTINGS)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_scaled,final_coef,sma_160,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_scaled,final_coef,sma_revc,$(corner))))
$(eval $(call handoff_revision,revd_coef,sma_revd,sma_revd,reva,$(HANDOFF_REVC_FLOW),constraints, \
    $(HANDOFF_SDCS),$(HANDOFF_REVC_SETTINGS)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_scaled,revd_coef,sma_revd,$(corner))))
$(eval $(call handoff_revision,closure_coef,sma_1lane,sma_1lane,,$(HANDOFF_L1_FLOW),constraints, \
    $(HANDOFF_SDCS),$(HANDOFF_L1_SETTINGS)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_scaled,closure_coef,sma_1lane,$(corner))))
$(eval $(call handoff_revision,1lane_revb_coef,sma_1lane_revb,sma_1lane_revb,sma_1lane,$(HANDOFF_L1_FLOW),constraints, \
    $(HANDOFF_SDCS),$(HANDOFF_L1_SETTINGS)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_scaled,1lane_revb_coef,sma_1lane_revb,$(corner))))
$(foreach rev,final_coef:reva revb_coef:revb final_coef:sma_160 final_coef:sma_revc revd_coef:sma_revd \
    closure_coef:sma_1lane 1lane_revb_coef:sma_1lane_revb, \
    $(foreach view,$(HANDOFF_VIEWS), \
    $(eval $(call handoff_view_rules,$(call handoff_word,1,$(rev)),$(call handoff_word,2,$(rev)),$(call handoff_word,1,$(view)),$(call handoff_word,2,$(view))))))

# The scripts take the mode from a file named sma_MODE.sdc and read
# sma.sdc beside it, but the grade's mode files source sma.sdc from the
# folder above. They are read from renamed copies whose source line
# points beside them, and handed off in sdc/ unchanged.
HANDOFF_GRADE_SOURCE := source [file join [file dirname [info script]] .. sma.sdc]

$(HANDOFF_GRADE_READ)/sma.sdc: constraints/sma.sdc FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(HANDOFF_GRADE_READ)/sma_%.sdc: constraints/sma_160/sma_160_%.sdc FORCE
	@mkdir -p $(@D)
	@test "`grep -cxF '$(HANDOFF_GRADE_SOURCE)' $<`" = 1 \
	    || { echo "handoff sma_160: $< does not source sma.sdc by the line '$(HANDOFF_GRADE_SOURCE)'"; exit 1; }
	@sed 's/^source \[file join \[file dirname \[info script\]\] \.\. sma\.sdc\]$$/source [file join [file dirname [info script]] sma.sdc]/' \
	    $< > $@.new
	@test "`diff $< $@.new | grep -c '^>'`" = 1 || { rm -f $@.new; echo "handoff sma_160: $< was not rewritten"; exit 1; }
	$(HANDOFF_STAMP)

# ----------------------------------------------------------------
# Targets
# ----------------------------------------------------------------

# Parasitics of each corner, as the views listing tells them
HANDOFF_SPEF_TEXT_scaled_slow    := nominal extraction with the PDK's default rule set, as in sign-off, scaled by the flow's slow corner scales
HANDOFF_SPEF_TEXT_scaled_typ     := nominal extraction with the PDK's default rule set, as in sign-off, at the flow's typical scale of 1.0
HANDOFF_SPEF_TEXT_scaled_fast    := nominal extraction with the PDK's default rule set, as in sign-off, scaled by the flow's fast corner scales
HANDOFF_SPEF_TEXT_extracted_slow := parasitics extracted with the PDK's alternative maximum rule set
HANDOFF_SPEF_TEXT_extracted_typ  := parasitics extracted with the PDK's alternative nominal rule set
HANDOFF_SPEF_TEXT_extracted_fast := parasitics extracted with the PDK's alternative minimum rule set

# The grade's and rev C's folders in the listing
HANDOFF_GRADE_TEXT := sma_160/            views of the 160 MHz grade, the same files, with its mode constraints in sdc/sma_160/
HANDOFF_REVC_TEXT  := sma_revc/           views of rev C, the same files
HANDOFF_REVD_TEXT  := sma_revd/           views of rev D, the same files
HANDOFF_L1_TEXT    := sma_1lane/          views of the one-lane derivative, the same files, on its own outline
HANDOFF_L1B_TEXT   := sma_1lane_revb/     views of the derivative's rev B, the same files, on the derivative's outline

.PHONY: handoff handoff-check
handoff: $(HANDOFF_FOLDERS:%=handoff-%)
	@printf '%s\n' \
	    "reva/, revb/        views of each revision, each folder holding:" \
	    "sma.gds             signed-off layout of the block, with the coefficient-reset change" \
	    "sma.lef             abstract: outline, pins, obstructions on Metal1 to TopMetal1" \
	    "sma_slow.lib        timing model, mode func, slow corner (1.08 V, 125 C), from sma_slow.spef" \
	    "sma_typ.lib         timing model, mode func, typical corner (1.20 V, 25 C), from sma_typ.spef" \
	    "sma_fast.lib        timing model, mode func, fast corner (1.32 V, -40 C, SRAMs at -55 C), from sma_fast.spef" \
	    "sma_shift_slow.lib  timing model, mode shift, slow corner, from sma_slow.spef" \
	    "sma_shift_typ.lib   timing model, mode shift, typical corner, from sma_typ.spef" \
	    "sma_shift_fast.lib  timing model, mode shift, fast corner, from sma_fast.spef" \
	    "sma_slow.spef       $(HANDOFF_SPEF_TEXT_$(HANDOFF_PARASITICS)_slow)" \
	    "sma_typ.spef        $(HANDOFF_SPEF_TEXT_$(HANDOFF_PARASITICS)_typ)" \
	    "sma_fast.spef       $(HANDOFF_SPEF_TEXT_$(HANDOFF_PARASITICS)_fast)" \
	    "sma.v               netlist of the routed block, scan included, fill cells left out" \
	    "sdc/                constraints of the modes func and shift, with sma.sdc that both source" \
	    "sma_pins.txt        pin order along each edge" \
	    "signoff.json        sign-off verdict and main figures of the revision's layout" \
	    "sha256.txt          checksums of the views" \
	    $(if $(filter sma_160,$(HANDOFF_FOLDERS)),"$(HANDOFF_GRADE_TEXT)") \
	    $(if $(filter sma_revc,$(HANDOFF_FOLDERS)),"$(HANDOFF_REVC_TEXT)") \
	    $(if $(filter sma_revd,$(HANDOFF_FOLDERS)),"$(HANDOFF_REVD_TEXT)") \
	    $(if $(filter sma_1lane,$(HANDOFF_FOLDERS)),"$(HANDOFF_L1_TEXT)") \
	    $(if $(filter sma_1lane_revb,$(HANDOFF_FOLDERS)),"$(HANDOFF_L1B_TEXT)") \
	    > $(HANDOFF_DIR)/views.txt
	$(if $(filter revb,$(HANDOFF_FOLDERS)),,$(if $(wildcard $(FLOW_DIR)/sma_revb_coef.odb),,@echo "handoff: no rev B layout ($(FLOW_DIR)/sma_revb_coef.odb) yet, so rev B has no views and its pins were not compared"))
	$(if $(filter sma_160,$(HANDOFF_FOLDERS)),,$(if $(wildcard $(HANDOFF_GRADE_FLOW)/sma_final_coef.odb),,@echo "handoff: no layout of the 160 MHz grade ($(HANDOFF_GRADE_FLOW)/sma_final_coef.odb) yet, so it has no views"))
	$(if $(filter sma_revc,$(HANDOFF_FOLDERS)),,$(if $(wildcard $(HANDOFF_REVC_FLOW)/sma_final_coef.odb),,@echo "handoff: no layout of rev C ($(HANDOFF_REVC_FLOW)/sma_final_coef.odb) yet, so it has no views"))
	$(if $(filter sma_revd,$(HANDOFF_FOLDERS)),,$(if $(wildcard $(HANDOFF_REVD_DB)),,@echo "handoff: no layout of rev D ($(HANDOFF_REVD_DB)) yet, so it has no views"))
	$(if $(filter sma_1lane,$(HANDOFF_FOLDERS)),,$(if $(wildcard $(HANDOFF_L1_FLOW)/sma_closure_coef.odb),,@echo "handoff: no layout of the derivative ($(HANDOFF_L1_FLOW)/sma_closure_coef.odb) yet, so it has no views"))
	$(if $(filter sma_1lane_revb,$(HANDOFF_FOLDERS)),,$(if $(wildcard $(HANDOFF_L1B_DB)),,@echo "handoff: no layout of the derivative's rev B ($(HANDOFF_L1B_DB)) yet, so it has no views"))

handoff-check: $(HANDOFF_FOLDERS:%=handoff-check-%)

# ----------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------

# The checks must stop on each broken input, made here from rev A's
# views and signed-off layout: a pin moved off its edge and another
# put on TopMetal1 in the abstract, an output turned into an input in
# every func view, the slow view renamed as the fast one, a func view
# handed off as the shift view, the fast view checked against the slow
# block, a fast view written from the slow parasitics, a slow view
# written with laypnr's default joint inputs, the func view checked
# against the block in shift, a pin shape moved in the other
# revision's abstract, a failed sign-off verdict, a signal wire on
# TopMetal1, and a pin off the die edge in the DEF.
HANDOFF_A        := $(HANDOFF_DIR)/reva
HANDOFF_A_LAYOUT := $(FLOW_DIR)/sma_final_coef
HANDOFF_BAD      := $(HANDOFF_DIR)/bad

#   $(1) case   $(2) text that the check's log must hold
define handoff_bad_check
	@if HANDOFF_STEP=check HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_DIR=$(HANDOFF_BAD)/$(1) \
	    HANDOFF_NETLIST=$(HANDOFF_A)/sma.v $(HANDOFF_STA) flow/handoff.tcl > $(HANDOFF_BAD)/$(1)/check.log 2>&1; then \
	    echo "handoff-bad: the check passed the case $(1)"; exit 1; fi
	@grep -q "$(2)" $(HANDOFF_BAD)/$(1)/check.log
	@echo "$(1): `grep -c '^fault:' $(HANDOFF_BAD)/$(1)/check.log` faults, first `grep -m1 '^fault:' $(HANDOFF_BAD)/$(1)/check.log | cut -c8-`"
endef

#   $(1) case   $(2) mode and $(3) corner of the block's figures   $(4) view
define handoff_bad_model
	@if CHECK_STEP=model CHECK_CORNER=$(3) CHECK_SDC=constraints/sma_$(2).sdc \
	    CHECK_FIGURES=$(HANDOFF_A)/work/block_$(2)_$(3).tsv CHECK_NETLIST=$(HANDOFF_A)/sma.v CHECK_LIB=$(4) \
	    CHECK_LEF=$(HANDOFF_A)/sma.lef CHECK_RESULT=$(HANDOFF_BAD)/$(1)/model.tsv $(HANDOFF_STA) \
	    signoff/check_handoff_timing.tcl > $(HANDOFF_BAD)/$(1)/model.log 2>&1; then \
	    echo "handoff-bad: the model check passed the case $(1)"; exit 1; fi
	@grep -q "^check_handoff_timing $(2) $(3) FAIL" $(HANDOFF_BAD)/$(1)/model.log
	@echo "$(1): `grep -c '^fault:' $(HANDOFF_BAD)/$(1)/model.log` faults, first `grep -m1 '^fault:' $(HANDOFF_BAD)/$(1)/model.log | cut -c8-`"
	@grep "^model $(2) $(3): " $(HANDOFF_BAD)/$(1)/model.log
endef

.PHONY: handoff-bad
handoff-bad: $(HANDOFF_VIEWS_reva) $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_A)/work/block_$(subst :,_,$(view)).tsv)
	@rm -rf $(HANDOFF_BAD)
	@for case in abstract direction corner mode model spef timer shift revision verdict; do mkdir -p $(HANDOFF_BAD)/$$case; done
	@for case in abstract direction corner mode; do cp $(HANDOFF_A)/sma.lef $(HANDOFF_A)/sma_*.lib $(HANDOFF_BAD)/$$case/; done
	@awk '/^  PIN clk$$/ { pin = 1 } pin && /^ *RECT/ && !moved { $$3 += 5; $$5 += 5; moved = 1 } \
	      /^  PIN up_valid$$/ { valid = 1 } valid && /^ *LAYER Metal3 ;$$/ && !raised { sub(/Metal3/, "TopMetal1"); raised = 1 } \
	      { print }' $(HANDOFF_A)/sma.lef > $(HANDOFF_BAD)/abstract/sma.lef
	@for corner in $(HANDOFF_CORNERS); do \
	    sed -E '/pin\("match_valid"\)/,/direction/ s/direction : output;/direction : input;/' \
	        $(HANDOFF_A)/sma_$$corner.lib > $(HANDOFF_BAD)/direction/sma_$$corner.lib; done
	@sed -e 's/sma_slow/sma_fast/' -e 's/nom_voltage : 1.08;/nom_voltage : 1.32;/' \
	     -e 's/nom_temperature : 125.0;/nom_temperature : -40.0;/' \
	     $(HANDOFF_A)/sma_slow.lib > $(HANDOFF_BAD)/corner/sma_fast.lib
	@sed 's/^library (sma_slow)/library (sma_shift_slow)/' $(HANDOFF_A)/sma_slow.lib > $(HANDOFF_BAD)/mode/sma_shift_slow.lib
	@! cmp -s $(HANDOFF_A)/sma_slow.lib $(HANDOFF_BAD)/mode/sma_shift_slow.lib
	@! cmp -s $(HANDOFF_A)/sma.lef $(HANDOFF_BAD)/abstract/sma.lef
	@! cmp -s $(HANDOFF_A)/sma_slow.lib $(HANDOFF_BAD)/direction/sma_slow.lib
	$(call handoff_bad_check,abstract,pin up_valid on TopMetal1)
	@grep -q "pin clk lies on no edge" $(HANDOFF_BAD)/abstract/check.log
	$(call handoff_bad_check,direction,pin match_valid is input)
	$(call handoff_bad_check,corner,clock to output)
	$(call handoff_bad_check,mode,sma_shift_slow: reset rst_n has recovery or setup arcs from clk)
	$(call handoff_bad_model,model,func,slow,$(HANDOFF_A)/sma_fast.lib)
	@HANDOFF_STEP=timing HANDOFF_CORNER=fast HANDOFF_DIR=$(HANDOFF_BAD)/spef HANDOFF_SPEF=$(HANDOFF_A)/sma_slow.spef \
	    HANDOFF_ODB=$(HANDOFF_A_LAYOUT).odb HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_TIMER="$(HANDOFF_TIMER)" \
	    $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF_BAD)/spef/timing.log 2>&1 || { tail -20 $(HANDOFF_BAD)/spef/timing.log; exit 1; }
	@grep -q "^view sma_fast: parasitics sma_slow.spef" $(HANDOFF_BAD)/spef/timing.log
	$(call handoff_bad_model,spef,func,fast,$(HANDOFF_BAD)/spef/sma_fast.lib)
	@HANDOFF_STEP=timing HANDOFF_CORNER=slow HANDOFF_DIR=$(HANDOFF_BAD)/timer HANDOFF_SPEF=$(HANDOFF_A)/sma_slow.spef \
	    HANDOFF_ODB=$(HANDOFF_A_LAYOUT).odb HANDOFF_SDC=$(HANDOFF_SDC) \
	    $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF_BAD)/timer/timing.log 2>&1 || { tail -20 $(HANDOFF_BAD)/timer/timing.log; exit 1; }
	@! grep -q "timer settings" $(HANDOFF_BAD)/timer/timing.log
	$(call handoff_bad_model,timer,func,slow,$(HANDOFF_BAD)/timer/sma_slow.lib)
	@grep -q "^fault: func slow: hold at up_valid" $(HANDOFF_BAD)/timer/model.log
	$(call handoff_bad_model,shift,shift,slow,$(HANDOFF_A)/sma_slow.lib)
	@awk '/^  PIN match_valid$$/ { pin = 1 } pin && /^ *RECT/ && !moved { $$2 += 0.48; $$4 += 0.48; moved = 1 } { print }' \
	    $(HANDOFF_A)/sma.lef > $(HANDOFF_BAD)/revision/sma.lef
	@! cmp -s $(HANDOFF_A)/sma.lef $(HANDOFF_BAD)/revision/sma.lef
	@if python3 signoff/check_handoff.py pins $(HANDOFF_A)/sma.lef $(HANDOFF_BAD)/revision/sma.lef \
	    > $(HANDOFF_BAD)/revision/pins.log 2>&1; then \
	    echo "handoff-bad: the pin comparison passed a moved pin"; exit 1; fi
	@echo "revision: `grep -m1 '^fault:' $(HANDOFF_BAD)/revision/pins.log | cut -c8-`"
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["verdict"] = "FAIL"; \
	    json.dump(report, open(sys.argv[2], "w"))' build/signoff/sma/report.json $(HANDOFF_BAD)/verdict/report.json
	@if python3 signoff/check_handoff.py verdict $(HANDOFF_BAD)/verdict/report.json sma $(HANDOFF_A_LAYOUT).def \
	    $(HANDOFF_A_LAYOUT).gds $(HANDOFF_BAD)/verdict/signoff.json > $(HANDOFF_BAD)/verdict/verdict.log 2>&1; then \
	    echo "handoff-bad: the verdict passed a failed sign-off"; exit 1; fi
	@grep -q "^fault: signoff: verdict FAIL" $(HANDOFF_BAD)/verdict/verdict.log
	@echo "verdict: `grep -m1 '^fault:' $(HANDOFF_BAD)/verdict/verdict.log | cut -c8-`"
	@mkdir -p $(HANDOFF_BAD)/wiring $(HANDOFF_BAD)/pins
	@awk '/^NETS / { nets = 1 } nets && !raised && sub(/NEW Metal5 \(/, "NEW TopMetal1 (") { raised = 1 } { print }' \
	    $(HANDOFF_A_LAYOUT).def > $(HANDOFF_BAD)/wiring/sma_final_coef.def
	@! cmp -s $(HANDOFF_A_LAYOUT).def $(HANDOFF_BAD)/wiring/sma_final_coef.def
	@DEF_IN=$(HANDOFF_BAD)/wiring/sma_final_coef.def DB_OUT=$(HANDOFF_BAD)/wiring/sma_final_coef.odb \
	    $(HANDOFF_PNR) flow/def_to_db.tcl > $(HANDOFF_BAD)/wiring/def_to_db.log 2>&1
	@if HANDOFF_STEP=abstract HANDOFF_DIR=$(HANDOFF_BAD)/wiring HANDOFF_ODB=$(HANDOFF_BAD)/wiring/sma_final_coef.odb \
	    $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF_BAD)/wiring/abstract.log 2>&1; then \
	    echo "handoff-bad: the abstract was written from a layout with a signal on TopMetal1"; exit 1; fi
	@test ! -e $(HANDOFF_BAD)/wiring/sma.lef
	@echo "wiring: `grep -m1 'has wiring on' $(HANDOFF_BAD)/wiring/abstract.log`"
	@sed '0,/+ PLACED ( \([0-9]*\) 360 ) N ;/s//+ PLACED ( \1 5360 ) N ;/' $(HANDOFF_A_LAYOUT).def > $(HANDOFF_BAD)/pins/sma_final_coef.def
	@! cmp -s $(HANDOFF_A_LAYOUT).def $(HANDOFF_BAD)/pins/sma_final_coef.def
	@if python3 flow/pin_order.py $(HANDOFF_BAD)/pins/sma_final_coef.def $(HANDOFF_BAD)/pins/sma_pins.txt \
	    > $(HANDOFF_BAD)/pins/pin_order.log 2>&1; then \
	    echo "handoff-bad: the pin order passed a pin off the edge"; exit 1; fi
	@echo "pins: `head -1 $(HANDOFF_BAD)/pins/pin_order.log`"
	@echo "handoff-bad: every broken input was refused"
