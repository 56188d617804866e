# ----------------------------------------------------------------
# l1b_bench.mk: the derivative's rev B bench on broken copies
# ----------------------------------------------------------------

L1B_BENCH_DIR     := build/checks-1lane-revb/broken
L1B_BENCH_FILE    := $(lastword $(MAKEFILE_LIST))
L1B_BENCH_CPUS    ?= 2-7
L1B_BENCH_THREADS ?= 2
L1B_BENCH_JOBS    ?= 3
L1B_BENCH_TIMEOUT ?= 900
L1B_BENCH_SIM     := taskset -c $(L1B_BENCH_CPUS) timeout $(L1B_BENCH_TIMEOUT) \
                     poppy sim --timescale 1ns/1ps --threads $(L1B_BENCH_THREADS) \
                     --build-threads $(L1B_BENCH_THREADS)

L1B_BENCH_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
L1B_BENCH_MODELS := $(L1B_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(L1B_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(L1B_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                    $(L1B_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                    $(L1B_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
L1B_BENCH_CELLS  := -v $(L1B_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    -v $(L1B_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
L1B_BENCH_TB     := tb/sma_tb_pkg.sv tb/sma_tb.sv tb/sma_held_check.sv

# ----------------------------------------------------------------
# Copies, their runs and the expected first error
# ----------------------------------------------------------------

# good: rev B as built. late: the flag loaded a cycle after the rounds
# end, when round_proposed has cleared. midpass: the flag set by a
# proposal of a round whose number has reached ROUNDS, while the round
# runs. noselect: the flag ORed into bit 10 of every word offered, match
# words too. clearfirst: a STATUS clear that wins over a set in the same
# cycle. ringclk: the sticky flop clocked by ring_clk. ringreset: the
# sticky flop reset by the ring reset instead of the core reset.
L1B_BENCH_COPIES := good late midpass noselect clearfirst ringclk ringreset

L1B_BENCH_RUNS_good       := resolver races core_reset
L1B_BENCH_RUNS_late       := resolver
L1B_BENCH_RUNS_midpass    := races
L1B_BENCH_RUNS_noselect   := resolver
L1B_BENCH_RUNS_clearfirst := races
L1B_BENCH_RUNS_ringclk    := resolver
L1B_BENCH_RUNS_ringreset  := core_reset

L1B_BENCH_ERROR_late_resolver        := phase chain_rounds0: east word [0-9]* of the phase: expected [0-9a-f]* (trailer .*), received [0-9a-f]* (trailer .*)$$
L1B_BENCH_ERROR_midpass_races        := phase limit_raise: event of group 6: [0-9]* received words match none of its [0-9]* outcomes; trailer .*
L1B_BENCH_ERROR_noselect_resolver    := phase chain_rounds0: east word [0-9]* of the phase: expected [0-9a-f]* (match .*), received [0-9a-f]* (match .*)$$
L1B_BENCH_ERROR_clearfirst_races     := phase drain: coincidence missed: race 7 (limit_clear): .*
L1B_BENCH_ERROR_ringclk_resolver     := phase counters: ring frame [0-9]* byte [0-9]*: expected frame 1 data 43 (mask ff), received frame 1 data 03$$
L1B_BENCH_ERROR_ringreset_core_reset := phase limit_reset_after: ring frame [0-9]* byte [0-9]*: expected frame 1 data 01 (mask ff), received frame 1 data 41$$

# The flag's copies must fail first on a word that differs from the
# expected one in bit 10 alone.
L1B_BENCH_FLAG  := 0x400
L1B_BENCH_FIELD := late noselect

l1b_bench_field = words=`echo "$$$(1)" | sed 's/.* expected \([0-9a-f]*\) .*, received \([0-9a-f]*\) .*/\1 \2/'`; \
                  set -- $$words; [ $$\# -eq 2 ] && [ $$(( (0x$$1 ^ 0x$$2) & ~$(L1B_BENCH_FLAG) )) -eq 0 ] && \
                  [ $$(( 0x$$1 ^ 0x$$2 )) -ne 0 ]

# ----------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------

define l1b_bench_copy
	@rm -rf $(L1B_BENCH_DIR)/$(1) && mkdir -p $(L1B_BENCH_DIR)/$(1)
	@cp -r $(L1B_SRC) $(L1B_BENCH_DIR)/$(1)/src
	@rm -f $(L1B_BENCH_DIR)/$(1)/src/stamp
endef

L1B_BENCH_RESOLVER := rtl/sma_resolver.sv
L1B_BENCH_REGS     := rtl/sma_regs.sv
L1B_BENCH_TOP      := rtl/sma.sv

# Each copy must differ from rev B in exactly the lines named
l1b_bench_diff = diff $(L1B_SRC)/$(2) $(L1B_BENCH_DIR)/$(1)/src/$(2) > $(L1B_BENCH_DIR)/$(1)/$(notdir $(2)).diff; \
                 test `grep -c "^[<>]" $(L1B_BENCH_DIR)/$(1)/$(notdir $(2)).diff` -eq $(3) || \
                 { echo "l1b-bench $(1): $(2) was not edited as planned"; cat $(L1B_BENCH_DIR)/$(1)/$(notdir $(2)).diff; exit 1; }

.PHONY: $(addprefix l1b-bench-copy-,$(L1B_BENCH_COPIES))
l1b-bench-copy-late:
	$(call l1b_bench_copy,late)
	@sed 's/^\(    end else if (\)start_sweep\() begin\)$$/\1table_sweep\2/' \
	    $(L1B_SRC)/$(L1B_BENCH_RESOLVER) > $(L1B_BENCH_DIR)/late/src/$(L1B_BENCH_RESOLVER)
	@$(call l1b_bench_diff,late,$(L1B_BENCH_RESOLVER),2)
	@grep -A1 "^    end else if (table_sweep) begin$$" $(L1B_BENCH_DIR)/late/src/$(L1B_BENCH_RESOLVER) | \
	    grep -q "^      round_limit <= round_proposed;$$" || { echo "l1b-bench late: the load was not delayed"; exit 1; }
	@echo "l1b-bench late: the flag loaded from round_proposed a cycle after the rounds end"

l1b-bench-copy-midpass:
	$(call l1b_bench_copy,midpass)
	@sed -e '/^    end else if (start_sweep) begin$$/{N;s/^    end else if (start_sweep) begin\n      round_limit <= round_proposed;$$/    end else if (proposal_valid \&\& round_number >= rounds) begin\n      round_limit <= 1'"'"'b1;/}' \
	    $(L1B_SRC)/$(L1B_BENCH_RESOLVER) > $(L1B_BENCH_DIR)/midpass/src/$(L1B_BENCH_RESOLVER)
	@$(call l1b_bench_diff,midpass,$(L1B_BENCH_RESOLVER),4)
	@grep -A1 "^    end else if (proposal_valid && round_number >= rounds) begin$$" \
	    $(L1B_BENCH_DIR)/midpass/src/$(L1B_BENCH_RESOLVER) | grep -q "^      round_limit <= 1'b1;$$" || \
	    { echo "l1b-bench midpass: the flag's set was not moved into the round"; exit 1; }
	@echo "l1b-bench midpass: the flag set by a proposal once the round number reaches ROUNDS"

l1b-bench-copy-noselect:
	$(call l1b_bench_copy,noselect)
	@sed "s/^\( *assign skid_in_data *= (state == STATE_TRAILER) ? trailer_word : \)match_word;$$/\1(match_word | {37'd0, round_limit, 10'd0});/" \
	    $(L1B_SRC)/$(L1B_BENCH_RESOLVER) > $(L1B_BENCH_DIR)/noselect/src/$(L1B_BENCH_RESOLVER)
	@$(call l1b_bench_diff,noselect,$(L1B_BENCH_RESOLVER),2)
	@echo "l1b-bench noselect: the flag ORed into bit 10 of every word offered"

l1b-bench-copy-clearfirst:
	$(call l1b_bench_copy,clearfirst)
	@sed 's/^\( *round_limit_sticky <= \)set_round_limit | (round_limit_sticky & ~(write_status & write_value\[6\]));$$/\1(set_round_limit | round_limit_sticky) \& ~(write_status \& write_value[6]);/' \
	    $(L1B_SRC)/$(L1B_BENCH_REGS) > $(L1B_BENCH_DIR)/clearfirst/src/$(L1B_BENCH_REGS)
	@$(call l1b_bench_diff,clearfirst,$(L1B_BENCH_REGS),2)
	@echo "l1b-bench clearfirst: a STATUS clear wins over a set in the same cycle"

# The sticky flop leaves the register unit's block for one of its own
# on the named clock and reset.
L1B_BENCH_STICKY_LINES := /^      round_limit_sticky <= 1'b0;$$/d; /^      round_limit_sticky <= set_round_limit | /d

# copy, clock, reset, top's port, top's net
define l1b_bench_own_flop
	$(call l1b_bench_copy,$(1))
	@printf '%s\n' "" \
	    "  always_ff @(posedge $(2) or negedge $(3)) begin" \
	    "    if (!$(3)) begin" \
	    "      round_limit_sticky <= 1'b0;" \
	    "    end else begin" \
	    "      round_limit_sticky <= set_round_limit | (round_limit_sticky & ~(write_status & write_value[6]));" \
	    "    end" \
	    "  end" > $(L1B_BENCH_DIR)/$(1)/sticky.sv
	@sed -e "$(L1B_BENCH_STICKY_LINES)" \
	    -e 's/^  input  logic        round_limit$$/  input  logic        round_limit,\n  input  logic        $(4)/' \
	    -e '/^  assign set_round_limit = trailer_sent & round_limit;$$/r $(L1B_BENCH_DIR)/$(1)/sticky.sv' \
	    $(L1B_SRC)/$(L1B_BENCH_REGS) > $(L1B_BENCH_DIR)/$(1)/src/$(L1B_BENCH_REGS)
	@sed 's/^    \.round_limit      (round_limit)$$/    .round_limit      (round_limit),\n    .$(4) ($(5))/' \
	    $(L1B_SRC)/$(L1B_BENCH_TOP) > $(L1B_BENCH_DIR)/$(1)/src/$(L1B_BENCH_TOP)
	@$(call l1b_bench_diff,$(1),$(L1B_BENCH_REGS),13)
	@$(call l1b_bench_diff,$(1),$(L1B_BENCH_TOP),3)
endef

l1b-bench-copy-ringclk:
	$(call l1b_bench_own_flop,ringclk,ring_clk,rst_n,ring_clk,ring_clk)
	@echo "l1b-bench ringclk: the sticky flop clocked by ring_clk"

l1b-bench-copy-ringreset:
	$(call l1b_bench_own_flop,ringreset,clk,ring_rst_n,ring_rst_n,ring_reset_n)
	@echo "l1b-bench ringreset: the sticky flop reset by the ring reset"

l1b-bench-copy-good:
	@rm -rf $(L1B_BENCH_DIR)/good && mkdir -p $(L1B_BENCH_DIR)/good

L1B_BENCH_SOURCE = $(if $(filter good,$(1)),$(L1B_SRC),$(L1B_BENCH_DIR)/$(1)/src)

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

# A run that times out, crashes or prints no verdict fails, whatever
# the copy.
.PHONY: l1b-bench-broken $(addprefix l1b-bench-,$(L1B_BENCH_COPIES))
$(addprefix l1b-bench-,$(L1B_BENCH_COPIES)): l1b-bench-%: l1b-bench-copy-%
	@source=$(call L1B_BENCH_SOURCE,$*); \
	    { echo "-DFUNCTIONAL"; printf '%s\n' $(L1B_BENCH_MODELS); \
	      python3 -c 'import json; print("\n".join(json.load(open("$(L1B_DIR)/design.json"))["files"]))' | \
	          sed "s|^$(L1B_SRC)/|$$source/|"; \
	      for file in $(L1B_BENCH_TB); do echo $$source/$$file; done; \
	      echo "$(L1B_BENCH_CELLS)"; } > $(L1B_BENCH_DIR)/$*/files.f
	@test `grep -c "^$(call L1B_BENCH_SOURCE,$*)/rtl/" $(L1B_BENCH_DIR)/$*/files.f` -gt 0 || \
	    { echo "l1b-bench $*: no RTL in $(L1B_BENCH_DIR)/$*/files.f"; exit 1; }
	@failed=0; for run in $(L1B_BENCH_RUNS_$*); do \
	    log=$(L1B_BENCH_DIR)/$*/$$run.log; start=`date +%s`; \
	    $(L1B_BENCH_SIM) -f $(L1B_BENCH_DIR)/$*/files.f --top sma_tb --cache $(L1B_BENCH_DIR)/$*/cache \
	        +test=$$run +case=$(call L1B_BENCH_SOURCE,$*)/tests/cases/$$run.txt +period_ns=$(L1_PERIOD) \
	        > $$log 2>&1; status=$$?; seconds=$$((`date +%s` - start)); \
	    verdict=`grep -x "BENCH PASS\|BENCH FAIL" $$log | tail -1`; \
	    first=`grep -m1 "^ERROR " $$log`; \
	    grep -h "^bench $$run: [0-9]* errors" $$log | sed "s/^/l1b-bench $*: /"; \
	    if [ $$status -eq 124 ]; then verdict="no end within $(L1B_BENCH_TIMEOUT) s"; \
	    elif [ $$status -ne 0 ]; then verdict="exit $$status, $${verdict:-no verdict}"; \
	    else verdict="$${verdict:-no verdict}"; fi; \
	    expected=""; case $$run in $(foreach run,$(L1B_BENCH_RUNS_$*),($(run)) expected='$(L1B_BENCH_ERROR_$*_$(run))';;) esac; \
	    if [ $* = good ]; then \
	        [ "$$verdict" = "BENCH PASS" ] && [ -z "$$first" ] && result=PASS || result=FAIL; \
	    else \
	        [ "$$verdict" = "BENCH FAIL" ] && [ -n "$$expected" ] && \
	            echo "$$first" | grep -q "^ERROR [0-9.]* ns cycle [0-9]* $$expected" && \
	            $(if $(filter $*,$(L1B_BENCH_FIELD)),{ $(call l1b_bench_field,first); } &&) result=FAILED || result=FAIL; \
	    fi; \
	    echo "l1b-bench $* $$run: $$verdict in $$seconds s, $${first:-no error}"; \
	    if [ $$result = FAIL ]; then failed=1; \
	        echo "l1b-bench $* $$run: not as expected (log $$log)"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "l1b-bench $*: FAIL"; exit 1; fi; \
	echo "l1b-bench $*: $(if $(filter good,$*),every run passed,every run failed with its expected error)"

# The good copy must pass and each broken copy must fail as expected,
# three at a time, two threads each, by this file on its own.
L1B_BENCH_VARS = L1B_DIR=$(L1B_DIR) L1B_SRC=$(L1B_SRC) L1_PERIOD=$(L1_PERIOD)

l1b-bench-broken: l1b-src
	@mkdir -p $(L1B_BENCH_DIR)
	@failed=""; \
	$(MAKE) --no-print-directory -f $(L1B_BENCH_FILE) -k -O -j $(L1B_BENCH_JOBS) $(L1B_BENCH_VARS) \
	    $(addprefix l1b-bench-,$(L1B_BENCH_COPIES)) > $(L1B_BENCH_DIR)/runs.log 2>&1; \
	grep "^l1b-bench" $(L1B_BENCH_DIR)/runs.log; \
	for copy in $(L1B_BENCH_COPIES); do \
	    grep -q "^l1b-bench $$copy: every run" $(L1B_BENCH_DIR)/runs.log || failed="$$failed $$copy"; done; \
	if [ -n "$$failed" ]; then echo "l1b-bench-broken: failed:$$failed (log $(L1B_BENCH_DIR)/runs.log)"; exit 1; fi; \
	echo "l1b-bench-broken: rev B passed, and every broken copy failed as it must"
