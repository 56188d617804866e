# ----------------------------------------------------------------
# checks.mk: project checks outside the sign-off command
# ----------------------------------------------------------------

CHECK_DIR     := build/checks
CHECK_THREADS ?= 4
CHECK_CPUS    ?= 8-11
CHECK_TIMEOUT ?= 1800
CHECK_PIN     := taskset -c $(CHECK_CPUS)
CHECK_SIM     := $(CHECK_PIN) timeout $(CHECK_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS)
CHECK_PNR     := $(CHECK_PIN) timeout $(CHECK_TIMEOUT) laypnr -exit -no_init -threads $(CHECK_THREADS)
CHECK_STA     := $(CHECK_PIN) timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Runs of a bad input call this file again on its own
CHECK_MAKE := $(MAKE) --no-print-directory -f $(lastword $(MAKEFILE_LIST))

# Timer warnings that a check may pass. clk at 7.142 ns and ring_clk at
# 50 ns have no common period within the timer's limit (STA-1010), and
# no path that the checks time crosses between them. Every other warning
# fails a check that reads a layout or parasitics.
CHECK_WARNINGS_KNOWN := STA-1010

# Layouts and netlists of the flow
SYNTH_NETLIST ?= build/synth/sma.v
PLACE_DEF     ?= build/flow/sma_place.def
PLACE_NETLIST ?= build/flow/sma_place.v
CTS_DEF       ?= build/flow/sma_cts.def
FINAL_DEF     ?= build/flow/sma_final.def
FINAL_NETLIST ?= build/flow/sma_final.v
SCAN_CHAINS   ?= build/flow/sma_scan_chains.tsv

CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Kit models: SRAMs in their functional view, cells as the kit gives them
CHECK_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CHECK_SRAM_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v)
CHECK_CELLS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_UDP   := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: checks checks-bad
checks: check-xprop check-scan check-skew check-spares
checks-bad: check-xprop-bad check-scan-bad check-skew-bad check-skew-spef-bad check-spares-bad

# ----------------------------------------------------------------
# Four-state check
# ----------------------------------------------------------------

# The RTL always, then every netlist that exists, or those named:
#   make check-xprop XPROP_NETLISTS=build/flow/sma_final.v
XPROP_DIR      := $(CHECK_DIR)/xprop
XPROP_BENCH    := signoff/xprop/sma_xprop_tb.sv
XPROP_NETLISTS ?= $(wildcard $(SYNTH_NETLIST) $(FINAL_NETLIST))

# A run is named after the file's folder and name (synth_sma, flow_sma_final)
run_tag = $(notdir $(patsubst %/,%,$(dir $(1))))_$(basename $(notdir $(1)))

# run name, design files, options
define xprop_run
	@rm -rf $(XPROP_DIR)/$(1) && mkdir -p $(XPROP_DIR)/$(1)
	@printf '%s\n' -DFUNCTIONAL $(CHECK_SRAM_MODELS) $(2) $(XPROP_BENCH) -v $(CHECK_CELLS) -v $(CHECK_UDP) \
	    > $(XPROP_DIR)/$(1)/files.f
	@echo "xprop $(1): $(if $(filter 1,$(words $(2))),$(2),$(words $(2)) RTL files)"
	@$(CHECK_SIM) -f $(XPROP_DIR)/$(1)/files.f --top sma_xprop_tb $(3) --cache $(XPROP_DIR)/$(1)/cache \
	    > $(XPROP_DIR)/$(1)/poppy.log 2>&1; status=$$?; \
	    grep -h "^unknown\|^checked\|^ring\|^event\|^xprop\|stimulus" $(XPROP_DIR)/$(1)/poppy.log; \
	    if [ $$status -eq 124 ]; then echo "xprop $(1): no end within $(CHECK_TIMEOUT) s"; fi; \
	    if [ $$status -ne 0 ] || [ "`tail -1 $(XPROP_DIR)/$(1)/poppy.log`" != "xprop PASS" ]; then \
	        echo "xprop $(1) FAIL (exit $$status, log $(XPROP_DIR)/$(1)/poppy.log)"; exit 1; fi
