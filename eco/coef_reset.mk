# ----------------------------------------------------------------
# coef_reset.mk: coefficient memory controls cleared at clk edges
# ----------------------------------------------------------------

# Every design takes the same change. Its sources are its own patched
# copy with the change's patch applied, in build/coef/<design>, and its
# layout is its signed-off layout edited by eco/coef_reset.tcl in the
# ECO stage, written beside it as sma_<input>_coef.*. Rev A's sources,
# scripts and layout stay as they are.
COEF_DIR     := build/coef
COEF_SCRIPT  := eco/coef_reset.tcl
COEF_DESIGNS := reva revb g160 revc revd l1 l1b

# Patched copy that each design starts from, and the change's patch
COEF_FROM_reva := .
COEF_FROM_revb := $(REVB_SRC)
COEF_FROM_g160 := $(G160_SRC)
COEF_FROM_revc := $(REVC_SRC)
COEF_FROM_revd := $(REVD_SRC)
COEF_FROM_l1   := $(L1_SRC)
COEF_FROM_l1b  := $(L1B_SRC)

COEF_JSON_reva := design.json
COEF_JSON_revb := $(REVB_DIR)/design.json
COEF_JSON_g160 := $(G160_DIR)/design.json
COEF_JSON_revc := $(REVC_DIR)/design.json
COEF_JSON_revd := $(REVD_DIR)/design.json
COEF_JSON_l1   := $(L1_DIR)/design.json
COEF_JSON_l1b  := $(L1B_DIR)/design.json

COEF_PATCH_reva := eco/coef_reset.patch
COEF_PATCH_revb := eco/coef_reset.patch
COEF_PATCH_g160 := eco/coef_reset.patch
COEF_PATCH_revc := eco/coef_reset_revc.patch
COEF_PATCH_revd := eco/coef_reset_revc.patch
COEF_PATCH_l1   := eco/coef_reset_revc.patch
COEF_PATCH_l1b  := eco/coef_reset_revc.patch

# Synthesis of the changed sources, as each design's own
COEF_SDC_reva   := constraints/sma_func.sdc
COEF_SDC_revb   := constraints/sma_func.sdc
COEF_SDC_g160   := $(G160_SDC)
COEF_SDC_revc   := $(REVC_SDC)
COEF_SDC_revd   := $(REVD_SDC)
COEF_SDC_l1     := $(L1_SDC)
COEF_SDC_l1b    := $(L1_SDC)
COEF_LANES_l1   := $(L1_LANES)
COEF_LANES_l1b  := $(L1_LANES)

# Layout: flow folder, the stage it starts from, and the design's variables
COEF_FLOW_reva  := $(FLOW_DIR)
COEF_FLOW_revb  := $(FLOW_DIR)
COEF_FLOW_g160  := $(G160_FLOW)
COEF_FLOW_revc  := $(REVC_FLOW)
COEF_FLOW_revd  := $(REVC_FLOW)
COEF_FLOW_l1    := $(L1_FLOW)
COEF_FLOW_l1b   := $(L1_FLOW)
COEF_INPUT_reva := final
COEF_INPUT_revb := revb
COEF_INPUT_g160 := final
COEF_INPUT_revc := final
COEF_INPUT_revd := revd
COEF_INPUT_l1   := closure
COEF_INPUT_l1b  := $(L1B_NAME)
COEF_VARS_reva   =
COEF_VARS_revb   =
COEF_VARS_g160   = $(G160_LAYOUT_VARS)
COEF_VARS_revc   = $(REVC_LAYOUT_VARS)
COEF_VARS_revd   = $(REVC_LAYOUT_VARS)
COEF_VARS_l1     = $(L1_LAYOUT_VARS)
COEF_VARS_l1b    = $(L1_LAYOUT_VARS)
COEF_BEFORE_reva := layout
COEF_BEFORE_revb := revb-layout
COEF_BEFORE_g160 := g160-layout
COEF_BEFORE_revc := revc-layout
COEF_BEFORE_revd := revd-layout
COEF_BEFORE_l1   := l1-eco
COEF_BEFORE_l1b  := l1b-layout

