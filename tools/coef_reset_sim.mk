# ----------------------------------------------------------------
# coef_reset_sim.mk: coefficient memory controls at a core reset
# ----------------------------------------------------------------

COEF_TEST_DIR     ?= build/coef_reset/test
COEF_BAD_DIR      ?= build/coef_reset/bad
COEF_TEST_CPUS    ?= 4-7
COEF_TEST_THREADS ?= 4
COEF_TEST_TIMEOUT ?= 600
COEF_TEST_TOP     := sma_coef_reset_tb
COEF_TEST_BENCH   := tests/coef_reset/sma_coef_reset_tb.sv
COEF_TEST_SIM     := taskset -c $(COEF_TEST_CPUS) timeout $(COEF_TEST_TIMEOUT) \
                     poppy sim --timescale 1ns/1ps --threads $(COEF_TEST_THREADS) \
                     --build-threads $(COEF_TEST_THREADS) --seed 1

# Set on a tree whose lanes hold the last coefficient word (rev C and
# the one-lane derivative), so that case 3 may not report itself as
# not applicable.
COEF_TEST_HELD_WORD ?=

# RTL in design.json's order. COEF_TEST_RTL_DIR takes the same files
# from another folder, COEF_TEST_RTL names them one by one, and the
# same holds for COEF_BAD_RTL_DIR and COEF_BAD_RTL.
COEF_DESIGN_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
COEF_TEST_RTL_DIR ?=
COEF_TEST_RTL     ?= $(if $(COEF_TEST_RTL_DIR),$(patsubst rtl/%,$(COEF_TEST_RTL_DIR)/%,$(COEF_DESIGN_RTL)),$(COEF_DESIGN_RTL))
COEF_BAD_RTL_DIR  ?=
COEF_BAD_RTL      ?= $(if $(COEF_BAD_RTL_DIR),$(patsubst rtl/%,$(COEF_BAD_RTL_DIR)/%,$(COEF_DESIGN_RTL)),$(COEF_DESIGN_RTL))

