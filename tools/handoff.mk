# ----------------------------------------------------------------
# handoff.mk: views of the routed block for the chip top
# ----------------------------------------------------------------

# Included after pnr.mk and route.mk, whose tool, folders and
# environment it uses. The views are written with laypnr and checked
# with OpenROAD, as the chip top reads them.

HANDOFF_DIR     := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CPUS    ?= 0-3
HANDOFF_PNR     := taskset -c $(HANDOFF_CPUS) $(PNR) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_STA     := taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_CORNERS := slow typ fast
HANDOFF_SDC     := constraints/sma_func.sdc

# The routed block. Its SPEF is written beside the final database by
# the finish stage, under no rule of its own, so rules name the
# database instead.
HANDOFF_FROM := $(FLOW_DIR)/sma_final
HANDOFF_ENV  := HANDOFF_ODB=$(HANDOFF_FROM).odb HANDOFF_SPEF=$(HANDOFF_FROM).spef HANDOFF_SDC=$(HANDOFF_SDC)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,sma.gds sma.lef $(HANDOFF_CORNERS:%=sma_%.lib) sma.v sma.spef \
                 sdc/sma_func.sdc sdc/sma_shift.sdc sdc/sma.sdc sma_pins.txt)

# ----------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------

# As in pnr.mk, a stamp of the inputs' content starts a step again,
# not a new date, and a failed step leaves no view behind.
$(HANDOFF_DIR)/abstract.sha256: $(HANDOFF_FROM).odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/handoff.tcl flow/settings.tcl $(HANDOFF_FROM).odb; $(PNR) -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/sma.lef: $(HANDOFF_DIR)/abstract.sha256
	@echo "handoff abstract"
	@rm -f $@
	@HANDOFF_STEP=abstract HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_ENV) $(HANDOFF_PNR) flow/handoff.tcl \
	    > $(HANDOFF_DIR)/abstract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/abstract.log; rm -f $@; exit 1; }
	@grep -h "^abstract:" $(HANDOFF_DIR)/abstract.log

