# ----------------------------------------------------------------
# sma_1lane_revb.mk: rev B of the one-lane derivative
# ----------------------------------------------------------------

L1B_DIR     := build/sma_1lane_revb
L1B_SRC     := $(L1B_DIR)/src
L1B_PATCHES := $(L1_PATCHES) eco/sma_1lane_revb.patch
L1B_SYNTH   := $(L1B_DIR)/synth/sma.v
L1B_CONFIG  := signoff/sma_1lane_revb.toml
L1B_SCRIPT  := eco/sma_1lane_revb.tcl

# The change is cut into the derivative's signed-off layout, the one
# its closure stage writes, and is written beside it.
L1B_INPUT   := closure
L1B_NAME    := 1lane_revb
L1B_DB      := $(L1_FLOW)/sma_$(L1B_NAME)_coef.odb
L1B_DEF     := $(L1_FLOW)/sma_$(L1B_NAME)_coef.def
L1B_NETLIST := $(L1_FLOW)/sma_$(L1B_NAME)_coef.v
L1B_GDS     := $(L1_FLOW)/sma_$(L1B_NAME)_coef.gds

# ----------------------------------------------------------------
# Patched copy and its cases
# ----------------------------------------------------------------

# The derivative's four patches and this one apply in turn to a copy
# of rev A's sources, each exactly (no fuzz) and after a dry run.
L1B_INPUTS = $(shell find rtl tb model tests -type f ! -name '*.pyc' | sort) \
             design.json $(L1B_PATCHES)