endef

.PHONY: check-xprop check-xprop-rtl check-xprop-netlists check-xprop-bad
check-xprop: check-xprop-rtl check-xprop-netlists

check-xprop-rtl:
	$(call xprop_run,rtl,$(CHECK_RTL),)

# Netlists run from X with the cells' timing left out
check-xprop-netlists:
	@$(if $(XPROP_NETLISTS),true,echo "xprop: no netlist yet (none of $(SYNTH_NETLIST) $(FINAL_NETLIST))")

define xprop_netlist
check-xprop-netlists: check-xprop-$(call run_tag,$(1))
.PHONY: check-xprop-$(call run_tag,$(1))
check-xprop-$(call run_tag,$(1)):
	$$(call xprop_run,$(call run_tag,$(1)),$(1),-nospecify)
endef
$(foreach netlist,$(XPROP_NETLISTS),$(eval $(call xprop_netlist,$(netlist))))

# Bad input: the upstream writer's reset tied off in a copy of the top,
# so that up_ready never leaves X.
XPROP_BAD := $(XPROP_DIR)/bad_input

check-xprop-bad:
	@rm -rf $(XPROP_BAD) && mkdir -p $(XPROP_BAD)
	@sed '/sma_up_writer u_up_writer/,/);/s/(core_rst_n)/(1'"'"'b1)/' rtl/sma.sv > $(XPROP_BAD)/sma.sv
	@! cmp -s rtl/sma.sv $(XPROP_BAD)/sma.sv
	@if $(CHECK_MAKE) check-xprop-rtl XPROP_DIR=$(XPROP_BAD) \
	    CHECK_RTL="$(filter-out rtl/sma.sv,$(CHECK_RTL)) $(XPROP_BAD)/sma.sv"; then \
	    echo "check-xprop passed a design whose upstream writer is never reset"; exit 1; fi
	@grep -q "^unknown up_ready" $(XPROP_BAD)/rtl/poppy.log
	@echo "check-xprop-bad: the four-state check failed on the unreset upstream writer, as it must"

# ----------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------

# The latest stitched netlist, or the one named:
#   make check-scan SCAN_NETLIST=build/flow/sma_place.v
SCAN_DIR     := $(CHECK_DIR)/scan
SCAN_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(PLACE_NETLIST))
SCAN_BENCH   := signoff/scan_shift/sma_scan_tb.sv
SCAN_TRACE   := python3 signoff/scan_shift/scan_chains.py --models $(CHECK_CELLS) \
                $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v)

# The kit's flip-flop models give Q no delay, so behind a clock tree of
# zero-delay buffers a register can take its neighbour's new value in
# some simulators. A copy with 0.1 ns on Q and Q_N avoids that race.
# The copy is written again on every run.
SCAN_CELLS := $(SCAN_DIR)/sg13g2_stdcell_q_delay.v

.PHONY: scan-cells
scan-cells:
	@mkdir -p $(dir $(SCAN_CELLS))
	@sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
	     -e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
	     $(CHECK_CELLS) > $(SCAN_CELLS)
	@test `diff $(CHECK_CELLS) $(SCAN_CELLS) | grep -c '^>'` -gt 0 || \
	    { echo "scan: no flip-flop output found in $(CHECK_CELLS)"; rm $(SCAN_CELLS); exit 1; }

