# ----------------------------------------------------------------
# equiv.mk: eqcheck of the last netlist against the RTL
# ----------------------------------------------------------------

NETLIST    ?= $(SYNTH_NETLIST)
EQUIV_DIR  ?= build/equiv
EQUIV_WALL ?= 1800

# Scan is stitched in every netlist after synthesis.
EQUIV_SCAN ?= $(if $(filter $(SYNTH_NETLIST),$(NETLIST)),0,1)

KIT_LIB      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS   := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                    $(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_INPUTS := $(NETLIST) $(RTL_FILES) tools/equiv_job.yaml

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------
# Content stamp
# ----------------------------------------------------------------

$(EQUIV_DIR)/inputs.sha256: $(NETLIST) $(SYNTH_NETLIST) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(EQUIV_INPUTS); \
	   echo "netlist $(NETLIST) scan $(EQUIV_SCAN) lanes $(LANES)"; \
	   gatesyn --version; eqcheck --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its own folder,
# so it runs in the real folder with its inputs in in/.
$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	@rm -f $@
	$(eval EQUIV_REAL := $(realpath $(EQUIV_DIR)))
	rm -rf $(EQUIV_REAL)/in && mkdir -p $(EQUIV_REAL)/in
	gatesyn ref --top sma -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out) \
	    --findings $(EQUIV_REAL)/in/ref.findings -o $(EQUIV_REAL)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_REAL)/ref.log 2>&1 || { tail -20 $(EQUIV_REAL)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_REAL)/in/stages
ifeq ($(EQUIV_SCAN),1)
	perl -0pe 's{(module\s+sma\s*\()([^)]*)\)}{$$1 . join(", ", grep { $$_ ne "scan_out" } map { s/^\s+|\s+$$//gr } split /,/, $$2) . ")"}se; \
	           s{\boutput\s+(\[7:0\]\s*)?scan_out\s*;}{wire $$1scan_out;}' $(NETLIST) > $(EQUIV_REAL)/in/netlist.v
else
	cp $(NETLIST) $(EQUIV_REAL)/in/netlist.v
endif
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
	    -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@SCAN@|$(if $(filter 1,$(EQUIV_SCAN)),constants: {scan_en: 0})|" \
	    tools/equiv_job.yaml > $(EQUIV_REAL)/job.yaml
	cd $(EQUIV_REAL) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" eqcheck.out; exit $$status
	@touch $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/pass

# ----------------------------------------------------------------
# Check of the check
# ----------------------------------------------------------------

# The proof must fail on a netlist in which one NAND gate has become an
# AND gate.
EQUIV_BAD := build/equiv/bad

.PHONY: equiv-bad
equiv-bad: $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_BAD)
	@perl -0pe 's/sg13g2_nand2_1(\s+\S+\s*\((?:(?!\);).)*?)\.Y\(/sg13g2_and2_1$$1.X(/s' \
	    $(SYNTH_NETLIST) > $(EQUIV_BAD)/netlist.v
	@! cmp -s $(SYNTH_NETLIST) $(EQUIV_BAD)/netlist.v
	@if $(MAKE) --no-print-directory equiv NETLIST=$(EQUIV_BAD)/netlist.v EQUIV_SCAN=0 \
	    EQUIV_DIR=$(EQUIV_BAD)/run > $(EQUIV_BAD)/make.log 2>&1; then \
	    echo "equiv passed a netlist with a changed gate"; exit 1; fi
	@grep -h "Verdict: NOT-EQUIVALENT" $(EQUIV_BAD)/run/eqcheck.out

# Rev D: the proof must fail on rev D's routed netlist with the count's
# bits 0 and 1 exchanged at the trailer's MUX2 spares of bits 11 and 12.
# The difference shows only at a trailer, deeper than the search reaches
# from an unknown state, so the proof ends with no relation between the
# registers (exit 2) rather than a counterexample. Either verdict fails it.
REVD_EQUIV_BAD := build/equiv-revd/bad
REVD_EQUIV_SWAP := my %count; \
    while (/sg13g2_mux2_1\s+\S+\s*\(((?:(?!\);).)*?)\);/sg) { \
        my $$body = $$1; next unless $$body =~ /\.X\(revd_trailer(1[12])\)/; \
        my $$bit = $$1; $$count{$$bit} = $$1 if $$body =~ /\((spare_\d+_q)\)/; } \
    my ($$low, $$high) = ($$count{11}, $$count{12}); \
    s{(sg13g2_mux2_1\s+\S+\s*\((?:(?!\);).)*?\);)}{ my $$cell = $$1; \
        $$cell =~ s/\(\Q$$low\E\)/($$high)/ if $$cell =~ /\.X\(revd_trailer11\)/; \
        $$cell =~ s/\(\Q$$high\E\)/($$low)/ if $$cell =~ /\.X\(revd_trailer12\)/; $$cell }sge

.PHONY: revd-equiv-bad
revd-equiv-bad: revd-synth
	@test -f $(REVD_NETLIST) || { echo "revd-equiv-bad: $(REVD_NETLIST) is not built"; exit 1; }
	@mkdir -p $(REVD_EQUIV_BAD)
	@perl -0pe '$(REVD_EQUIV_SWAP)' $(REVD_NETLIST) > $(REVD_EQUIV_BAD)/netlist.v
	@test `diff $(REVD_NETLIST) $(REVD_EQUIV_BAD)/netlist.v | grep -c '^> .*(spare_[0-9]*_q)'` -eq 2 || \
	    { echo "revd-equiv-bad: the count's bits were not exchanged at the trailer"; exit 1; }
	@if $(MAKE) --no-print-directory equiv NETLIST=$(REVD_EQUIV_BAD)/netlist.v $(REVD_SYNTH_VARS) EQUIV_SCAN=1 \
	    EQUIV_DIR=$(REVD_EQUIV_BAD)/run > $(REVD_EQUIV_BAD)/make.log 2>&1; then \
	    echo "revd-equiv-bad: the proof passed a netlist with the count's bits exchanged"; exit 1; fi
	@grep -h "Verdict: NOT-EQUIVALENT\|Verdict: INCONCLUSIVE" $(REVD_EQUIV_BAD)/run/eqcheck.out | cut -c1-160
