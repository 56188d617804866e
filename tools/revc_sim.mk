# ----------------------------------------------------------------
# revc_sim.mk: unit testbenches of rev C's lane and sort
# ----------------------------------------------------------------

REVC_SIM_CPUS    ?= 8-11
REVC_SIM_THREADS ?= 4
REVC_SIM_TIMEOUT ?= 600
REVC_SIM_SEED    ?= 1
REVC_SIM_PIN     := taskset -c $(REVC_SIM_CPUS) timeout $(REVC_SIM_TIMEOUT)

# Runs of a bad input call this file again on its own
REVC_SIM_MAKE := $(MAKE) --no-print-directory -f $(lastword $(MAKEFILE_LIST))

REVC_SIM_SRC   ?= build/sma_revc/src/rtl
REVC_SIM_KIT   := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
REVC_SIM_SRAM  := $(REVC_SIM_KIT)/sg13g2_sram/verilog
REVC_SIM_CELLS := $(REVC_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(REVC_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# ----------------------------------------------------------------
# One bench in Poppy and in Verilator
# ----------------------------------------------------------------

# Called with RUN_DIR, RUN_TOP, RUN_FILES and RUN_LINES (the log lines
# to show). Each run must exit 0 and end with the PASS line, so
# Verilator's closing report lines are left out of the verdict.
.PHONY: revc-sim-run
revc-sim-run:
	@rm -rf $(RUN_DIR)/poppy $(RUN_DIR)/verilator && mkdir -p $(RUN_DIR)/poppy $(RUN_DIR)/verilator
	@for file in $(RUN_FILES) $(REVC_SIM_CELLS); do \
	    test -f $$file || { echo "$(RUN_TOP): no file $$file"; echo "$(RUN_TOP) FAIL"; exit 1; }; done
	@{ echo "-DFUNCTIONAL"; printf '%s\n' $(RUN_FILES); printf -- '-v %s\n' $(REVC_SIM_CELLS); } > $(RUN_DIR)/files.f
	@$(REVC_SIM_PIN) poppy sim -f $(RUN_DIR)/files.f --top $(RUN_TOP) --timescale 1ns/1ps \
	    --cache $(RUN_DIR)/cache --threads $(REVC_SIM_THREADS) --seed $(REVC_SIM_SEED) +seed=$(REVC_SIM_SEED) \
	    > $(RUN_DIR)/poppy/run.log 2>&1; echo $$? > $(RUN_DIR)/poppy/status
	@$(REVC_SIM_PIN) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module $(RUN_TOP) -Mdir $(RUN_DIR)/verilator/obj -j $(REVC_SIM_THREADS) \
	    -f $(RUN_DIR)/files.f > $(RUN_DIR)/verilator/build.log 2>&1 || \
	    { grep "%Error" $(RUN_DIR)/verilator/build.log | head -20; echo "$(RUN_TOP) verilator: no build"; }
	@if [ -x $(RUN_DIR)/verilator/obj/V$(RUN_TOP) ]; then \
	    $(REVC_SIM_PIN) $(RUN_DIR)/verilator/obj/V$(RUN_TOP) +seed=$(REVC_SIM_SEED) \
	        > $(RUN_DIR)/verilator/run.log 2>&1; echo $$? > $(RUN_DIR)/verilator/status; \
	else echo 1 > $(RUN_DIR)/verilator/status; touch $(RUN_DIR)/verilator/run.log; fi
	@failed=0; for simulator in poppy verilator; do \
	    log=$(RUN_DIR)/$$simulator/run.log; status=`cat $(RUN_DIR)/$$simulator/status`; \
	    echo "$(RUN_TOP) $$simulator:"; grep -h "$(RUN_LINES)" $$log | sed 's/^/  /'; \
	    grep -h -m5 "^ERROR" $$log | sed 's/^/  /'; \
	    if [ $$status -eq 124 ]; then echo "  no end within $(REVC_SIM_TIMEOUT) s"; fi; \
	    last=`grep -v "^- " $$log | tail -1`; \
	    verdict=`grep -x "$(RUN_TOP) PASS\|$(RUN_TOP) FAIL.*" $$log | tail -1`; \
	    if [ $$status -eq 0 ] && [ "$$last" = "$(RUN_TOP) PASS" ]; then \
	        echo "$(RUN_TOP) $$simulator PASS"; \
	    else echo "$(RUN_TOP) $$simulator FAIL (exit $$status, $${verdict:-no verdict}, log $$log)"; failed=1; fi; \
	done; test $$failed -eq 0

# ----------------------------------------------------------------
# Lane: held coefficient word
# ----------------------------------------------------------------

# The patched copy, or the file named:
#   make revc-check-lane LANE_RTL=build/checks-revc/lane/bad_input/sma_lane.sv
LANE_DIR   := build/checks-revc/lane
LANE_RTL   ?= $(REVC_SIM_SRC)/sma_lane.sv
LANE_BENCH := revc/sma_lane_tb.sv
LANE_FILES  = $(REVC_SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(REVC_SIM_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(REVC_SIM_SRC)/sma_pkg.sv $(REVC_SIM_SRC)/sma_clock_gate.sv \
              $(REVC_SIM_SRC)/sma_sram_1p_64x64.sv $(LANE_RTL) $(LANE_BENCH)
LANE_LINES := ^load:\|^segment:\|^read_\|^write_\|^reset \|^bin_change:\|^sma_lane_tb:

.PHONY: revc-check-lane lane-run
revc-check-lane: revc-src
	@$(REVC_SIM_MAKE) lane-run

lane-run:
	@$(REVC_SIM_MAKE) revc-sim-run RUN_DIR=$(LANE_DIR) RUN_TOP=sma_lane_tb RUN_FILES="$(LANE_FILES)" \
	    RUN_LINES="$(LANE_LINES)"

# Bad input: a copy whose held bin is cleared by ring writes only, so
# that a pair after a ring read is weighed with the word read. Both
# simulators must run to a FAIL verdict, with a chi mismatch.
LANE_BAD := $(LANE_DIR)/bad_input

.PHONY: revc-check-lane-bad
revc-check-lane-bad: revc-src
	@rm -rf $(LANE_BAD) && mkdir -p $(LANE_BAD)
	@test -f $(LANE_RTL) || { echo "revc-check-lane-bad: no RTL $(LANE_RTL)"; exit 1; }
	@sed 's/^\( *else if (coef_grant\))$$/\1 \&\& coef_write)/' $(LANE_RTL) > $(LANE_BAD)/sma_lane.sv
	@test `diff $(LANE_RTL) $(LANE_BAD)/sma_lane.sv | grep -c "^> .*coef_grant && coef_write)$$"` -eq 1 || \
	    { echo "revc-check-lane-bad: the clear of the held bin was not found once in $(LANE_RTL)"; exit 1; }
	@diff $(LANE_RTL) $(LANE_BAD)/sma_lane.sv | grep "^[<>]"
	@if $(REVC_SIM_MAKE) lane-run LANE_DIR=$(LANE_BAD) LANE_RTL=$(LANE_BAD)/sma_lane.sv \
	    > $(LANE_BAD)/check.log 2>&1; then \
	    echo "revc-check-lane passed a lane whose held bin survives a ring read"; exit 1; fi
	@for simulator in poppy verilator; do \
	    grep -q -x "sma_lane_tb FAIL.*" $(LANE_BAD)/$$simulator/run.log || \
	        { echo "revc-check-lane-bad: $$simulator did not run to a FAIL verdict"; cat $(LANE_BAD)/check.log; exit 1; }; \
	    grep -q "(chi mismatch)" $(LANE_BAD)/$$simulator/run.log || \
	        { echo "revc-check-lane-bad: $$simulator saw no chi mismatch"; exit 1; }; \
	done
	@grep -h "^sma_lane_tb \|^  read_\|^  write_same" $(LANE_BAD)/check.log
	@for simulator in poppy verilator; do \
	    echo "$$simulator: `grep -m1 "chi mismatch" $(LANE_BAD)/$$simulator/run.log`"; done
	@echo "revc-check-lane-bad: the lane bench failed on the lane whose held bin survives a ring read, as it must"

# ----------------------------------------------------------------
# Sort: credits while the data registers are gated
# ----------------------------------------------------------------

# The patched copy, or the file named:
#   make revc-check-sort SORT_RTL=build/checks-revc/sort/bad_input/sma_sort.sv
SORT_DIR   := build/checks-revc/sort
SORT_RTL   ?= $(REVC_SIM_SRC)/sma_sort.sv
SORT_BENCH := revc/sma_sort_tb.sv
SORT_FILES  = $(REVC_SIM_SRC)/sma_pkg.sv $(REVC_SIM_SRC)/sma_delay.sv $(REVC_SIM_SRC)/sma_clock_gate.sv \
              $(SORT_RTL) $(SORT_BENCH)
SORT_LINES := ^words:\|^credits\|^events:\|^sma_sort_tb:

.PHONY: revc-check-sort sort-run
revc-check-sort: revc-src
	@$(REVC_SIM_MAKE) sort-run

sort-run:
	@$(REVC_SIM_MAKE) revc-sim-run RUN_DIR=$(SORT_DIR) RUN_TOP=sma_sort_tb RUN_FILES="$(SORT_FILES)" \
	    RUN_LINES="$(SORT_LINES)"

# Bad input: a copy whose credit register moves from the free-running
# clock onto the gated clock of the sorted results, so that a bank
# released while no lane result arrives gives no credit. Both simulators
# must run to a FAIL verdict, with a credit lost.
SORT_BAD := $(SORT_DIR)/bad_input

.PHONY: revc-check-sort-bad
revc-check-sort-bad: revc-src
	@rm -rf $(SORT_BAD) && mkdir -p $(SORT_BAD)
	@test -f $(SORT_RTL) || { echo "revc-check-sort-bad: no RTL $(SORT_RTL)"; exit 1; }
	@sed -e "/^ *cand_credit *<= 2'b00;/d" -e "/^ *cand_credit *<= bank_release;/d" \
	    -e "s/^ *always_ff @(posedge sorted_clk) begin/&\n    cand_credit <= bank_release;/" \
	    $(SORT_RTL) > $(SORT_BAD)/sma_sort.sv
	@test `diff $(SORT_RTL) $(SORT_BAD)/sma_sort.sv | grep -c "^[<>]"` -eq 3 && \
	    grep -A1 "posedge sorted_clk" $(SORT_BAD)/sma_sort.sv | grep -q "cand_credit <= bank_release;" || \
	    { echo "revc-check-sort-bad: the credit register or the sorted results' clock was not found once in $(SORT_RTL)"; exit 1; }
	@diff $(SORT_RTL) $(SORT_BAD)/sma_sort.sv | grep "^[<>]"
	@if $(REVC_SIM_MAKE) sort-run SORT_DIR=$(SORT_BAD) SORT_RTL=$(SORT_BAD)/sma_sort.sv \
	    > $(SORT_BAD)/check.log 2>&1; then \
	    echo "revc-check-sort passed a sort whose credit stops with the sorted results"; exit 1; fi
	@for simulator in poppy verilator; do \
	    grep -q -x "sma_sort_tb FAIL.*" $(SORT_BAD)/$$simulator/run.log || \
	        { echo "revc-check-sort-bad: $$simulator did not run to a FAIL verdict"; cat $(SORT_BAD)/check.log; exit 1; }; \
	    grep -q "credit lost" $(SORT_BAD)/$$simulator/run.log || \
	        { echo "revc-check-sort-bad: $$simulator saw no lost credit"; exit 1; }; \
	done
	@grep -h "^sma_sort_tb \|^  credits" $(SORT_BAD)/check.log
	@for simulator in poppy verilator; do \
	    echo "$$simulator: `grep -m1 "credit lost" $(SORT_BAD)/$$simulator/run.log`"; done
	@echo "revc-check-sort-bad: the sort bench failed on the sort whose credit stops with the sorted results, as it must"