# run name, netlist, chain report
define scan_run
	@rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	@test -f $(2) || { echo "scan $(1): no netlist $(2)"; echo "scan $(1) FAIL"; exit 1; }
	@if [ -f $(3) ]; then report="--report $(3)"; else report=""; \
	    echo "scan $(1): no chain report $(3), lengths from the netlist"; fi; \
	    $(SCAN_TRACE) --netlist $(2) $$report --plusargs $(SCAN_DIR)/$(1)/lengths.f \
	    > $(SCAN_DIR)/$(1)/trace.log 2>&1; echo $$? > $(SCAN_DIR)/$(1)/trace.status; \
	    cat $(SCAN_DIR)/$(1)/trace.log
	@test -s $(SCAN_DIR)/$(1)/lengths.f || { echo "scan $(1) FAIL (no chain lengths)"; exit 1; }
	@printf '%s\n' -DFUNCTIONAL $(CHECK_SRAM_MODELS) $(2) $(SCAN_BENCH) -v $(SCAN_CELLS) -v $(CHECK_UDP) \
	    > $(SCAN_DIR)/$(1)/files.f
	@$(CHECK_SIM) -f $(SCAN_DIR)/$(1)/files.f -f $(SCAN_DIR)/$(1)/lengths.f --top sma_scan_tb -nospecify \
	    --cache $(SCAN_DIR)/$(1)/cache > $(SCAN_DIR)/$(1)/poppy.log 2>&1; echo $$? > $(SCAN_DIR)/$(1)/sim.status; \
	    grep -h "^chain\|^ *[0-9] \|^shift\|^scan shift" $(SCAN_DIR)/$(1)/poppy.log; \
	    if [ `cat $(SCAN_DIR)/$(1)/sim.status` -eq 124 ]; then echo "scan $(1): no end within $(CHECK_TIMEOUT) s"; fi
	@if [ `cat $(SCAN_DIR)/$(1)/trace.status` -ne 0 ] || [ `cat $(SCAN_DIR)/$(1)/sim.status` -ne 0 ] \
	    || [ "`tail -1 $(SCAN_DIR)/$(1)/poppy.log`" != "scan shift PASS" ]; then \
	    echo "scan $(1) FAIL (logs in $(SCAN_DIR)/$(1))"; exit 1; fi
	@echo "scan $(1) PASS"
endef

.PHONY: check-scan check-scan-bad
check-scan: scan-cells
	$(call scan_run,$(call run_tag,$(SCAN_NETLIST)),$(SCAN_NETLIST),$(SCAN_CHAINS))

# Bad inputs from the same netlist: chain 3 skips one register, and one
# register of chain 7 is clocked from clk. Both the trace and the
# simulation must fail on each.
SCAN_BAD := $(SCAN_DIR)/bad_input

check-scan-bad:
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	@for fault in short domain; do \
	    python3 signoff/scan_shift/break_chain.py --netlist $(SCAN_NETLIST) --report $(SCAN_CHAINS) \
	        --fault $$fault --out $(SCAN_BAD)/sma_$$fault.v || exit 1; \
	    if $(CHECK_MAKE) check-scan SCAN_DIR=$(SCAN_BAD) SCAN_NETLIST=$(SCAN_BAD)/sma_$$fault.v \
	        > $(SCAN_BAD)/$$fault.log 2>&1; then \
	        echo "check-scan passed the fault $$fault"; exit 1; fi; \
	    grep -h "^fault\|MISS\|FAIL" $(SCAN_BAD)/$$fault.log; \
	    test `cat $(SCAN_BAD)/bad_input_sma_$$fault/trace.status` -ne 0 || { echo "the trace passed $$fault"; exit 1; }; \
	    test `cat $(SCAN_BAD)/bad_input_sma_$$fault/sim.status` -ne 0 || { echo "the simulation passed $$fault"; exit 1; }; \
	done
	@echo "check-scan-bad: trace and simulation failed on both faults, as they must"

# ----------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------

# The routed layout, else the one after the clock tree, or the one named:
#   make check-skew SKEW_DEF=build/flow/sma_cts.def
# Each corner reads its own SPEF (NAME_slow.spef, NAME_fast.spef) where
# the flow wrote one, and the nominal SPEF otherwise.
SKEW_DIR  := $(CHECK_DIR)/skew
SKEW_DEF  ?= $(firstword $(wildcard $(FINAL_DEF)) $(CTS_DEF))
SKEW_SPEF ?= $(wildcard $(basename $(SKEW_DEF)).spef)
SKEW_SDC  ?= constraints/sma_func.sdc

