# ----------------------------------------------------------------
# grade_sim.mk: unit testbenches of the 160 MHz grade
# ----------------------------------------------------------------

GRADE_SIM_CPUS    ?= 11-14
GRADE_SIM_THREADS ?= 4
GRADE_SIM_TIMEOUT ?= 600
GRADE_SIM_PIN     := taskset -c $(GRADE_SIM_CPUS) timeout $(GRADE_SIM_TIMEOUT)

# Runs of a bad input call this file again on its own
GRADE_SIM_MAKE := $(MAKE) --no-print-directory -f $(lastword $(MAKEFILE_LIST))

# ----------------------------------------------------------------
# Input skid buffer
# ----------------------------------------------------------------

# The grade's patched copy, or the file named:
#   make check-skid SKID_RTL=build/checks-160/skid/bad_input/sma_input_skid.sv
SKID_DIR   := build/checks-160/skid
SKID_RTL   ?= build/sma_160/src/rtl/sma_input_skid.sv
SKID_BENCH := grade/sma_input_skid_tb.sv
SKID_SEED  ?= 1

# The bench runs in Poppy, and in Verilator as the sign-off runs benches.
# Each run must exit 0 and end with the PASS line.
.PHONY: check-skid skid-run
check-skid: g160-src
	@$(GRADE_SIM_MAKE) skid-run

skid-run:
	@rm -rf $(SKID_DIR)/poppy $(SKID_DIR)/verilator && mkdir -p $(SKID_DIR)/poppy $(SKID_DIR)/verilator
	@test -f $(SKID_RTL) || { echo "skid: no RTL $(SKID_RTL)"; echo "skid FAIL"; exit 1; }
	@printf '%s\n' $(SKID_RTL) $(SKID_BENCH) > $(SKID_DIR)/files.f
	@$(GRADE_SIM_PIN) poppy sim -f $(SKID_DIR)/files.f --top sma_input_skid_tb --timescale 1ns/1ps \
	    --cache $(SKID_DIR)/cache --threads $(GRADE_SIM_THREADS) --seed $(SKID_SEED) +seed=$(SKID_SEED) \
	    > $(SKID_DIR)/poppy/run.log 2>&1; echo $$? > $(SKID_DIR)/poppy/status
	@$(GRADE_SIM_PIN) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module sma_input_skid_tb -Mdir $(SKID_DIR)/verilator/obj -j $(GRADE_SIM_THREADS) \
	    -f $(SKID_DIR)/files.f > $(SKID_DIR)/verilator/build.log 2>&1 || \
	    { grep "%Error" $(SKID_DIR)/verilator/build.log | head -20; echo "skid verilator: no build"; }
	@if [ -x $(SKID_DIR)/verilator/obj/Vsma_input_skid_tb ]; then \
	    $(GRADE_SIM_PIN) $(SKID_DIR)/verilator/obj/Vsma_input_skid_tb +seed=$(SKID_SEED) \
	        > $(SKID_DIR)/verilator/run.log 2>&1; echo $$? > $(SKID_DIR)/verilator/status; \
	else echo 1 > $(SKID_DIR)/verilator/status; touch $(SKID_DIR)/verilator/run.log; fi
	@failed=0; for simulator in poppy verilator; do \
	    log=$(SKID_DIR)/$$simulator/run.log; status=`cat $(SKID_DIR)/$$simulator/status`; \
	    echo "skid $$simulator:"; grep -h "^full\|^stream\|^skid\|^ERROR" $$log | sed 's/^/  /'; \
	    if [ $$status -eq 124 ]; then echo "  no end within $(GRADE_SIM_TIMEOUT) s"; fi; \
	    verdict=`grep -x "sma_input_skid_tb PASS\|sma_input_skid_tb FAIL.*" $$log | tail -1`; \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "sma_input_skid_tb PASS" ]; then \
	        echo "skid $$simulator PASS"; \
	    else echo "skid $$simulator FAIL (exit $$status, $${verdict:-no verdict}, log $$log)"; failed=1; fi; \
	done; test $$failed -eq 0

# Bad input: a copy whose ready rule lets one more beat in, so that a
# fourth beat reaches the port register while three are held. Both
# simulators must run to a FAIL verdict, with a beat lost.
SKID_BAD := $(SKID_DIR)/bad_input

.PHONY: check-skid-bad
check-skid-bad: g160-src
	@rm -rf $(SKID_BAD) && mkdir -p $(SKID_BAD)
	@test -f $(SKID_RTL) || { echo "check-skid-bad: no RTL $(SKID_RTL)"; exit 1; }
	@sed "s/in_ready\( *\)<= (\(.*\)) <= 3'd2;/in_ready\1<= (\2) <= 3'd3;/" $(SKID_RTL) > $(SKID_BAD)/sma_input_skid.sv
	@! cmp -s $(SKID_RTL) $(SKID_BAD)/sma_input_skid.sv || \
	    { echo "check-skid-bad: the ready rule was not found in $(SKID_RTL)"; exit 1; }
	@diff $(SKID_RTL) $(SKID_BAD)/sma_input_skid.sv | grep "^[<>]"
	@if $(GRADE_SIM_MAKE) skid-run SKID_DIR=$(SKID_BAD) SKID_RTL=$(SKID_BAD)/sma_input_skid.sv \
	    > $(SKID_BAD)/check.log 2>&1; then \
	    echo "check-skid passed a buffer that takes a fourth beat"; exit 1; fi
	@for simulator in poppy verilator; do \
	    grep -q -x "sma_input_skid_tb FAIL.*" $(SKID_BAD)/$$simulator/run.log || \
	        { echo "check-skid-bad: $$simulator did not run to a FAIL verdict"; cat $(SKID_BAD)/check.log; exit 1; }; \
	    grep -q "a beat was lost" $(SKID_BAD)/$$simulator/run.log || \
	        { echo "check-skid-bad: $$simulator saw no lost beat"; exit 1; }; \
	done
	@grep -h "^skid\|^  full: edge  1[1-3]\|^  ERROR" $(SKID_BAD)/check.log | grep -v "^  ERROR" ; \
	    grep -h -m3 "^  ERROR" $(SKID_BAD)/check.log; grep -h -m1 "a beat was lost" $(SKID_BAD)/check.log
	@echo "check-skid-bad: the skid bench failed on the buffer that takes a fourth beat, as it must"
