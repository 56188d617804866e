# ----------------------------------------------------------------
# synth.mk: synthesis with gatesyn
# ----------------------------------------------------------------

LANES   ?= 2
THREADS ?= 8

# RTL files in the order that design.json gives
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SYNTH_SDC    := constraints/sma_func.sdc
SYNTH_INPUTS = $(RTL_FILES) $(sort $(wildcard constraints/*.sdc) $(SYNTH_SDC)) tools/synth.tcl /opt/signoff/sdc.tcl

# The study of other lane counts keeps the main netlist apart.
SYNTH_DIR     := build/synth$(if $(filter-out 2,$(LANES)),/lanes$(LANES))
SYNTH_NETLIST := $(SYNTH_DIR)/sma.v

# ----------------------------------------------------------------
# Content stamp
# ----------------------------------------------------------------

# The stamp is rewritten only when the inputs' content changes, so
# that a new date alone does not start synthesis again.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); \
	   echo "files $(RTL_FILES)"; \
	   echo "lanes $(LANES)"; \
	   gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -rf $@ $(SYNTH_DIR)/stages
	DESIGN_DIR=$(CURDIR)/constraints gatesyn tools/synth.tcl $(SYNTH_DIR) $(LANES) $(THREADS) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt

.PHONY: synth FORCE
synth: $(SYNTH_NETLIST)

FORCE:
