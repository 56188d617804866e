# ----------------------------------------------------------------
# sma_revd.mk: rev D, a metal-only change of rev C
# ----------------------------------------------------------------

REVD_DIR     := build/sma_revd
REVD_SRC     := $(REVD_DIR)/src
REVD_PATCHES := eco/revb.patch revc/sma_revc.patch revd/sma_revd.patch
REVD_PERIOD  := $(REVC_PERIOD)
REVD_SDC     := $(REVC_SDC)
REVD_SYNTH   := $(REVD_DIR)/synth/sma.v
REVD_CONFIG  := signoff/sma_revd.toml

# Rev D is written beside rev C's final database, from which it starts.
REVD_DB      := $(REVC_FLOW)/sma_revd_coef.odb
REVD_DEF     := $(REVC_FLOW)/sma_revd_coef.def
REVD_NETLIST := $(REVC_FLOW)/sma_revd_coef.v
REVD_GDS     := $(REVC_FLOW)/sma_revd_coef.gds

# ----------------------------------------------------------------
# Patched copy and its cases
# ----------------------------------------------------------------

# Rev B's, rev C's and rev D's patches apply in turn to a copy of rev
# A's sources, each exactly (no fuzz) and after a dry run.
REVD_INPUTS = $(shell find rtl tb model tests -type f ! -name '*.pyc' | sort) \
              design.json $(REVD_PATCHES)