# run name, layout
define skew_run
	@mkdir -p $(SKEW_DIR)/$(1)
	@test -f $(2) || { echo "skew $(1): no layout $(2)"; echo "skew $(1) FAIL"; exit 1; }
	@failed=0; for corner in slow fast; do \
	    spef=$(SKEW_SPEF); \
	    if [ -n "$$spef" ] && [ -f $(basename $(SKEW_SPEF))_$$corner.spef ]; then spef=$(basename $(SKEW_SPEF))_$$corner.spef; fi; \
	    echo "skew $(1) $$corner: parasitics $${spef:-none}"; \
	    CHECK_DEF=$(2) CHECK_CORNER=$$corner CHECK_SDC=$(SKEW_SDC) CHECK_SPEF=$$spef \
	        $(CHECK_STA) signoff/clock_skew.tcl > $(SKEW_DIR)/$(1)/$$corner.log 2>&1 || failed=1; \
	    grep -h "^clock\|^tree\|^fault\|^clk \|^ring_clk \|^Error" $(SKEW_DIR)/$(1)/$$corner.log; \
	    [ "`tail -1 $(SKEW_DIR)/$(1)/$$corner.log`" = "clock_skew PASS" ] || failed=1; \
	    grep "^\[WARNING" $(SKEW_DIR)/$(1)/$$corner.log | grep -v "$(CHECK_WARNINGS_KNOWN)" > $(SKEW_DIR)/$(1)/$$corner.warnings; \
	    if [ -s $(SKEW_DIR)/$(1)/$$corner.warnings ]; then failed=1; \
	        echo "skew $(1) $$corner: `wc -l < $(SKEW_DIR)/$(1)/$$corner.warnings` warnings in reading the layout or parasitics, such as"; \
	        head -2 $(SKEW_DIR)/$(1)/$$corner.warnings; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "skew $(1) FAIL (logs in $(SKEW_DIR)/$(1))"; exit 1; fi
	@echo "skew $(1) PASS"
endef

.PHONY: check-skew check-skew-bad check-skew-spef-bad
check-skew:
	$(call skew_run,$(call run_tag,$(SKEW_DEF)),$(SKEW_DEF))

# Bad input: the placed layout, whose clocks have no tree yet
SKEW_BAD := $(SKEW_DIR)/bad_input

check-skew-bad:
	@rm -rf $(SKEW_BAD) && mkdir -p $(SKEW_BAD)
	@test -f $(PLACE_DEF) || { echo "check-skew-bad: no layout $(PLACE_DEF)"; exit 1; }
	@cp $(PLACE_DEF) $(SKEW_BAD)/sma_no_tree.def
	@if $(CHECK_MAKE) check-skew SKEW_DIR=$(SKEW_BAD) SKEW_DEF=$(SKEW_BAD)/sma_no_tree.def SKEW_SPEF= \
	    > $(SKEW_BAD)/check.log 2>&1; then \
	    echo "check-skew passed a layout without clock trees"; exit 1; fi
	@grep -h "^fault" $(SKEW_BAD)/check.log | sort -u
	@grep -q "has no clock tree\|outside the tree" $(SKEW_BAD)/check.log
	@echo "check-skew-bad: the skew check failed on the layout without trees, as it must"

# Bad input: the routed layout with parasitics in which one clock buffer's
# name is changed, so that its pins are not found. Arrival times then
# leave out part of the tree's wires, and the check must fail.
SKEW_SPEF_BAD := $(SKEW_DIR)/bad_parasitics