# One session a corner, with that corner's libraries and parasitics
#   $(1) corner
define handoff_view
$(HANDOFF_DIR)/timing_$(1).sha256: $(HANDOFF_FROM).odb FORCE
	@mkdir -p $$(@D)
	@{ sha256sum flow/handoff.tcl flow/settings.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl \
	       $(HANDOFF_FROM).odb $(HANDOFF_FROM).spef \
	       $(wildcard $(HANDOFF_KIT)/sg13g2_stdcell/lib/*_$(1)_*.lib $(HANDOFF_KIT)/sg13g2_sram/lib/*_$(1)_*.lib); \
	   $(PNR) -version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_DIR)/sma_$(1).lib: $(HANDOFF_DIR)/timing_$(1).sha256
	@echo "handoff timing view $(1)"
	@rm -f $$@
	@HANDOFF_STEP=timing HANDOFF_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_ENV) $(HANDOFF_PNR) flow/handoff.tcl \
	    > $(HANDOFF_DIR)/timing_$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/timing_$(1).log; rm -f $$@; exit 1; }
	@grep -h "^view \|^worst slack\|^\[WARNING" $(HANDOFF_DIR)/timing_$(1).log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner))))

# ----------------------------------------------------------------
# Copies and pin order
# ----------------------------------------------------------------

# Rewritten only where the content differs
define handoff_copy
	@mkdir -p $(@D)
	@cmp -s $(1) $@ || cp $(1) $@
endef

$(HANDOFF_DIR)/sma.gds: $(HANDOFF_FROM).gds FORCE
	$(call handoff_copy,$<)

$(HANDOFF_DIR)/sma.v: $(HANDOFF_FROM).odb FORCE
	$(call handoff_copy,$(HANDOFF_FROM).v)

$(HANDOFF_DIR)/sma.spef: $(HANDOFF_FROM).odb FORCE
	$(call handoff_copy,$(HANDOFF_FROM).spef)

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc FORCE
	$(call handoff_copy,$<)

$(HANDOFF_DIR)/sma_pins.txt: $(HANDOFF_FROM).def FORCE
	@mkdir -p $(@D)
	@python3 flow/pin_order.py $< $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------
# Targets
# ----------------------------------------------------------------

.PHONY: handoff handoff-check handoff-bad
handoff: handoff-check
	@printf '%s\n' \
	    "sma.gds         layout of the routed block" \
	    "sma.lef         abstract: outline, pins, obstructions on Metal1 to TopMetal1" \
	    "sma_slow.lib    timing model, slow corner (1.08 V, 125 C), wire capacitance 1.12 times nominal" \
	    "sma_typ.lib     timing model, typical corner (1.20 V, 25 C), nominal wires" \
	    "sma_fast.lib    timing model, fast corner (1.32 V, -40 C, SRAMs at -55 C), wire capacitance 0.88 times nominal" \
	    "sma.v           netlist of the routed block, scan included, fill cells left out" \
	    "sma.spef        parasitics of the routed block at nominal RC, the typical corner" \
	    "sdc/            constraints of the modes func and shift, with sma.sdc that both source" \
	    "sma_pins.txt    pin order along each edge" > $(HANDOFF_DIR)/views.txt
	@cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS:$(HANDOFF_DIR)/%=%) > sha256.txt
	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS:$(HANDOFF_DIR)/%=%) | awk '{ printf "%-18s %10d bytes\n", $$NF, $$5 }'

handoff-check: $(HANDOFF_VIEWS)
	@HANDOFF_STEP=check HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NETLIST=$(HANDOFF_DIR)/sma.v $(HANDOFF_STA) flow/handoff.tcl \
	    > $(HANDOFF_DIR)/check.log 2>&1; status=$$?; \
	    grep -h "^netlist:\|^abstract:\|view:\|^clock to output\|^fault:\|^handoff check\|^Error" $(HANDOFF_DIR)/check.log; \
	    test $$status -eq 0 && test "`tail -1 $(HANDOFF_DIR)/check.log`" = "handoff check PASS"

# ----------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------

# The checks must stop on each of five broken inputs, made here from
# the views and the layout: a pin moved off its edge and another put
# on TopMetal1 in the abstract, an output turned into an input in every
# timing view, the slow view renamed as the fast one, a signal wire on
# TopMetal1, and a pin off the die edge in the DEF.
HANDOFF_BAD := $(HANDOFF_DIR)/bad

#   $(1) case   $(2) text that the check's log must hold
define handoff_bad_check
	@if HANDOFF_STEP=check HANDOFF_DIR=$(HANDOFF_BAD)/$(1) HANDOFF_NETLIST=$(HANDOFF_DIR)/sma.v $(HANDOFF_STA) \
	    flow/handoff.tcl > $(HANDOFF_BAD)/$(1)/check.log 2>&1; then \
	    echo "handoff-bad: the check passed the case $(1)"; exit 1; fi
	@grep -q "$(2)" $(HANDOFF_BAD)/$(1)/check.log
	@echo "$(1): `grep -c '^fault:' $(HANDOFF_BAD)/$(1)/check.log` faults, first `grep -m1 '^fault:' $(HANDOFF_BAD)/$(1)/check.log | cut -c8-`"
endef

handoff-bad: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_BAD)
	@for case in abstract direction corner; do \
	    mkdir -p $(HANDOFF_BAD)/$$case && cp $(HANDOFF_DIR)/sma.lef $(HANDOFF_DIR)/sma_*.lib $(HANDOFF_BAD)/$$case/; done
	@awk '/^  PIN clk$$/ { pin = 1 } pin && /^ *RECT/ && !moved { $$3 += 5; $$5 += 5; moved = 1 } \
	      /^  PIN up_valid$$/ { valid = 1 } valid && /^ *LAYER Metal3 ;$$/ && !raised { sub(/Metal3/, "TopMetal1"); raised = 1 } \
	      { print }' $(HANDOFF_DIR)/sma.lef > $(HANDOFF_BAD)/abstract/sma.lef
	@for corner in $(HANDOFF_CORNERS); do \
	    sed -E '/pin\("match_valid"\)/,/direction/ s/direction : output;/direction : input;/' \
	        $(HANDOFF_DIR)/sma_$$corner.lib > $(HANDOFF_BAD)/direction/sma_$$corner.lib; done
	@sed -e 's/sma_slow/sma_fast/' -e 's/nom_voltage : 1.08;/nom_voltage : 1.32;/' \
	     -e 's/nom_temperature : 125.0;/nom_temperature : -40.0;/' \
	     $(HANDOFF_DIR)/sma_slow.lib > $(HANDOFF_BAD)/corner/sma_fast.lib
	@! cmp -s $(HANDOFF_DIR)/sma.lef $(HANDOFF_BAD)/abstract/sma.lef
	@! cmp -s $(HANDOFF_DIR)/sma_slow.lib $(HANDOFF_BAD)/direction/sma_slow.lib
	$(call handoff_bad_check,abstract,pin up_valid on TopMetal1)
	@grep -q "pin clk lies on no edge" $(HANDOFF_BAD)/abstract/check.log
	$(call handoff_bad_check,direction,pin match_valid is input)
	$(call handoff_bad_check,corner,clock to output)
	@mkdir -p $(HANDOFF_BAD)/wiring $(HANDOFF_BAD)/pins
	@awk '/^NETS / { nets = 1 } nets && !raised && sub(/NEW Metal5 \(/, "NEW TopMetal1 (") { raised = 1 } { print }' \
	    $(HANDOFF_FROM).def > $(HANDOFF_BAD)/wiring/sma_final.def
	@! cmp -s $(HANDOFF_FROM).def $(HANDOFF_BAD)/wiring/sma_final.def
	@DEF_IN=$(HANDOFF_BAD)/wiring/sma_final.def DB_OUT=$(HANDOFF_BAD)/wiring/sma_final.odb \
	    $(HANDOFF_PNR) flow/def_to_db.tcl > $(HANDOFF_BAD)/wiring/def_to_db.log 2>&1
	@if HANDOFF_STEP=abstract HANDOFF_DIR=$(HANDOFF_BAD)/wiring HANDOFF_ODB=$(HANDOFF_BAD)/wiring/sma_final.odb \
	    $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF_BAD)/wiring/abstract.log 2>&1; then \
	    echo "handoff-bad: the abstract was written from a layout with a signal on TopMetal1"; exit 1; fi
	@test ! -e $(HANDOFF_BAD)/wiring/sma.lef
	@echo "wiring: `grep -m1 'has wiring on' $(HANDOFF_BAD)/wiring/abstract.log`"
	@sed '0,/+ PLACED ( \([0-9]*\) 360 ) N ;/s//+ PLACED ( \1 5360 ) N ;/' $(HANDOFF_FROM).def > $(HANDOFF_BAD)/pins/sma_final.def
	@! cmp -s $(HANDOFF_FROM).def $(HANDOFF_BAD)/pins/sma_final.def
	@if python3 flow/pin_order.py $(HANDOFF_BAD)/pins/sma_final.def $(HANDOFF_BAD)/pins/sma_pins.txt \
	    > $(HANDOFF_BAD)/pins/pin_order.log 2>&1; then \
	    echo "handoff-bad: the pin order passed a pin off the edge"; exit 1; fi
	@echo "pins: `head -1 $(HANDOFF_BAD)/pins/pin_order.log`"
	@echo "handoff-bad: every broken input was refused"
