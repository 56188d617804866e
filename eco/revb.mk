# ----------------------------------------------------------------
# revb.mk: rev B sources, patched from rev A
# ----------------------------------------------------------------

REVB_DIR   := build/revb
REVB_SRC   := $(REVB_DIR)/src
REVB_PATCH := eco/revb.patch

# ----------------------------------------------------------------
# Content stamp
# ----------------------------------------------------------------

REVB_INPUTS = $(shell find rtl tb model tests -type f ! -name '*.pyc' | sort) \
              design.json $(REVB_PATCH) eco/revb.mk

$(REVB_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(REVB_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------
# Patched copy and its cases
# ----------------------------------------------------------------

# Every hunk must apply exactly (no fuzz), and a dry run comes first, so
# that a patch which no longer fits rev A stops here with nothing applied.
$(REVB_SRC)/stamp: $(REVB_DIR)/inputs.sha256
	@rm -rf $(REVB_SRC) $(REVB_DIR)/design.json
	@mkdir -p $(REVB_SRC)
	@cp -r rtl tb model tests $(REVB_SRC)/
	@rm -rf $(REVB_SRC)/model/__pycache__
	@patch -p1 -d $(REVB_SRC) --dry-run --batch --fuzz=0 < $(REVB_PATCH) > $(REVB_DIR)/patch.log 2>&1 || \
	    { cat $(REVB_DIR)/patch.log; echo "revb-src: $(REVB_PATCH) does not apply to rev A"; exit 1; }
	@patch -p1 -d $(REVB_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $(REVB_PATCH) > $(REVB_DIR)/patch.log 2>&1 || \
	    { cat $(REVB_DIR)/patch.log; exit 1; }
	@grep "^patching file" $(REVB_DIR)/patch.log
	@cd $(REVB_SRC)/model && python3 gen_cases_revb.py
	@cp $(REVB_DIR)/inputs.sha256 $@

# ----------------------------------------------------------------
# Design description
# ----------------------------------------------------------------

# design.json with the copied sources, model and cases. Every bench run
# names its case file, because the bench runs from the project's root.
define REVB_DESIGN
import json
import sys

source, folder = sys.argv[1], sys.argv[2]
design = json.load(open(source))
copied = ("rtl/", "tb/", "model/", "tests/")

def moved(path):
    return folder + "/" + path if path.startswith(copied) else path

def case_file(plusargs):
    fields = dict(item[1:].split("=", 1) for item in plusargs.split())
    name = fields["test"]
    if name == "random":
        name = "random_" + fields["seed"]
    return plusargs + " +case=" + folder + "/tests/cases/" + name + ".txt"

design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [case_file(plusargs) for plusargs in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
endef
export REVB_DESIGN

$(REVB_DIR)/design.json: $(REVB_SRC)/stamp
	@python3 -c "$$REVB_DESIGN" design.json $(REVB_SRC) > $@.new
	@mv $@.new $@
	@echo "revb-src: $@, $$(ls $(REVB_SRC)/tests/cases | wc -l) case files"

.PHONY: revb-src
revb-src: $(REVB_DIR)/design.json

FORCE:

# ----------------------------------------------------------------
# Synthesis and equivalence of rev B
# ----------------------------------------------------------------

# The patched RTL is synthesized as rev A's is. The sign-off's equiv
# check compares the ECO netlist with this netlist, and the project's
# equivalence step compares it with the patched RTL.
REVB_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVB_DIR)/design.json"))["files"]))')
REVB_SYNTH   := $(REVB_DIR)/synth/sma.v
REVB_ECO_NETLIST ?= $(FLOW_DIR)/sma_revb_coef.v

.PHONY: revb-synth revb-equiv
revb-synth: $(REVB_DIR)/design.json
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(REVB_DIR)/synth RTL_FILES="$(REVB_RTL)"

revb-equiv: coef-synth-revb
	@test -f $(REVB_ECO_NETLIST) || { echo "revb-equiv: $(REVB_ECO_NETLIST) is not built"; exit 1; }
	@$(MAKE) --no-print-directory equiv NETLIST=$(REVB_ECO_NETLIST) SYNTH_DIR=$(COEF_DIR)/revb/synth \
	    SYNTH_NETLIST=$(COEF_DIR)/revb/synth/sma.v RTL_FILES="$(call coef_rtl,revb)" EQUIV_DIR=build/equiv-revb EQUIV_SCAN=1