check-skew-spef-bad:
	@rm -rf $(SKEW_SPEF_BAD) && mkdir -p $(SKEW_SPEF_BAD)
	@test -f $(SKEW_DEF) && test -n "$(SKEW_SPEF)" || { echo "check-skew-spef-bad: no routed layout with parasitics"; exit 1; }
	@for corner in slow fast; do \
	    sed -E '0,/^(\*[0-9]+ clkbuf_[^ ]+)$$/s//\1_absent/' $(basename $(SKEW_SPEF))_$$corner.spef \
	        > $(SKEW_SPEF_BAD)/sma_final_$$corner.spef; \
	    ! cmp -s $(basename $(SKEW_SPEF))_$$corner.spef $(SKEW_SPEF_BAD)/sma_final_$$corner.spef || exit 1; done
	@touch $(SKEW_SPEF_BAD)/sma_final.spef
	@if $(CHECK_MAKE) check-skew SKEW_DIR=$(SKEW_SPEF_BAD) SKEW_DEF=$(SKEW_DEF) SKEW_SDC=$(SKEW_SDC) \
	    SKEW_SPEF=$(SKEW_SPEF_BAD)/sma_final.spef \
	    > $(SKEW_SPEF_BAD)/check.log 2>&1; then \
	    echo "check-skew passed parasitics whose pins are not found"; exit 1; fi
	@grep -h "warnings in reading" $(SKEW_SPEF_BAD)/check.log
	@echo "check-skew-spef-bad: the skew check failed on parasitics that name a missing cell, as it must"

# ----------------------------------------------------------------
# Clock tree nets across memories
# ----------------------------------------------------------------

# The routed layout, else the one after the clock tree, or the one named:
#   make check-clock-crossings CROSSINGS_DEF=build/sma_160/flow/sma_final.def
CROSSINGS_DIR := $(CHECK_DIR)/crossings
CROSSINGS_DEF ?= $(firstword $(wildcard $(FINAL_DEF)) $(CTS_DEF))

.PHONY: check-clock-crossings check-clock-crossings-bad
check-clock-crossings:
	@mkdir -p $(CROSSINGS_DIR)
	@test -f $(CROSSINGS_DEF) || { echo "clock crossings: no layout $(CROSSINGS_DEF)"; echo "clock_crossings FAIL"; exit 1; }
	@CHECK_DEF=$(CROSSINGS_DEF) $(CHECK_STA) signoff/clock_crossings.tcl > $(CROSSINGS_DIR)/crossings.log 2>&1; status=$$?; \
	    grep -h "^crossing \|^clock_crossings" $(CROSSINGS_DIR)/crossings.log; \
	    [ $$status -eq 0 ] && [ "`tail -1 $(CROSSINGS_DIR)/crossings.log`" = "clock_crossings PASS" ]

# Bad input: rev A's routed layout, whose west tower has three tree nets
# round the east end of u_up_list1. The check must fail and name them.
CROSSINGS_BAD     := $(CROSSINGS_DIR)/bad_input
CROSSINGS_BAD_DEF ?= build/flow/sma_final.def
CROSSINGS_BAD_NETS := clknet_5_0_0_clk clknet_6_1__f_clk clknet_leaf_39_clk

check-clock-crossings-bad:
	@rm -rf $(CROSSINGS_BAD) && mkdir -p $(CROSSINGS_BAD)
	@test -f $(CROSSINGS_BAD_DEF) || { echo "check-clock-crossings-bad: no layout $(CROSSINGS_BAD_DEF)"; exit 1; }
	@if $(CHECK_MAKE) check-clock-crossings CROSSINGS_DIR=$(CROSSINGS_BAD) CROSSINGS_DEF=$(CROSSINGS_BAD_DEF) \
	    > $(CROSSINGS_BAD)/check.log 2>&1; then \
	    echo "check-clock-crossings passed rev A's layout, whose tree nets cross u_up_list1"; exit 1; fi
	@for net in $(CROSSINGS_BAD_NETS); do \
	    grep "^crossing $$net: .*u_up_list1" $(CROSSINGS_BAD)/check.log || \
	        { echo "check-clock-crossings-bad: $$net not found across u_up_list1"; exit 1; }; done
	@grep -h "^clock_crossings" $(CROSSINGS_BAD)/check.log
	@echo "check-clock-crossings-bad: the crossing check failed on rev A's layout, as it must"

# ----------------------------------------------------------------
# Spares
# ----------------------------------------------------------------

# The routed layout, else the placed one, or the one named:
#   make check-spares SPARES_DEF=build/flow/sma_place.def
SPARES_DIR := $(CHECK_DIR)/spares
SPARES_DEF ?= $(firstword $(wildcard $(FINAL_DEF)) $(PLACE_DEF))