$(REVD_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(REVD_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVD_SRC)/stamp: $(REVD_DIR)/inputs.sha256
	@rm -rf $(REVD_SRC) $(REVD_DIR)/design.json
	@mkdir -p $(REVD_SRC)
	@cp -r rtl tb model tests $(REVD_SRC)/
	@rm -rf $(REVD_SRC)/model/__pycache__
	@for patch in $(REVD_PATCHES); do \
	    patch -p1 -d $(REVD_SRC) --dry-run --batch --fuzz=0 < $$patch > $(REVD_DIR)/patch.log 2>&1 || \
	        { cat $(REVD_DIR)/patch.log; echo "revd-src: $$patch does not apply"; exit 1; }; \
	    patch -p1 -d $(REVD_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(REVD_DIR)/patch.log 2>&1 || \
	        { cat $(REVD_DIR)/patch.log; exit 1; }; \
	    echo "$$patch:"; sed -n 's/^patching file /  /p' $(REVD_DIR)/patch.log; \
	done
	@cd $(REVD_SRC)/model && python3 gen_cases_revd.py
	@cp $(REVD_DIR)/inputs.sha256 $@

$(REVD_DIR)/design.json: $(REVD_SRC)/stamp grade/design.py
	@python3 grade/design.py design.json $(REVD_SRC) --period $(REVD_PERIOD) --sdc $(REVD_SDC) > $@.new
	@mv $@.new $@
	@echo "revd-src: $@, $$(ls $(REVD_SRC)/tests/cases | wc -l) case files"

REVD_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVD_DIR)/design.json"))["files"]))')

.PHONY: revd-src
revd-src: $(REVD_DIR)/design.json

# ----------------------------------------------------------------
# Synthesis and the ECO stage
# ----------------------------------------------------------------

# The patched RTL is synthesized as rev C's is. Sign-off compares the
# ECO netlist with this netlist, and the project's proof compares it
# with the patched RTL.
REVD_SYNTH_VARS = SYNTH_DIR=$(REVD_DIR)/synth SYNTH_NETLIST=$(REVD_SYNTH) RTL_FILES="$(REVD_RTL)" \
                  SYNTH_SDC=$(REVD_SDC)

.PHONY: revd-synth revd-layout
revd-synth: $(REVD_DIR)/design.json
	@$(MAKE) --no-print-directory synth $(REVD_SYNTH_VARS)

revd-layout: revc-synth $(REVC_PINS)
	@$(MAKE) --no-print-directory eco $(REVC_LAYOUT_VARS) ECO_NAME=revd ECO_SCRIPT=revd/revd.tcl

# ----------------------------------------------------------------
# Sign-off and rev D's own checks
# ----------------------------------------------------------------

REVD_LOOP_SPEF = $(firstword $(wildcard build/signoff/sma_revd/parasitics/slow_1p08V_125C.spef) \
                             $(REVC_FLOW)/sma_revd_slow.spef)

REVD_CHECK_VARS = $(REVC_LAYOUT_VARS) FINAL_NETLIST=$(REVD_NETLIST) FINAL_DEF=$(REVD_DEF) \
                  SYNTH_NETLIST=$(COEF_DIR)/revd/synth/sma.v CTS_DEF=$(REVC_FLOW)/sma_cts.def \
                  SCAN_CHAINS=$(REVC_FLOW)/sma_scan_chains.tsv CHECK_DIR=build/checks-revd \
                  CHECK_RTL="$(call coef_rtl,revd)" SKEW_SDC=$(REVD_SDC) LOOP_SDC=$(REVD_SDC) \
                  LOOP_DEF=$(REVD_DEF) LOOP_SPEF=$(REVD_LOOP_SPEF) CAPTURE_SOURCE=$(REVD_NETLIST) \
                  NAMES_DB=$(REVD_DB) SPARE_LEAVES_DEF=$(REVD_DEF)

# Rev D's routed netlist against its patched RTL
.PHONY: revd-equiv revd-checks revd-signoff
revd-equiv: coef-synth-revd
	@test -f $(REVD_NETLIST) || { echo "revd-equiv: $(REVD_NETLIST) is not built"; exit 1; }
	@$(MAKE) --no-print-directory equiv NETLIST=$(REVD_NETLIST) $(REVD_SYNTH_VARS) $(call coef_synth_vars,revd) \
	    EQUIV_DIR=build/equiv-revd EQUIV_SCAN=1

# Four-state reset, scan shift, skew, spares, loop reserve, the
# captures of the sticky register, of registers behind clock gates and
# of rev D's count flops,
# spare flops on leaves of their own, nets named as instances, the XOR
# against rev C, the bench on copies with a broken count, select or
# tie-break, each revision's cases on the other's routed netlist, the
# slack through the spare cells, and equivalence
REVD_OWN_CHECKS := checks check-loop revd-check-capture check-spare-leaves check-net-names revd-check-xor \
                   revd-bench-broken revd-bench-cross revd-slack

# Captures of the sticky register, of registers behind clock gates with
# rev C's list of gated registers, and of the change's spare flops, on
# rev D's routed netlist. The count is bit 0 first. The compare's
# read_valid takes proposal_valid as its D, and revd_clear_4 is the
# release as the count's bits take it. Round 1 is round_number 0.
REVD_CAPTURE_PLAIN := \
    --register count=spare_237_flop,spare_236_flop,spare_235_flop,spare_248_flop,spare_249_flop,spare_247_flop,spare_234_flop,spare_246_flop \
    --register pulse=spare_088_flop --register pulse_east=spare_250_flop \
    --case 'ripple: count=0x7f pulse_east=1 revd_clear_4=0 -> count=0x80' \
    --case 'from_zero: count=0x00 pulse_east=1 revd_clear_4=0 -> count=0x01' \
    --case 'carry_1: count=0x01 pulse_east=1 revd_clear_4=0 -> count=0x02' \
    --case 'carry_2: count=0x03 pulse_east=1 revd_clear_4=0 -> count=0x04' \
    --case 'carry_3: count=0x07 pulse_east=1 revd_clear_4=0 -> count=0x08' \
    --case 'carry_4: count=0x0f pulse_east=1 revd_clear_4=0 -> count=0x10' \
    --case 'carry_5: count=0x1f pulse_east=1 revd_clear_4=0 -> count=0x20' \
    --case 'carry_6: count=0x3f pulse_east=1 revd_clear_4=0 -> count=0x40' \
    --case 'hold: count=0xff pulse_east=0 revd_clear_4=0 -> count=0xff' \
    --case 'release: count=0xff pulse_east=1 revd_clear_4=1 -> count=0x00' \
    --case 'round_1: pulse=0 u_resolver.u_compare.read_valid/D=1 u_resolver.round_number[1]=0 u_resolver.round_number[0]=0 -> pulse=1' \
    --case 'round_2: pulse=1 u_resolver.u_compare.read_valid/D=1 u_resolver.round_number[1]=0 u_resolver.round_number[0]=1 -> pulse=0' \
    --case 'round_3: pulse=1 u_resolver.u_compare.read_valid/D=1 u_resolver.round_number[1]=1 u_resolver.round_number[0]=0 -> pulse=0' \
    --case 'round_4: pulse=1 u_resolver.u_compare.read_valid/D=1 u_resolver.round_number[1]=1 u_resolver.round_number[0]=1 -> pulse=0' \
    --case 'east: pulse=1 pulse_east=0 -> pulse_east=1'

.PHONY: revd-check-capture
revd-check-capture:
	@$(MAKE) --no-print-directory check-capture $(REVD_CHECK_VARS) CAPTURE_GATED='$(REVC_CAPTURE_GATED)' \
	    CAPTURE_PLAIN="$(REVD_CAPTURE_PLAIN)"

revd-checks: revd-synth coef-synth-revd
	@failed=""; \
	for check in $(REVD_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -k $$check $(REVD_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory revd-equiv || failed="$$failed revd-equiv"; \
	if [ -n "$$failed" ]; then echo "revd-checks: failed:$$failed"; exit 1; fi

revd-signoff: revd-synth
	@failed=""; \
	$(MAKE) --no-print-directory revd-layout coef-synth-revd coef-layout-revd || failed="$$failed revd-build"; \
	signoff run $(REVD_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed sma_revd"; \
	$(MAKE) --no-print-directory revd-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "revd-signoff: failed:$$failed"; exit 1; fi; \
	echo "revd-signoff: rev D signed off, own checks passed"

# Rev D's bench on the patched RTL
.PHONY: ci-revd
ci-revd: coef-src-revd
	signoff run $(REVD_CONFIG) --only lock,design,bench --out build/signoff/ci-revd

# ----------------------------------------------------------------
# Layer XOR against rev C
# ----------------------------------------------------------------

# Rev D's GDS against rev C's below Metal1. The layouts are named as
# files, not as prerequisites, so that the check never rebuilds them.
REVD_XOR_DIR := build/checks-revd/xor
REVD_XOR_REF := $(REVC_FLOW)/sma_final.gds

.PHONY: revd-check-xor revd-check-xor-bad
revd-check-xor:
	@test -f $(REVD_XOR_REF) || { echo "revd-check-xor: $(REVD_XOR_REF) is not built"; exit 1; }
	@test -f $(REVD_GDS) || { echo "revd-check-xor: $(REVD_GDS) is not built"; exit 1; }
	@mkdir -p $(REVD_XOR_DIR)
	@$(XOR_PYTHON) signoff/check_xor.py $(XOR_LAYERS) sma $(REVD_XOR_REF) $(REVD_GDS) > $(REVD_XOR_DIR)/xor.log 2>&1; \
	    status=$$?; grep -v " equal$$" $(REVD_XOR_DIR)/xor.log; exit $$status

# Bad input: rev D's layout with one cell moved by one site
revd-check-xor-bad:
	@test -f $(REVD_XOR_REF) || { echo "revd-check-xor-bad: $(REVD_XOR_REF) is not built"; exit 1; }
	@test -f $(REVD_GDS) || { echo "revd-check-xor-bad: $(REVD_GDS) is not built"; exit 1; }
	@mkdir -p $(REVD_XOR_DIR)
	@$(XOR_PYTHON) signoff/check_xor.py --move-one $(XOR_LAYERS) sma $(REVD_GDS) $(REVD_XOR_DIR)/moved.gds
	@if $(XOR_PYTHON) signoff/check_xor.py $(XOR_LAYERS) sma $(REVD_XOR_REF) $(REVD_XOR_DIR)/moved.gds \
	    > $(REVD_XOR_DIR)/bad.log 2>&1; then echo "revd-check-xor-bad: the XOR passed a moved cell"; exit 1; fi
	@grep "differs\|FAIL" $(REVD_XOR_DIR)/bad.log
	@echo "revd-check-xor-bad: the XOR failed on a moved cell, as it must"

# ----------------------------------------------------------------
# Slack of the change
# ----------------------------------------------------------------

# Setup and hold through the spare flops and the trailer muxes at the
# slow and fast corners, on sign-off's parasitics of rev D's layout
REVD_SLACK_DIR    := build/checks-revd/slack
REVD_SLACK_SPEF   := build/signoff/sma_revd/parasitics
REVD_SLACK_slow   := slow_1p08V_125C
REVD_SLACK_fast   := fast_1p32V_m40C
REVD_SLACK_RUN    := timeout 900 openroad -no_init -no_splash -exit -threads 4

.PHONY: revd-slack
revd-slack:
	@mkdir -p $(REVD_SLACK_DIR)
	@test -f $(REVD_DEF) || { echo "revd-slack: $(REVD_DEF) is not built"; exit 1; }
	@failed=""; for corner in slow fast; do \
	    spef=$(REVD_SLACK_SPEF)/`test $$corner = slow && echo $(REVD_SLACK_slow) || echo $(REVD_SLACK_fast)`.spef; \
	    test -f $$spef || { echo "revd-slack: $$spef is not built (signoff run $(REVD_CONFIG))"; exit 1; }; \
	    CHECK_CORNER=$$corner CHECK_DEF=$(REVD_DEF) CHECK_SDC=$(REVD_SDC) CHECK_SPEF=$$spef \
	        $(REVD_SLACK_RUN) signoff/revd_slack.tcl > $(REVD_SLACK_DIR)/$$corner.log 2>&1; \
	    grep -h "^revd_slack" $(REVD_SLACK_DIR)/$$corner.log; \
	    test "`tail -1 $(REVD_SLACK_DIR)/$$corner.log`" = "revd_slack $$corner PASS" || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "revd-slack: failed:$$failed"; exit 1; fi

# Bad input: the same paths with clk at 6.0 ns, 1.142 ns shorter than
# the slack through the trailer muxes at the slow corner allows
REVD_SLACK_BAD := $(REVD_SLACK_DIR)/bad

.PHONY: revd-slack-bad
revd-slack-bad:
	@mkdir -p $(REVD_SLACK_BAD)
	@cp constraints/sma.sdc $(REVD_SLACK_BAD)/sma.sdc
	@sed 's/^set clk_period      7\.142$$/set clk_period      6.0/' $(REVD_SDC) > $(REVD_SLACK_BAD)/sma_func.sdc
	@test `diff $(REVD_SDC) $(REVD_SLACK_BAD)/sma_func.sdc | grep -c '^>'` -eq 1 || \
	    { echo "revd-slack-bad: the period was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory revd-slack REVD_SDC=$(REVD_SLACK_BAD)/sma_func.sdc \
	    REVD_SLACK_DIR=$(REVD_SLACK_BAD) > $(REVD_SLACK_BAD)/make.log 2>&1; then \
	    echo "revd-slack-bad: the check passed at 6.0 ns"; exit 1; fi
	@grep -h "^revd_slack slow setup.*: -" $(REVD_SLACK_BAD)/make.log
	@echo "revd-slack-bad: the check failed at 6.0 ns, as it must"

# Setup slack at every clock gate's enable on rev D's routed layout
# with its sign-off parasitics at the slow corner
.PHONY: revd-gate-slack
revd-gate-slack:
	@mkdir -p $(RETIME_DIR)
	@test -f $(REVD_SLACK_SPEF)/$(REVD_SLACK_slow).spef || \
	    { echo "revd-gate-slack: rev D's sign-off parasitics are not built (signoff run $(REVD_CONFIG))"; exit 1; }
	@RETIME_DEF=$(REVD_DEF) RETIME_SDC=$(REVD_SDC) RETIME_SPEF=$(REVD_SLACK_SPEF)/$(REVD_SLACK_slow).spef \
	    openroad -no_init -no_splash -exit -threads 4 flow/gate_slack.tcl > $(RETIME_DIR)/gates_revd.log 2>&1 || \
	    { tail -20 $(RETIME_DIR)/gates_revd.log; exit 1; }
	@test -n "$(CHECK_WARNINGS_KNOWN)" || { echo "revd-gate-slack: no list of known warnings"; exit 1; }
	@if grep "^\[WARNING" $(RETIME_DIR)/gates_revd.log | grep -q -v "$(CHECK_WARNINGS_KNOWN)"; then \
	    echo "revd-gate-slack: warnings in reading the layout or parasitics"; exit 1; fi
	@grep "^gate" $(RETIME_DIR)/gates_revd.log

# ----------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------

# Rev D's layout with the spare cells of the change and their wires.
# The DEF is named as a file, so that the picture never rebuilds it.
REVD_PICTURE     := runs/sma_revd_layout.png
REVD_PICTURE_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                    $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)
REVD_PICTURE_RUN := QT_QPA_PLATFORM=offscreen $(or $(PYTHON_EXE),python3) revd/picture.py

.PHONY: revd-picture revd-picture-bad
revd-picture:
	@test -f $(REVD_DEF) || { echo "revd-picture: $(REVD_DEF) is not built"; exit 1; }
	@mkdir -p $(REVD_DIR)
	@$(REVD_PICTURE_RUN) $(REVD_DEF) $(REVD_PICTURE) $(REVD_PICTURE_LEF) > $(REVD_DIR)/picture.log 2>&1 || \
	    { cat $(REVD_DIR)/picture.log; exit 1; }
	@tail -1 $(REVD_DIR)/picture.log

# Bad input: rev C's layout, which has no revd_* net
revd-picture-bad:
	@test -f $(REVC_FLOW)/sma_final.def || { echo "revd-picture-bad: $(REVC_FLOW)/sma_final.def is not built"; exit 1; }
	@mkdir -p $(REVD_DIR)/picture-bad
	@if $(REVD_PICTURE_RUN) $(REVC_FLOW)/sma_final.def $(REVD_DIR)/picture-bad/sma_final.png $(REVD_PICTURE_LEF) \
	    > $(REVD_DIR)/picture-bad/picture.log 2>&1; then echo "revd-picture-bad: rev C's layout was drawn"; exit 1; fi
	@grep "^picture: no spare cell" $(REVD_DIR)/picture-bad/picture.log
	@echo "revd-picture-bad: the picture stopped on rev C's layout, as it must"

# ----------------------------------------------------------------
# Spares left
# ----------------------------------------------------------------

# Reach of the free spares of each type on rev D's layout, a report
# for a later change
.PHONY: revd-spare-reach
revd-spare-reach:
	@test -f $(REVD_DEF) -a -f $(REVD_NETLIST) || { echo "revd-spare-reach: rev D's layout is not built"; exit 1; }
	python3 revd/spare_reach.py $(REVD_DEF) $(REVD_NETLIST)