# The layout of a design with the change, without suffix
coef_layout = $(COEF_FLOW_$(1))/sma_$(COEF_INPUT_$(1))_coef

# ----------------------------------------------------------------
# Sources
# ----------------------------------------------------------------

# design.json with the copied sources; paths under the copied folder
# move to the new one, and rev A's cases are named as every copy's are.
define COEF_DESIGN_JSON
import json
import sys

source, origin, folder = sys.argv[1], sys.argv[2], sys.argv[3]
copied = ("rtl/", "tb/", "model/", "tests/")

def moved(path):
    if origin == ".":
        return folder + "/" + path if path.startswith(copied) else path
    return folder + path[len(origin):] if path.startswith(origin + "/") else path

def case_file(plusargs):
    words = ["+case=" + moved(word[len("+case="):]) if word.startswith("+case=") else word
             for word in plusargs.split()]
    if origin == "." and not any(word.startswith("+case=") for word in words):
        fields = dict(word[1:].split("=", 1) for word in words)
        name = fields["test"] if fields["test"] != "random" else "random_" + fields["seed"]
        words.append("+case=" + folder + "/tests/cases/" + name + ".txt")
    return " ".join(words)

design = json.load(open(source))
design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [case_file(plusargs) for plusargs in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
endef
export COEF_DESIGN_JSON

# The copy is made again whenever the origin's content or the patch
# changes. Every hunk must apply without fuzz.
define coef_sources
$(COEF_DIR)/$(1)/inputs.sha256: $(COEF_JSON_$(1)) FORCE
	@mkdir -p $$(@D)
	@{ find $(addprefix $(COEF_FROM_$(1))/,rtl tb model tests) -type f ! -name '*.pyc' | sort | xargs sha256sum; \
	   sha256sum $(COEF_JSON_$(1)) $(COEF_PATCH_$(1)) eco/coef_reset.mk; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(COEF_DIR)/$(1)/design.json: $(COEF_DIR)/$(1)/inputs.sha256
	@rm -rf $(COEF_DIR)/$(1)/src $$@
	@mkdir -p $(COEF_DIR)/$(1)/src
	@cp -r $(addprefix $(COEF_FROM_$(1))/,rtl tb model tests) $(COEF_DIR)/$(1)/src/
	@rm -rf $(COEF_DIR)/$(1)/src/model/__pycache__
	@patch -p1 -d $(COEF_DIR)/$(1)/src --dry-run --batch --fuzz=0 < $(COEF_PATCH_$(1)) > $(COEF_DIR)/$(1)/patch.log 2>&1 || \
	    { cat $(COEF_DIR)/$(1)/patch.log; echo "coef-src $(1): $(COEF_PATCH_$(1)) does not apply"; exit 1; }
	@patch -p1 -d $(COEF_DIR)/$(1)/src --batch --fuzz=0 --no-backup-if-mismatch < $(COEF_PATCH_$(1)) \
	    > $(COEF_DIR)/$(1)/patch.log 2>&1 || { cat $(COEF_DIR)/$(1)/patch.log; exit 1; }
	@python3 -c "$$$$COEF_DESIGN_JSON" $(COEF_JSON_$(1)) $(COEF_FROM_$(1)) $(COEF_DIR)/$(1)/src > $$@.new
	@mv $$@.new $$@
	@echo "coef-src $(1): $(COEF_PATCH_$(1)) applied to a copy of $(COEF_FROM_$(1))"
endef
$(foreach design,$(COEF_DESIGNS),$(eval $(call coef_sources,$(design))))

# Synthesis variables of the changed sources, appended after a design's
# own so that they take its place in the proof
coef_synth_vars = SYNTH_DIR=$(COEF_DIR)/$(1)/synth SYNTH_NETLIST=$(COEF_DIR)/$(1)/synth/sma.v \
                  RTL_FILES="$(call coef_rtl,$(1))"

coef_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COEF_DIR)/$(1)/design.json"))["files"]))')

# ----------------------------------------------------------------
# Targets of each design
# ----------------------------------------------------------------

# coef-src-D, coef-synth-D, coef-layout-D for each design D
define coef_targets
.PHONY: coef-src-$(1) coef-synth-$(1) coef-layout-$(1) coef-cone-$(1)
coef-src-$(1): $(COEF_DIR)/$(1)/design.json

coef-synth-$(1): $(COEF_DIR)/$(1)/design.json
	@$$(MAKE) --no-print-directory synth SYNTH_DIR=$(COEF_DIR)/$(1)/synth SYNTH_NETLIST=$(COEF_DIR)/$(1)/synth/sma.v \
	    RTL_FILES="$$(call coef_rtl,$(1))" SYNTH_SDC=$(COEF_SDC_$(1)) $(if $(COEF_LANES_$(1)),LANES=$(COEF_LANES_$(1)))

coef-layout-$(1): $(COEF_BEFORE_$(1))
	@$$(MAKE) --no-print-directory eco $(COEF_VARS_$(1)) ECO_NAME=$(COEF_INPUT_$(1))_coef \
	    ECO_INPUT=$(COEF_INPUT_$(1)) ECO_SCRIPT=$(COEF_SCRIPT)

coef-cone-$(1):
	@test -f $(call coef_layout,$(1)).v || { echo "coef-cone $(1): $(call coef_layout,$(1)).v is not built"; exit 1; }
	@python3 signoff/coef_cone.py $(call coef_layout,$(1)).v $$(COEF_LEF)
endef
$(foreach design,$(COEF_DESIGNS),$(eval $(call coef_targets,$(design))))

# ----------------------------------------------------------------
# Cone check
# ----------------------------------------------------------------

# Pin directions of the cells and memories, from the kit's views
COEF_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(foreach master,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
                RM_IHPSG13_2P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)

# Every design's changed layout passes, and the derivative's and its
# rev B's layouts before the change must fail.
.PHONY: coef-cone coef-cone-bad
coef-cone: $(addprefix coef-cone-,$(COEF_DESIGNS))

coef-cone-bad:
	@for layout in $(L1_FLOW)/sma_closure $(L1_FLOW)/sma_$(L1B_NAME); do \
	    test -f $$layout.v || { echo "coef-cone-bad: $$layout.v is not built"; exit 1; }; \
	    if python3 signoff/coef_cone.py $$layout.v $(COEF_LEF) > $(COEF_DIR)/cone_bad.log 2>&1; then \
	        echo "coef-cone-bad: the check passed $$layout.v"; exit 1; fi; \
	    grep "FAIL" $(COEF_DIR)/cone_bad.log; \
	done

# ----------------------------------------------------------------
# Bench of the memory controls at a core reset
# ----------------------------------------------------------------

# The bench passes on every design's changed sources, with the held-word
# case required from rev C on, and fails on rev A's released RTL, on the
# derivative's sources before the change and on a held flag cleared
# asynchronously.
.PHONY: coef-tests coef-tests-bad
coef-tests: $(addprefix $(COEF_DIR)/,$(addsuffix /design.json,$(COEF_DESIGNS)))
	@failed=""; \
	for design in $(COEF_DESIGNS); do \
	    echo "coef-tests $$design:"; \
	    held=; case $$design in revc|revd|l1|l1b) held=COEF_TEST_HELD_WORD=1;; esac; \
	    $(MAKE) --no-print-directory coef-reset-test COEF_TEST_DIR=$(COEF_DIR)/$$design/test $$held \
	        COEF_TEST_RTL="`python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	            $(COEF_DIR)/$$design/design.json`" || failed="$$failed $$design"; \
	done; \
	if [ -n "$$failed" ]; then echo "coef-tests: failed:$$failed"; exit 1; fi