.PHONY: check-spares check-spares-bad
check-spares:
	@mkdir -p $(SPARES_DIR)
	@test -f $(SPARES_DEF) || { echo "spares: no layout $(SPARES_DEF)"; echo "spares FAIL"; exit 1; }
	@CHECK_DEF=$(SPARES_DEF) $(CHECK_PNR) signoff/spares.tcl > $(SPARES_DIR)/spares.log 2>&1; status=$$?; \
	    grep -v "^\[INFO\|^\[WARNING\|^read \|^generated-by" $(SPARES_DIR)/spares.log; \
	    [ $$status -eq 0 ] && [ "`tail -1 $(SPARES_DIR)/spares.log`" = "spares PASS" ]

# Bad input: groups 100 to 199 renamed out of the spare convention, and
# the clock pin of spare group 5's flop left open
SPARES_BAD := $(SPARES_DIR)/bad_input

check-spares-bad:
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	@test -f $(SPARES_DEF) || { echo "check-spares-bad: no layout $(SPARES_DEF)"; exit 1; }
	@sed -e 's/spare_1\([0-9][0-9]\)_/other_1\1_/g' -e 's/ ( spare_005_flop CLK )//' \
	    $(SPARES_DEF) > $(SPARES_BAD)/sma_bad_spares.def
	@if $(CHECK_MAKE) check-spares SPARES_DIR=$(SPARES_BAD) SPARES_DEF=$(SPARES_BAD)/sma_bad_spares.def \
	    > $(SPARES_BAD)/check.log 2>&1; then \
	    echo "check-spares passed a layout with spares missing"; exit 1; fi
	@grep -h "^fault\|^spare flop" $(SPARES_BAD)/check.log
	@grep -q "farther than" $(SPARES_BAD)/check.log
	@grep -q "spare_005_flop: clock from open" $(SPARES_BAD)/check.log
	@echo "check-spares-bad: the spares check failed on the thinned layout, as it must"

# ----------------------------------------------------------------
# Scan capture
# ----------------------------------------------------------------

# One capture pulse on clk for each case of the sticky overflow register
# (set, clear, keep, keep on a write, set over clear), on rev B's routed
# netlist or the one named:
#   make check-capture CAPTURE_NETLIST=build/flow/sma_final.v
# Patterns and expected values always come from CAPTURE_SOURCE (rev B's
# netlist unless named), so that another netlist is judged against that
# logic. Registers named in CAPTURE_GATED, each behind a clock gate, are
# captured in three more pulses, twice with the gate open and once with
# it closed. CAPTURE_PLAIN passes --register and --case options to the
# pattern generator as written, for plain registers loaded with a state
# of each case's choosing.
CAPTURE_DIR      := $(CHECK_DIR)/capture
CAPTURE_SOURCE   ?= build/flow/sma_revb.v
CAPTURE_NETLIST  ?= $(CAPTURE_SOURCE)
CAPTURE_REGISTER := u_resolver.overflow_sticky_register
CAPTURE_GATED    ?=
CAPTURE_PLAIN    ?=
CAPTURE_BENCH    := signoff/scan_capture/sma_capture_tb.sv
CAPTURE_LIBERTY  := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CAPTURE_CPUS     ?= 10-11
CAPTURE_THREADS  ?= 2
CAPTURE_PIN      := taskset -c $(CAPTURE_CPUS)
CAPTURE_SIM      := $(CAPTURE_PIN) timeout $(CHECK_TIMEOUT) poppy sim --timescale 1ns/1ps --threads $(CAPTURE_THREADS)
CAPTURE_PATTERNS := $(CAPTURE_PIN) timeout $(CHECK_TIMEOUT) python3 signoff/scan_capture/capture_patterns.py \
                    --report $(SCAN_CHAINS) --liberty $(CAPTURE_LIBERTY) \
                    $(foreach register,$(CAPTURE_GATED),--gated '$(register)') $(CAPTURE_PLAIN) --models $(CHECK_CELLS) \
                    $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v)