COEF_TEST_KIT    := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
COEF_TEST_MODELS := $(COEF_TEST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(COEF_TEST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(COEF_TEST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                    $(COEF_TEST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                    $(COEF_TEST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
COEF_TEST_CELLS  := $(COEF_TEST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(COEF_TEST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# ----------------------------------------------------------------
# One run
# ----------------------------------------------------------------

# Called with the output folder, the RTL files and any plusargs. The run
# leaves its log and exit status in the folder, and a missing file or an
# empty list is a failed run.
define coef_reset_run
	@mkdir -p $(1) && rm -f $(1)/run.log $(1)/status $(1)/files.f
	@if [ -z "$(strip $(2))" ]; then echo "$(COEF_TEST_TOP): no RTL files" > $(1)/run.log; echo 1 > $(1)/status; fi
	@for file in $(COEF_TEST_MODELS) $(COEF_TEST_CELLS) $(2) $(COEF_TEST_BENCH); do \
	    test -f $$file || { echo "$(COEF_TEST_TOP): no file $$file" >> $(1)/run.log; echo 1 > $(1)/status; }; done
	@if [ ! -f $(1)/status ]; then \
	    { echo "-DFUNCTIONAL"; printf '%s\n' $(COEF_TEST_MODELS) $(2) $(COEF_TEST_BENCH); \
	      printf -- '-v %s\n' $(COEF_TEST_CELLS); } > $(1)/files.f; \
	    start=$$(date +%s.%N); \
	    $(COEF_TEST_SIM) -f $(1)/files.f --top $(COEF_TEST_TOP) --cache $(1)/cache $(3) > $(1)/run.log 2>&1; \
	    echo $$? > $(1)/status; \
	    printf "$(COEF_TEST_TOP): run took %.1f s, log $(1)/run.log\n" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	fi
	@grep -h "^$(COEF_TEST_TOP)[ :]\|^ERROR\|^FATAL\|error" $(1)/run.log | head -40
	@if [ "`cat $(1)/status`" = 124 ]; then echo "$(COEF_TEST_TOP): no end within $(COEF_TEST_TIMEOUT) s"; fi
endef

# ----------------------------------------------------------------
# Targets
# ----------------------------------------------------------------

# Every case and fall point must pass or, for case 3 on a tree without
# a held word, report itself as not applicable. The run must exit 0.
.PHONY: coef-reset-test coef-reset-test-bad
coef-reset-test:
	$(call coef_reset_run,$(COEF_TEST_DIR),$(COEF_TEST_RTL),$(if $(COEF_TEST_HELD_WORD),+held_word))
	@status=`cat $(COEF_TEST_DIR)/status`; log=$(COEF_TEST_DIR)/run.log; \
	summary=`grep -x "$(COEF_TEST_TOP): [0-9]* passed, [0-9]* failed, [0-9]* not applicable" $$log | tail -1`; \
	passed=`echo "$$summary" | sed -n 's/.*: \([0-9]*\) passed, .*/\1/p'`; \
	skipped=`echo "$$summary" | sed -n 's/.*, \([0-9]*\) not applicable$$/\1/p'`; \
	listed=`grep -c "^$(COEF_TEST_TOP) case 3 fall [0-9.]* ns not applicable: no held word" $$log`; \
	if [ "$$status" = 0 ] && [ -n "$$passed" ] && [ "$$passed" -gt 0 ] && [ "$$listed" = "$$skipped" ] \
	   && [ "$$summary" = "$(COEF_TEST_TOP): $$passed passed, 0 failed, $$skipped not applicable" ] \
	   && [ "`tail -1 $$log`" = "$(COEF_TEST_TOP) PASS" ] && ! grep -q "^$(COEF_TEST_TOP) FAIL" $$log; then \
	    echo "coef-reset-test: PASS ($$summary)"; \
	else echo "coef-reset-test: FAIL (exit $$status, $${summary:-no summary})"; exit 1; fi

# On sources before the change at least one run must fail, and every
# failed run must fail because a control pin changed between edges: no
# vacuous case, no time-out and no run that did not reach its summary.
# A held-word run may pass there, since the same reset also clears the
# pair valid between edges.
coef-reset-test-bad:
	$(call coef_reset_run,$(COEF_BAD_DIR),$(COEF_BAD_RTL))
	@status=`cat $(COEF_BAD_DIR)/status`; log=$(COEF_BAD_DIR)/run.log; \
	summary=`grep -x "$(COEF_TEST_TOP): [0-9]* passed, [0-9]* failed, [0-9]* not applicable" $$log | tail -1`; \
	passed=`echo "$$summary" | sed -n 's/.*: \([0-9]*\) passed, .*/\1/p'`; \
	failed=`echo "$$summary" | sed -n 's/.*, \([0-9]*\) failed, .*/\1/p'`; \
	skipped=`echo "$$summary" | sed -n 's/.*, \([0-9]*\) not applicable$$/\1/p'`; \
	changed=`grep -c "^$(COEF_TEST_TOP) FAIL case [123] fall [0-9.]* ns (change between edges): " $$log`; \
	other=`grep "^$(COEF_TEST_TOP) FAIL ." $$log | grep -vc "(change between edges): "`; \
	if [ "$$status" != 0 ] && [ "$$status" != 124 ] && [ -n "$$failed" ] && [ "$$failed" -gt 0 ] \
	   && [ "$$summary" = "$(COEF_TEST_TOP): $$passed passed, $$failed failed, $$skipped not applicable" ] \
	   && [ "$$changed" = "$$failed" ] && [ "$$other" = 0 ]; then \
	    echo "coef-reset-test-bad: PASS, $$changed of $$((passed + failed)) runs saw a control pin change between edges, $$skipped not applicable"; \
	else echo "coef-reset-test-bad: FAIL (exit $$status, $${summary:-no summary}, $$changed changes, $$other other failures)"; \
	    exit 1; fi