# The third input is rev C's changed sources with the held flag cleared
# asynchronously again, which only the held-word case can catch.
coef-tests-bad: $(L1_DIR)/design.json $(COEF_DIR)/revc/design.json
	@$(MAKE) --no-print-directory coef-reset-test-bad COEF_BAD_DIR=$(COEF_DIR)/bad-reva
	@$(MAKE) --no-print-directory coef-reset-test-bad COEF_BAD_DIR=$(COEF_DIR)/bad-l1 COEF_BAD_RTL="$(L1_RTL)"
	@rm -rf $(COEF_DIR)/bad-held && mkdir -p $(COEF_DIR)/bad-held
	@cp -r $(COEF_DIR)/revc/src/rtl $(COEF_DIR)/bad-held/
	@perl -0pi -e 's/always_ff \@\(posedge clk\)\n    if \(!rst_n\)\n      held_valid/always_ff \@(posedge clk or negedge rst_n)\n    if (!rst_n)\n      held_valid/ or die "no held flag\n"' \
	    $(COEF_DIR)/bad-held/rtl/sma_lane.sv
	@$(MAKE) --no-print-directory coef-reset-test-bad COEF_BAD_DIR=$(COEF_DIR)/bad-held/run COEF_TEST_HELD_WORD=1 \
	    COEF_BAD_RTL="$(patsubst $(COEF_DIR)/revc/src/%,$(COEF_DIR)/bad-held/%,$(call coef_rtl,revc))"
	@grep -q "FAIL case 3 fall" $(COEF_DIR)/bad-held/run/run.log || \
	    { echo "coef-tests-bad: the held-word case did not fail on an asynchronous held flag"; exit 1; }
	@echo "coef-tests-bad: the held-word case fails on an asynchronous held flag"