# The Q-delayed cell copy of the shift check, written into this folder
CAPTURE_CELLS := $(CAPTURE_DIR)/$(notdir $(SCAN_CELLS))
CAPTURE_RUN   := $(CAPTURE_DIR)/$(call run_tag,$(CAPTURE_NETLIST))

.PHONY: check-capture check-capture-bad
check-capture:
	@rm -rf $(CAPTURE_RUN) && mkdir -p $(CAPTURE_RUN)
	@for file in $(CAPTURE_SOURCE) $(CAPTURE_NETLIST) $(SCAN_CHAINS) $(CAPTURE_LIBERTY); do \
	    test -f $$file || { echo "capture: no file $$file"; echo "capture FAIL"; exit 1; }; done
	@$(CHECK_MAKE) scan-cells SCAN_DIR=$(CAPTURE_DIR)
	@start=`date +%s`; \
	    $(CAPTURE_PATTERNS) --netlist $(CAPTURE_SOURCE) --simulated $(CAPTURE_NETLIST) --out $(CAPTURE_RUN) \
	    > $(CAPTURE_RUN)/patterns.log 2>&1; echo $$? > $(CAPTURE_RUN)/patterns.status; \
	    cat $(CAPTURE_RUN)/patterns.log; echo "capture: patterns in `expr \`date +%s\` - $$start` s"; \
	    if [ `cat $(CAPTURE_RUN)/patterns.status` -eq 124 ]; then echo "capture: no patterns within $(CHECK_TIMEOUT) s"; fi
	@test `cat $(CAPTURE_RUN)/patterns.status` -eq 0 && test -s $(CAPTURE_RUN)/plusargs.f || \
	    { echo "capture FAIL (no patterns, log $(CAPTURE_RUN)/patterns.log)"; exit 1; }
	@printf '%s\n' -DFUNCTIONAL $(CHECK_SRAM_MODELS) $(CAPTURE_NETLIST) $(CAPTURE_BENCH) \
	    -v $(CAPTURE_CELLS) -v $(CHECK_UDP) > $(CAPTURE_RUN)/files.f
	@start=`date +%s`; \
	    $(CAPTURE_SIM) -f $(CAPTURE_RUN)/files.f -f $(CAPTURE_RUN)/plusargs.f --top sma_capture_tb -nospecify \
	    --cache $(CAPTURE_RUN)/cache > $(CAPTURE_RUN)/poppy.log 2>&1; echo $$? > $(CAPTURE_RUN)/sim.status; \
	    sed -n '/^capture/p; /^ *case /,/^scan capture/p' $(CAPTURE_RUN)/poppy.log; \
	    echo "capture: simulation in `expr \`date +%s\` - $$start` s"; \
	    if [ `cat $(CAPTURE_RUN)/sim.status` -eq 124 ]; then echo "capture: no end within $(CHECK_TIMEOUT) s"; fi
	@if [ `cat $(CAPTURE_RUN)/sim.status` -ne 0 ] \
	    || [ "`tail -1 $(CAPTURE_RUN)/poppy.log`" != "scan capture PASS" ]; then \
	    echo "capture FAIL (logs in $(CAPTURE_RUN))"; exit 1; fi
	@echo "capture PASS"

# Verdict on a bad input: name, run folder, log of check-capture. The
# simulation must run to its end, and the sticky register must fail in
# exactly the cases that expect a 1 there, with no other register.
define capture_bad_verdict
	@test -f $(2)/sim.status && test `cat $(2)/sim.status` -eq 1 || \
	    { echo "$(1): the simulation did not run to a verdict"; cat $(3); exit 1; }
	@grep -h "^capture .*: $(CAPTURE_REGISTER).* captured 0, expected 1" $(3)
	@if grep "^capture .* captured .*, expected " $(3) | grep -v ": $(CAPTURE_REGISTER)"; then \
	    echo "$(1): registers other than the sticky one failed as well"; exit 1; fi
	@expected=`awk 'index($$7, "$(CAPTURE_REGISTER)") == 1 && $$4 == 1 { print $$6 }' $(2)/checks.txt | sort | xargs`; \
	    failed=`sed -n 's/^capture \([a-z_]*\): $(CAPTURE_REGISTER).* captured 0, expected 1$$/\1/p' $(3) | sort | xargs`; \
	    test -n "$$expected" && test "$$failed" = "$$expected" || \
	    { echo "$(1): the sticky register failed in cases '$$failed', not in '$$expected'"; exit 1; }