$(L1B_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(L1B_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(L1B_SRC)/stamp: $(L1B_DIR)/inputs.sha256
	@rm -rf $(L1B_SRC) $(L1B_DIR)/design.json
	@mkdir -p $(L1B_SRC)
	@cp -r rtl tb model tests $(L1B_SRC)/
	@rm -rf $(L1B_SRC)/model/__pycache__
	@for patch in $(L1B_PATCHES); do \
	    patch -p1 -d $(L1B_SRC) --dry-run --batch --fuzz=0 < $$patch > $(L1B_DIR)/patch.log 2>&1 || \
	        { cat $(L1B_DIR)/patch.log; echo "l1b-src: $$patch does not apply"; exit 1; }; \
	    patch -p1 -d $(L1B_SRC) --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(L1B_DIR)/patch.log 2>&1 || \
	        { cat $(L1B_DIR)/patch.log; exit 1; }; \
	    echo "$$patch:"; sed -n 's/^patching file /  /p' $(L1B_DIR)/patch.log; \
	done
	@grep -q "^  parameter int LANES = $(L1_LANES)$$" $(L1B_SRC)/rtl/sma.sv || \
	    { echo "l1b-src: the copy's top does not default to LANES = $(L1_LANES)"; exit 1; }
	@cd $(L1B_SRC)/model && python3 gen_cases_1lane_revb.py > ../../cases.log
	@cp $(L1B_DIR)/inputs.sha256 $@

$(L1B_DIR)/design.json: $(L1B_SRC)/stamp grade/design.py
	@python3 grade/design.py design.json $(L1B_SRC) --period $(L1_PERIOD) --sdc $(L1_SDC) > $@.new
	@mv $@.new $@
	@echo "l1b-src: $@, $$(ls $(L1B_SRC)/tests/cases | wc -l) case files"

L1B_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L1B_DIR)/design.json"))["files"]))')

.PHONY: l1b-src
l1b-src: $(L1B_DIR)/design.json

# ----------------------------------------------------------------
# Synthesis and the ECO stage
# ----------------------------------------------------------------

# The patched RTL is synthesized at LANES = 1, as the derivative's is.
# Sign-off compares the ECO netlist with this netlist, and the
# project's proof compares it with the patched RTL.
L1B_SYNTH_VARS = SYNTH_DIR=$(L1B_DIR)/synth SYNTH_NETLIST=$(L1B_SYNTH) RTL_FILES="$(L1B_RTL)" \
                 SYNTH_SDC=$(L1_SDC) LANES=$(L1_LANES)
L1B_ECO_VARS   = $(L1_LAYOUT_VARS) ECO_NAME=$(L1B_NAME) ECO_SCRIPT=$(L1B_SCRIPT) ECO_INPUT=$(L1B_INPUT)

.PHONY: l1b-synth l1b-layout
l1b-synth: $(L1B_DIR)/design.json
	@$(MAKE) --no-print-directory synth $(L1B_SYNTH_VARS)

l1b-layout: l1-eco
	@$(MAKE) --no-print-directory eco $(L1B_ECO_VARS)

# The same ECO from the route stage's final layout, which lacks the
# closure stage's repairs: the bad input of the XOR, and a run of the
# configuration's [frozen] table against a layout it must not accept
L1B_FINAL_NAME := 1lane_revb_from_final

.PHONY: l1b-layout-from-final
l1b-layout-from-final: l1-eco
	@$(MAKE) --no-print-directory eco $(L1B_ECO_VARS) ECO_NAME=$(L1B_FINAL_NAME) ECO_INPUT=final

# ----------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------

# The derivative's checks run on rev B by naming rev B's layout,
# netlist, RTL and folders in place of the derivative's.
L1B_CHECK_DIR    := build/checks-1lane-revb
L1B_SIGNOFF_SPEF := build/signoff/sma_1lane_revb/parasitics/slow_1p08V_125C.spef
L1B_AS_L1         = L1_DEF=$(L1B_DEF) L1_SYNTH=$(L1B_SYNTH) L1_RTL="$(L1B_RTL)" L1_CHECK_DIR=$(L1B_CHECK_DIR) \
                    L1_CHECK_RTL="$(call coef_rtl,l1b)" \
                    L1_SIGNOFF_SPEF=$(L1B_SIGNOFF_SPEF) L1_CONFIG=$(L1B_CONFIG)

# Floorplan on rev B's netlist (ten memories, no second lane),
# utilization, four-state reset, scan shift, skew, spares, loop reserve,
# clock tree nets across memories, spare flops on leaves of their own,
# nets named as instances and every clock gate's enable
L1B_SHARED_CHECKS := l1-check-floorplan l1-utilization-final checks check-loop check-clock-crossings \
                     check-spare-leaves check-net-names l1-gate-slack

# The change's own: scan capture of its flops, the XOR against the
# closure layout, the bench on broken copies, the slack through its
# cells and the route of its crossing
L1B_OWN_CHECKS := l1b-check-capture l1b-check-xor l1b-bench-broken l1b-slack l1b-crossing-route

# The shared checks are called from a make that names rev B's layout,
# so that the derivative's variables expand to rev B's files.
.PHONY: l1b-checks l1b-shared-checks l1b-equiv
l1b-shared-checks:
	@test "$(L1_DEF)" = "$(L1B_DEF)" || { echo "l1b-shared-checks: call it through l1b-checks"; exit 1; }
	@failed=""; \
	for check in $(L1B_SHARED_CHECKS); do \
	    $(MAKE) --no-print-directory -k $$check $(L1B_AS_L1) $(L1_CHECK_VARS) $(L1_HELD) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "l1b-shared-checks: failed:$$failed"; exit 1; fi

l1b-checks: l1b-synth coef-synth-l1b
	@failed=""; \
	$(MAKE) --no-print-directory l1b-shared-checks $(L1B_AS_L1) || failed="$$failed l1b-shared-checks"; \
	for check in $(L1B_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -k $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory l1b-equiv || failed="$$failed l1b-equiv"; \
	if [ -n "$$failed" ]; then echo "l1b-checks: failed:$$failed"; exit 1; fi

# Rev B's routed netlist against its patched RTL at LANES = 1, with
# rev B's synthesis stages as the proof's hints
L1B_EQUIV_DIR := $(L1B_DIR)/equiv

l1b-equiv: coef-synth-l1b
	@test -f $(L1B_NETLIST) || { echo "l1b-equiv: $(L1B_NETLIST) is not built"; exit 1; }
	@$(MAKE) --no-print-directory equiv NETLIST=$(L1B_NETLIST) $(L1B_SYNTH_VARS) $(call coef_synth_vars,l1b) \
	    EQUIV_DIR=$(L1B_EQUIV_DIR) EQUIV_SCAN=1 $(L1_HELD)
	@grep -q "^netlist $(L1B_NETLIST) scan 1 lanes $(L1_LANES)$$" $(L1B_EQUIV_DIR)/inputs.sha256 || \
	    { echo "l1b-equiv: the proof's stamp does not record LANES = $(L1_LANES)"; exit 1; }
	@echo "l1b-equiv: $(L1B_NETLIST) proved against rev B's RTL at LANES = $(L1_LANES)"

# ----------------------------------------------------------------
# Layer XOR against the closure layout
# ----------------------------------------------------------------

# The layouts are named as files, not as prerequisites, so that the
# check never rebuilds them.
L1B_XOR_DIR := $(L1B_CHECK_DIR)/xor
L1B_XOR_REF := $(L1_FLOW)/sma_closure.gds
L1B_XOR_BAD := $(L1_FLOW)/sma_$(L1B_FINAL_NAME).gds

.PHONY: l1b-check-xor l1b-check-xor-bad
l1b-check-xor:
	@for file in $(L1B_XOR_REF) $(L1B_GDS); do test -f $$file || { echo "l1b-check-xor: $$file is not built"; exit 1; }; done
	@mkdir -p $(L1B_XOR_DIR)
	@$(XOR_PYTHON) signoff/check_xor.py $(XOR_LAYERS) sma $(L1B_XOR_REF) $(L1B_GDS) > $(L1B_XOR_DIR)/xor.log 2>&1; \
	    status=$$?; grep -v " equal$$" $(L1B_XOR_DIR)/xor.log; exit $$status

# Bad input: the change cut into the final layout, without the closure
# stage's cells
l1b-check-xor-bad:
	@test -f $(L1B_XOR_BAD) || { echo "l1b-check-xor-bad: $(L1B_XOR_BAD) is not built (make l1b-layout-from-final)"; exit 1; }
	@mkdir -p $(L1B_XOR_DIR)
	@if $(XOR_PYTHON) signoff/check_xor.py $(XOR_LAYERS) sma $(L1B_XOR_REF) $(L1B_XOR_BAD) \
	    > $(L1B_XOR_DIR)/bad.log 2>&1; then echo "l1b-check-xor-bad: the XOR passed the layout from the final stage"; exit 1; fi
	@grep "differs\|FAIL" $(L1B_XOR_DIR)/bad.log
	@echo "l1b-check-xor-bad: the XOR failed on the layout from the final stage, as it must"

# The configuration's [frozen] table on the layout from the final
# stage. The run is recorded, not judged here.
.PHONY: l1b-frozen-from-final
l1b-frozen-from-final:
	@test -f $(L1_FLOW)/sma_$(L1B_FINAL_NAME).def || { echo "l1b-frozen-from-final: no layout from the final stage"; exit 1; }
	-signoff run $(L1B_CONFIG) --only frozen -D layout=sma_$(L1B_FINAL_NAME) --out build/signoff/l1b-from-final

# ----------------------------------------------------------------
# Route of the crossing
# ----------------------------------------------------------------

# The flag's chain from B3 to the register unit, its length by layer,
# and the nets that cross the band where U0 and C0 share a height in
# the corridor and the east strip
L1B_CROSSING = python3 signoff/crossing_route.py $(1) --nets 'round_limit_flag_[0-9]+' \
                   --band 550.12 604.41 --window corridor 596.48 634.88 --window strip 1419.36 1459.68

.PHONY: l1b-crossing-route l1b-crossing-route-bad
l1b-crossing-route:
	@mkdir -p $(L1B_CHECK_DIR)
	@$(call L1B_CROSSING,$(L1B_DEF)) > $(L1B_CHECK_DIR)/crossing_route.log 2>&1; status=$$?; \
	    cat $(L1B_CHECK_DIR)/crossing_route.log; \
	    [ $$status -eq 0 ] && [ "`tail -1 $(L1B_CHECK_DIR)/crossing_route.log`" = "crossing_route PASS" ]

# Bad input: the closure layout, which has no such chain
l1b-crossing-route-bad:
	@mkdir -p $(L1B_CHECK_DIR)
	@if $(call L1B_CROSSING,$(L1_DEF)) > $(L1B_CHECK_DIR)/crossing_route_bad.log 2>&1; then \
	    echo "l1b-crossing-route-bad: the report passed a layout without the chain"; exit 1; fi
	@tail -1 $(L1B_CHECK_DIR)/crossing_route_bad.log
	@echo "l1b-crossing-route-bad: the report failed on the closure layout, as it must"

# ----------------------------------------------------------------
# Slack of the change
# ----------------------------------------------------------------

# Setup and hold into the change's flops and through its selects at the
# slow and fast corners, on sign-off's parasitics of rev B's layout
L1B_SLACK_DIR  := $(L1B_CHECK_DIR)/slack
L1B_SLACK_SPEF := build/signoff/sma_1lane_revb/parasitics
L1B_SLACK_SDC  := $(L1_SDC)
L1B_SLACK_RUN  := timeout 900 openroad -no_init -no_splash -exit -threads 4

.PHONY: l1b-slack l1b-slack-bad
l1b-slack:
	@mkdir -p $(L1B_SLACK_DIR)
	@test -f $(L1B_DEF) || { echo "l1b-slack: $(L1B_DEF) is not built"; exit 1; }
	@failed=""; for corner in slow fast; do \
	    spef=$(L1B_SLACK_SPEF)/`test $$corner = slow && echo $(REVD_SLACK_slow) || echo $(REVD_SLACK_fast)`.spef; \
	    test -f $$spef || { echo "l1b-slack: $$spef is not built (signoff run $(L1B_CONFIG))"; exit 1; }; \
	    test $$spef -nt $(L1B_DEF) || { echo "l1b-slack: $$spef is older than $(L1B_DEF)"; exit 1; }; \
	    CHECK_CORNER=$$corner CHECK_DEF=$(L1B_DEF) CHECK_SDC=$(L1B_SLACK_SDC) CHECK_SPEF=$$spef \
	        $(L1B_SLACK_RUN) signoff/round_limit_slack.tcl > $(L1B_SLACK_DIR)/$$corner.log 2>&1; \
	    grep -h "^round_limit_slack" $(L1B_SLACK_DIR)/$$corner.log; \
	    test "`tail -1 $(L1B_SLACK_DIR)/$$corner.log`" = "round_limit_slack $$corner PASS" || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "l1b-slack: failed:$$failed"; exit 1; fi

# Bad input: the same paths with clk at 4.0 ns
l1b-slack-bad:
	@mkdir -p $(L1B_SLACK_DIR)/bad
	@cp constraints/sma.sdc $(L1B_SLACK_DIR)/bad/sma.sdc
	@sed 's/^set clk_period      7\.142$$/set clk_period      4.0/' $(L1_SDC) > $(L1B_SLACK_DIR)/bad/sma_func.sdc
	@test `diff $(L1_SDC) $(L1B_SLACK_DIR)/bad/sma_func.sdc | grep -c '^>'` -eq 1 || \
	    { echo "l1b-slack-bad: the period was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory l1b-slack L1B_SLACK_SDC=$(L1B_SLACK_DIR)/bad/sma_func.sdc \
	    L1B_SLACK_DIR=$(L1B_SLACK_DIR)/bad > $(L1B_SLACK_DIR)/bad/make.log 2>&1; then \
	    echo "l1b-slack-bad: the check passed at 4.0 ns"; exit 1; fi
	@grep -h "^round_limit_slack slow setup.*: -" $(L1B_SLACK_DIR)/bad/make.log
	@echo "l1b-slack-bad: the check failed at 4.0 ns, as it must"

# ----------------------------------------------------------------
# Scan capture of the change's flops
# ----------------------------------------------------------------

# The flag loads round_proposed as the rounds end (STATE_ROUND, state
# 1, pass drained, round_number 3 at or over any ROUNDS), holds, and
# clears at release (STATE_SENDING, state 4, with trailer_sent).
# The sticky bit sets from trailer_sent with the flag, holds, clears on
# a STATUS write (STATE_REGISTER, state 1, address 0) with data bit 6,
# and a set wins over a clear. The flops are the ECO's, by spare name.
L1B_CAPTURE_FLAG   := spare_245_flop
L1B_CAPTURE_STICKY := spare_159_flop
L1B_RELEASE        := u_resolver.state[2]=1 u_resolver.state[1]=0 u_resolver.state[0]=0 u_resolver.trailer_sent=1
L1B_NO_RELEASE     := u_resolver.trailer_sent=0
L1B_EXIT_ROUNDS    := u_resolver.state[2]=0 u_resolver.state[1]=0 u_resolver.state[0]=1 u_resolver.round_number[1]=1 \
                      u_resolver.round_number[0]=1 u_resolver.fetch_active=0 u_resolver.lookup_valid=0 \
                      u_resolver.word_valid=0 u_resolver.u_compare.read_valid=0 u_resolver.u_compare.compare_valid=0
L1B_STATUS_WRITE   := u_regs.state[2]=0 u_regs.state[1]=0 u_regs.state[0]=1 u_regs.access_write=1 \
                      u_regs.access_address[5]=0 u_regs.access_address[4]=0 u_regs.access_address[3]=0 \
                      u_regs.access_address[2]=0 u_regs.access_address[1]=0 u_regs.access_address[0]=0
L1B_CAPTURE_PLAIN = \
    --register flag=$(L1B_CAPTURE_FLAG) --register sticky=$(L1B_CAPTURE_STICKY) \
    --case 'load_1: flag=0 $(L1B_EXIT_ROUNDS) u_resolver.round_proposed=1 -> flag=1' \
    --case 'load_0: flag=1 $(L1B_EXIT_ROUNDS) u_resolver.round_proposed=0 -> flag=0' \
    --case 'hold_1: flag=1 u_resolver.table_sweep/D=0 $(L1B_NO_RELEASE) -> flag=1' \
    --case 'hold_0: flag=0 u_resolver.table_sweep/D=0 u_resolver.round_proposed=1 $(L1B_NO_RELEASE) -> flag=0' \
    --case 'release: flag=1 $(L1B_RELEASE) -> flag=0' \
    --case 'set: sticky=0 flag=1 u_resolver.trailer_sent=1 u_regs.access_write=0 -> sticky=1' \
    --case 'no_set: sticky=0 flag=0 u_resolver.trailer_sent=1 u_regs.access_write=0 -> sticky=0' \
    --case 'keep: sticky=1 flag=0 u_regs.access_write=0 -> sticky=1' \
    --case 'clear: sticky=1 flag=0 $(L1B_STATUS_WRITE) u_regs.access_data[6]=1 -> sticky=0' \
    --case 'keep_write: sticky=1 flag=0 $(L1B_STATUS_WRITE) u_regs.access_data[6]=0 -> sticky=1' \
    --case 'set_over_clr: sticky=1 flag=1 u_resolver.trailer_sent=1 $(L1B_STATUS_WRITE) u_regs.access_data[6]=1 -> sticky=1'

.PHONY: l1b-check-capture l1b-check-capture-bad
l1b-check-capture:
	@$(MAKE) --no-print-directory l1-check-capture $(L1B_AS_L1) CAPTURE_PLAIN="$(L1B_CAPTURE_PLAIN)"

# Bad input: the derivative's routed netlist, whose spare flops keep D
# on their group's tie, simulated with the patterns of rev B's netlist.
# Only checks on the change's flops that expect a 1 may fail.
L1B_CAPTURE_BAD := $(L1B_CHECK_DIR)/capture-bad

l1b-check-capture-bad:
	@rm -rf $(L1B_CAPTURE_BAD) && mkdir -p $(L1B_CAPTURE_BAD)
	@if $(MAKE) --no-print-directory l1-check-capture $(L1B_AS_L1) CAPTURE_PLAIN="$(L1B_CAPTURE_PLAIN)" \
	    CAPTURE_DIR=$(L1B_CAPTURE_BAD) CAPTURE_NETLIST=$(L1_NETLIST) > $(L1B_CAPTURE_BAD)/check.log 2>&1; then \
	    echo "l1b-check-capture-bad: the check passed the derivative's netlist, whose spare flops keep D tied low"; exit 1; fi
	@grep "^capture [a-z_0-9]*: .* captured .*, expected " $(L1B_CAPTURE_BAD)/check.log | tee $(L1B_CAPTURE_BAD)/failed.txt
	@test -s $(L1B_CAPTURE_BAD)/failed.txt || { echo "l1b-check-capture-bad: no check failed on a capture"; exit 1; }
	@if grep -v "captured 0, expected 1$$" $(L1B_CAPTURE_BAD)/failed.txt | grep -q .; then \
	    echo "l1b-check-capture-bad: a check failed other than by capturing 0 for an expected 1"; exit 1; fi
	@if grep -v "$(L1B_CAPTURE_FLAG)\|$(L1B_CAPTURE_STICKY)" $(L1B_CAPTURE_BAD)/failed.txt | grep -q .; then \
	    echo "l1b-check-capture-bad: a register other than the change's flops failed"; exit 1; fi
	@echo "l1b-check-capture-bad: the capture check failed on the derivative's tied spare flops, as it must"

# ----------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------

# Rev B's layout with the spare cells of the change and their wires.
# The DEF is named as a file, so that the picture never rebuilds it.
L1B_PICTURE     := runs/sma_1lane_revb_layout.png
L1B_PICTURE_RUN := QT_QPA_PLATFORM=offscreen $(or $(PYTHON_EXE),python3) eco/sma_1lane_revb_picture.py

.PHONY: l1b-picture l1b-picture-bad
l1b-picture:
	@test -f $(L1B_DEF) || { echo "l1b-picture: $(L1B_DEF) is not built"; exit 1; }
	@mkdir -p $(L1B_DIR)
	@$(L1B_PICTURE_RUN) $(L1B_DEF) $(L1B_DIR)/picture.png $(REVD_PICTURE_LEF) > $(L1B_DIR)/picture.log 2>&1 || \
	    { cat $(L1B_DIR)/picture.log; exit 1; }
	@convert $(L1B_DIR)/picture.png -colors 32 PNG8:$(L1B_PICTURE)
	@tail -1 $(L1B_DIR)/picture.log

# Bad input: the derivative's closure layout, which has no such net
l1b-picture-bad:
	@mkdir -p $(L1B_DIR)/picture-bad
	@if $(L1B_PICTURE_RUN) $(L1_DEF) $(L1B_DIR)/picture-bad/closure.png $(REVD_PICTURE_LEF) \
	    > $(L1B_DIR)/picture-bad/picture.log 2>&1; then echo "l1b-picture-bad: the closure layout was drawn"; exit 1; fi
	@grep "^picture: no spare cell" $(L1B_DIR)/picture-bad/picture.log
	@echo "l1b-picture-bad: the picture stopped on the closure layout, as it must"

# ----------------------------------------------------------------
# Sign-off and continuous integration
# ----------------------------------------------------------------

# The bad inputs of the change's own checks, run once for the record
.PHONY: l1b-signoff l1b-checks-bad ci-l1b
l1b-checks-bad:
	@failed=""; \
	for check in l1b-check-xor-bad l1b-check-capture-bad l1b-slack-bad l1b-crossing-route-bad l1b-picture-bad; do \
	    $(MAKE) --no-print-directory -k $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "l1b-checks-bad: failed:$$failed"; exit 1; fi

l1b-signoff: l1b-synth
	@failed=""; \
	$(MAKE) --no-print-directory l1b-layout coef-synth-l1b coef-layout-l1b || failed="$$failed l1b-build"; \
	$(MAKE) --no-print-directory l1b-layout-from-final || failed="$$failed l1b-build-from-final"; \
	signoff run $(L1B_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed sma_1lane_revb"; \
	$(MAKE) --no-print-directory l1b-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory l1b-check-xor-bad || failed="$$failed l1b-check-xor-bad"; \
	if [ -n "$$failed" ]; then echo "l1b-signoff: failed:$$failed"; exit 1; fi; \
	echo "l1b-signoff: the derivative's rev B signed off, own checks passed"

# Rev B's bench on its patched RTL
ci-l1b: coef-src-l1b
	signoff run $(L1B_CONFIG) --only lock,design,bench --out build/signoff/ci-1lane-revb