# Every own check of the change, in make signoff
.PHONY: coef-checks
coef-checks:
	@failed=""; \
	for check in coef-tests coef-tests-bad coef-cone coef-cone-bad; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "coef-checks: failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------
# Picture
# ----------------------------------------------------------------

# The change's spare cells and wires on rev A's layout
COEF_PICTURE     := runs/sma_coef_reset_layout.png
COEF_PICTURE_RUN := QT_QPA_PLATFORM=offscreen $(or $(PYTHON_EXE),python3) eco/coef_reset_picture.py

.PHONY: coef-picture
coef-picture:
	@test -f $(FINAL_DEF) || { echo "coef-picture: $(FINAL_DEF) is not built"; exit 1; }
	@mkdir -p $(COEF_DIR)
	@$(COEF_PICTURE_RUN) $(FINAL_DEF) $(COEF_DIR)/picture.png $(REVD_PICTURE_LEF) > $(COEF_DIR)/picture.log 2>&1 || \
	    { cat $(COEF_DIR)/picture.log; exit 1; }
	@convert $(COEF_DIR)/picture.png -colors 32 PNG8:$(COEF_PICTURE)
	@tail -1 $(COEF_DIR)/picture.log

# Bad input: rev A's layout before the change, which has no such net
.PHONY: coef-picture-bad
coef-picture-bad:
	@test -f $(FLOW_DIR)/sma_final.def || { echo "coef-picture-bad: $(FLOW_DIR)/sma_final.def is not built"; exit 1; }
	@if $(COEF_PICTURE_RUN) $(FLOW_DIR)/sma_final.def $(COEF_DIR)/picture_bad.png $(REVD_PICTURE_LEF) \
	    > $(COEF_DIR)/picture_bad.log 2>&1; then echo "coef-picture-bad: drew a layout without the change"; exit 1; fi
	@tail -1 $(COEF_DIR)/picture_bad.log