endef

# Bad input: rev A's routed netlist, whose sticky register has its D
# input tied low, run with rev B's patterns.
CAPTURE_BAD := $(CAPTURE_DIR)/bad_input

check-capture-bad:
	@rm -rf $(CAPTURE_BAD) && mkdir -p $(CAPTURE_BAD)
	@test -f $(FINAL_NETLIST) || { echo "check-capture-bad: no netlist $(FINAL_NETLIST)"; exit 1; }
	@if $(CHECK_MAKE) check-capture CAPTURE_DIR=$(CAPTURE_BAD) CAPTURE_NETLIST=$(FINAL_NETLIST) \
	    > $(CAPTURE_BAD)/check.log 2>&1; then \
	    echo "check-capture passed rev A, whose sticky register is never set"; exit 1; fi
	$(call capture_bad_verdict,check-capture-bad,$(CAPTURE_BAD)/$(call run_tag,$(FINAL_NETLIST)),$(CAPTURE_BAD)/check.log)
	@echo "check-capture-bad: the capture check failed on rev A's tied sticky register, as it must"

# Bad input for the 160 MHz grade: a copy of its routed netlist with the
# sticky register's D input tied low, run with the grade's own patterns.
CAPTURE_GRADE_FLOW ?= build/sma_160/flow
CAPTURE_GRADE_BAD  := build/checks-160/capture/bad_input
CAPTURE_GRADE_TIED := $(CAPTURE_GRADE_BAD)/sma_final_tied.v

.PHONY: g160-check-capture-bad
g160-check-capture-bad:
	@rm -rf $(CAPTURE_GRADE_BAD) && mkdir -p $(CAPTURE_GRADE_BAD)
	@test -f $(CAPTURE_GRADE_FLOW)/sma_final.v || \
	    { echo "g160-check-capture-bad: no netlist $(CAPTURE_GRADE_FLOW)/sma_final.v"; exit 1; }
	@sed '/^ *sg13g2_sdf[a-z0-9_]* *\\$(CAPTURE_REGISTER)[$$ ]/,/;/ s/\.D([^)]*)/.D(1'"'"'b0)/' \
	    $(CAPTURE_GRADE_FLOW)/sma_final.v > $(CAPTURE_GRADE_TIED)
	@test `diff $(CAPTURE_GRADE_FLOW)/sma_final.v $(CAPTURE_GRADE_TIED) | grep -c "^> *\.D(1'b0)"` -eq 1 || \
	    { echo "g160-check-capture-bad: the D pin of $(CAPTURE_REGISTER) was not tied once"; exit 1; }
	@if $(CHECK_MAKE) check-capture CAPTURE_DIR=$(CAPTURE_GRADE_BAD) CAPTURE_NETLIST=$(CAPTURE_GRADE_TIED) \
	    CAPTURE_SOURCE=$(CAPTURE_GRADE_FLOW)/sma_final.v SCAN_CHAINS=$(CAPTURE_GRADE_FLOW)/sma_scan_chains.tsv \
	    > $(CAPTURE_GRADE_BAD)/check.log 2>&1; then \
	    echo "check-capture passed the grade with its sticky register's D tied low"; exit 1; fi
	$(call capture_bad_verdict,g160-check-capture-bad,$(CAPTURE_GRADE_BAD)/$(call run_tag,$(CAPTURE_GRADE_TIED)),$(CAPTURE_GRADE_BAD)/check.log)
	@echo "g160-check-capture-bad: the capture check failed on the grade's tied sticky register, as it must"
