# ----------------------------------------------------------------
# revc_bench.mk: rev C bench on copies with broken clock gates
# ----------------------------------------------------------------

REVC_BENCH_DIR     := build/checks-revc/broken
REVC_BENCH_FILE    := $(lastword $(MAKEFILE_LIST))
REVC_BENCH_CPUS    ?= 2-7
REVC_BENCH_THREADS ?= 2
REVC_BENCH_JOBS    ?= 3
REVC_BENCH_TIMEOUT ?= 900
REVC_BENCH_SIM     := taskset -c $(REVC_BENCH_CPUS) timeout $(REVC_BENCH_TIMEOUT) \
                      poppy sim --timescale 1ns/1ps --threads $(REVC_BENCH_THREADS) \
                      --build-threads $(REVC_BENCH_THREADS)

REVC_BENCH_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
REVC_BENCH_MODELS := $(REVC_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(REVC_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     $(REVC_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                     $(REVC_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                     $(REVC_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
REVC_BENCH_CELLS  := -v $(REVC_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     -v $(REVC_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
REVC_BENCH_TB     := tb/sma_tb_pkg.sv tb/sma_tb.sv tb/sma_held_check.sv

# ----------------------------------------------------------------
# Copies, their runs and the expected first error
# ----------------------------------------------------------------

# good: rev C as built. credit: the sort's candidate credit register on
# sorted_clk. counter: the window's credit counter on a clock that runs
# only while an event starts or pairs are issued. ready: the resolver's
# initialization, tag and READY on a clock that runs only while an event
# is pending. holder: the fibre state's group clock opened for the
# proposer's group alone, so that a holder in another group keeps its
# held flag when it is displaced. holder15: the same for group 15 alone,
# whose holders only the resolver run's group holder phases displace
# from another group.
REVC_BENCH_COPIES := good credit counter ready holder holder15

REVC_BENCH_RUNS_good     := window workload core_reset resolver
REVC_BENCH_RUNS_credit   := window workload
REVC_BENCH_RUNS_counter  := window workload
REVC_BENCH_RUNS_ready    := core_reset
REVC_BENCH_RUNS_holder   := resolver workload
REVC_BENCH_RUNS_holder15 := resolver

# A broken copy must end with BENCH FAIL, and its first error must be
# this one. Byte 19 of a frame carries bit 0 of the read data, which is
# READY in a STATUS read.
REVC_BENCH_STALL := phase [a-z0-9_]*: watchdog: no progress
REVC_BENCH_READY := phase ring: ring frame [0-9]* byte 19: expected frame 1 data [0-9a-f][13579bdf] (mask [0-9a-f]*), received frame 1 data [0-9a-f][02468ace]$$

REVC_BENCH_ERROR_credit_window     := $(REVC_BENCH_STALL)
REVC_BENCH_ERROR_credit_workload   := phase new_bins: watchdog: no progress
REVC_BENCH_ERROR_counter_window    := $(REVC_BENCH_STALL)
REVC_BENCH_ERROR_counter_workload  := phase new_bins: watchdog: no progress
REVC_BENCH_ERROR_ready_core_reset  := $(REVC_BENCH_READY)
REVC_BENCH_ERROR_holder_resolver   := phase back_to_back: east word [0-9]* of the phase: expected
REVC_BENCH_ERROR_holder_workload   := phase workload: east word [0-9]* of the phase: expected
REVC_BENCH_ERROR_holder15_resolver := phase group_holders_lower: east word [0-9]* of the phase: expected

# ----------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------

# copy name
define revc_bench_copy
	@rm -rf $(REVC_BENCH_DIR)/$(1) && mkdir -p $(REVC_BENCH_DIR)/$(1)
	@cp -r $(REVC_SRC) $(REVC_BENCH_DIR)/$(1)/src
	@rm -f $(REVC_BENCH_DIR)/$(1)/src/stamp
endef

# Credit pulses taken on the gated clock of the sorted results
REVC_BENCH_SORT := rtl/sma_sort.sv

.PHONY: $(addprefix revc-bench-copy-,$(REVC_BENCH_COPIES))
revc-bench-copy-credit:
	$(call revc_bench_copy,credit)
	@sed -e '/^ *cand_credit *<= 2.b00;$$/d' -e '/^ *cand_credit *<= bank_release;$$/d' -e '/^endmodule/d' \
	    $(REVC_SRC)/$(REVC_BENCH_SORT) > $(REVC_BENCH_DIR)/credit/src/$(REVC_BENCH_SORT)
	@printf '%s\n' "" \
	    "  always_ff @(posedge sorted_clk or negedge rst_n)" \
	    "    if (!rst_n)" \
	    "      cand_credit <= 2'b00;" \
	    "    else" \
	    "      cand_credit <= bank_release;" \
	    "" "endmodule" >> $(REVC_BENCH_DIR)/credit/src/$(REVC_BENCH_SORT)
	@diff $(REVC_SRC)/$(REVC_BENCH_SORT) $(REVC_BENCH_DIR)/credit/src/$(REVC_BENCH_SORT) \
	    > $(REVC_BENCH_DIR)/credit/break.diff; \
	    test `grep -c "^< *cand_credit *<=" $(REVC_BENCH_DIR)/credit/break.diff` -eq 2 && \
	    test `grep -c "^> *always_ff @(posedge sorted_clk or negedge rst_n)" $(REVC_BENCH_DIR)/credit/break.diff` -eq 1 && \
	    test `grep -c "^> *cand_credit *<=" $(REVC_BENCH_DIR)/credit/break.diff` -eq 2 || \
	    { echo "revc-bench credit: the credit register was not moved in $(REVC_BENCH_SORT)"; exit 1; }
	@echo "revc-bench credit: cand_credit moved onto sorted_clk in $(REVC_BENCH_SORT)"

# Credit counter clocked only while an event starts or pairs are issued
REVC_BENCH_WINDOW := rtl/sma_window.sv

revc-bench-copy-counter:
	$(call revc_bench_copy,counter)
	@sed -e '/^ *credits *<= 2.d2;$$/d' -e '/^ *credits *<= credits - /d' -e '/^endmodule/d' \
	    $(REVC_SRC)/$(REVC_BENCH_WINDOW) > $(REVC_BENCH_DIR)/counter/src/$(REVC_BENCH_WINDOW)
	@printf '%s\n' "" \
	    "  logic credit_clk;" "" \
	    "  sma_clock_gate u_credit_gate (" \
	    "    .clk         (clk)," \
	    "    .enable      (decide | (|lane_valid))," \
	    "    .scan_enable (scan_enable)," \
	    "    .gated_clk   (credit_clk)" \
	    "  );" "" \
	    "  always_ff @(posedge credit_clk or negedge rst_n)" \
	    "    if (!rst_n)" \
	    "      credits <= 2'd2;" \
	    "    else" \
	    "      credits <= credits - {1'b0, decide} + {1'b0, cand_credit[0]} + {1'b0, cand_credit[1]};" \
	    "" "endmodule" >> $(REVC_BENCH_DIR)/counter/src/$(REVC_BENCH_WINDOW)
	@diff $(REVC_SRC)/$(REVC_BENCH_WINDOW) $(REVC_BENCH_DIR)/counter/src/$(REVC_BENCH_WINDOW) \
	    > $(REVC_BENCH_DIR)/counter/break.diff; \
	    test `grep -c "^< *credits *<=" $(REVC_BENCH_DIR)/counter/break.diff` -eq 2 && \
	    test `grep -c "^> *always_ff @(posedge credit_clk or negedge rst_n)" $(REVC_BENCH_DIR)/counter/break.diff` -eq 1 && \
	    test `grep -c "^> *credits *<=" $(REVC_BENCH_DIR)/counter/break.diff` -eq 2 || \
	    { echo "revc-bench counter: the credit counter was not moved in $(REVC_BENCH_WINDOW)"; exit 1; }
	@echo "revc-bench counter: the credit counter moved onto credit_clk in $(REVC_BENCH_WINDOW)"

# Initialization, tag and READY clocked only while an event is pending
REVC_BENCH_RESOLVER := rtl/sma_resolver.sv

revc-bench-copy-ready:
	$(call revc_bench_copy,ready)
	@printf '%s\n' "" \
	    "  logic init_clk;" "" \
	    "  sma_clock_gate u_init_gate (" \
	    "    .clk         (clk)," \
	    "    .enable      (event_valid | (|event_pending))," \
	    "    .scan_enable (scan_enable)," \
	    "    .gated_clk   (init_clk)" \
	    "  );" > $(REVC_BENCH_DIR)/ready/init_gate.sv
	@sed -e '/^ *assign init_done = /r $(REVC_BENCH_DIR)/ready/init_gate.sv' \
	    -e '/^ *assign init_done = /,/^  end$$/ s/@(posedge clk or negedge rst_n)/@(posedge init_clk or negedge rst_n)/' \
	    $(REVC_SRC)/$(REVC_BENCH_RESOLVER) > $(REVC_BENCH_DIR)/ready/src/$(REVC_BENCH_RESOLVER)
	@diff $(REVC_SRC)/$(REVC_BENCH_RESOLVER) $(REVC_BENCH_DIR)/ready/src/$(REVC_BENCH_RESOLVER) \
	    > $(REVC_BENCH_DIR)/ready/break.diff; \
	    test `grep -c "^> *always_ff @(posedge init_clk or negedge rst_n)" $(REVC_BENCH_DIR)/ready/break.diff` -eq 1 && \
	    test `grep -c "^> *sma_clock_gate u_init_gate" $(REVC_BENCH_DIR)/ready/break.diff` -eq 1 && \
	    sed -n '/posedge init_clk/,/^  end$$/p' $(REVC_BENCH_DIR)/ready/src/$(REVC_BENCH_RESOLVER) | \
	        grep -q "ready *<= 1'b1" || \
	    { echo "revc-bench ready: the initialization was not moved in $(REVC_BENCH_RESOLVER)"; exit 1; }
	@echo "revc-bench ready: initialization, tag and READY moved onto init_clk in $(REVC_BENCH_RESOLVER)"

# Group clocks of the fibre state opened by the proposer's group alone
REVC_BENCH_FIBRES := rtl/sma_resolver_fibres.sv

revc-bench-copy-holder:
	$(call revc_bench_copy,holder)
	@sed 's/^\( *\)|| (holder_lost && result_holder\[6:3\] == 4.(group));$$/\1;/' \
	    $(REVC_SRC)/$(REVC_BENCH_FIBRES) > $(REVC_BENCH_DIR)/holder/src/$(REVC_BENCH_FIBRES)
	@diff $(REVC_SRC)/$(REVC_BENCH_FIBRES) $(REVC_BENCH_DIR)/holder/src/$(REVC_BENCH_FIBRES) \
	    > $(REVC_BENCH_DIR)/holder/break.diff; \
	    test `grep -c "^< *|| (holder_lost" $(REVC_BENCH_DIR)/holder/break.diff` -eq 1 || \
	    { echo "revc-bench holder: the holder's group was not dropped in $(REVC_BENCH_FIBRES)"; exit 1; }
	@echo "revc-bench holder: group clocks opened by the proposer's group alone in $(REVC_BENCH_FIBRES)"

# The holder's term kept in every group's enable but group 15's
REVC_BENCH_HOLDER_GROUP := 15

revc-bench-copy-holder15:
	$(call revc_bench_copy,holder15)
	@sed 's/^\( *|| (holder_lost && result_holder\[6:3\] == 4.(group)\));$$/\1 \&\& group != $(REVC_BENCH_HOLDER_GROUP));/' \
	    $(REVC_SRC)/$(REVC_BENCH_FIBRES) > $(REVC_BENCH_DIR)/holder15/src/$(REVC_BENCH_FIBRES)
	@diff $(REVC_SRC)/$(REVC_BENCH_FIBRES) $(REVC_BENCH_DIR)/holder15/src/$(REVC_BENCH_FIBRES) \
	    > $(REVC_BENCH_DIR)/holder15/break.diff; \
	    test `grep -c "^< *|| (holder_lost" $(REVC_BENCH_DIR)/holder15/break.diff` -eq 1 && \
	    test `grep -c "^> *|| (holder_lost .* && group != $(REVC_BENCH_HOLDER_GROUP));$$" $(REVC_BENCH_DIR)/holder15/break.diff` -eq 1 || \
	    { echo "revc-bench holder15: the holder's term was not dropped from group $(REVC_BENCH_HOLDER_GROUP) in $(REVC_BENCH_FIBRES)"; exit 1; }
	@echo "revc-bench holder15: group $(REVC_BENCH_HOLDER_GROUP)'s clock opened by its proposers alone in $(REVC_BENCH_FIBRES)"

# The good copy is rev C's own source folder, run in place
revc-bench-copy-good:
	@rm -rf $(REVC_BENCH_DIR)/good && mkdir -p $(REVC_BENCH_DIR)/good

REVC_BENCH_SOURCE = $(if $(filter good,$(1)),$(REVC_SRC),$(REVC_BENCH_DIR)/$(1)/src)

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

# Each copy runs its runs in turn, and its target passes only if every
# run ends as expected. A run that times out, crashes or prints no
# verdict fails, whatever the copy.
.PHONY: revc-bench-broken $(addprefix revc-bench-,$(REVC_BENCH_COPIES))
$(addprefix revc-bench-,$(REVC_BENCH_COPIES)): revc-bench-%: revc-bench-copy-%
	@source=$(call REVC_BENCH_SOURCE,$*); \
	    { echo "-DFUNCTIONAL"; printf '%s\n' $(REVC_BENCH_MODELS); \
	      python3 -c 'import json; print("\n".join(json.load(open("$(REVC_DIR)/design.json"))["files"]))' | \
	          sed "s|^$(REVC_SRC)/|$$source/|"; \
	      for file in $(REVC_BENCH_TB); do echo $$source/$$file; done; \
	      echo "$(REVC_BENCH_CELLS)"; } > $(REVC_BENCH_DIR)/$*/files.f
	@test `grep -c "^$(call REVC_BENCH_SOURCE,$*)/rtl/" $(REVC_BENCH_DIR)/$*/files.f` -gt 0 || \
	    { echo "revc-bench $*: no RTL in $(REVC_BENCH_DIR)/$*/files.f"; exit 1; }
	@failed=0; for run in $(REVC_BENCH_RUNS_$*); do \
	    log=$(REVC_BENCH_DIR)/$*/$$run.log; \
	    $(REVC_BENCH_SIM) -f $(REVC_BENCH_DIR)/$*/files.f --top sma_tb --cache $(REVC_BENCH_DIR)/$*/cache \
	        +test=$$run +case=$(call REVC_BENCH_SOURCE,$*)/tests/cases/$$run.txt +period_ns=$(REVC_PERIOD) \
	        > $$log 2>&1; status=$$?; \
	    verdict=`grep -x "BENCH PASS\|BENCH FAIL" $$log | tail -1`; \
	    first=`grep -m1 "^ERROR " $$log`; \
	    grep -h "^bench $$run: [0-9]* errors" $$log | sed "s/^/revc-bench $*: /"; \
	    if [ $$status -eq 124 ]; then verdict="no end within $(REVC_BENCH_TIMEOUT) s"; \
	    elif [ $$status -ne 0 ]; then verdict="exit $$status, $${verdict:-no verdict}"; \
	    else verdict="$${verdict:-no verdict}"; fi; \
	    expected=""; case $$run in $(foreach run,$(REVC_BENCH_RUNS_$*),($(run)) expected='$(REVC_BENCH_ERROR_$*_$(run))';;) esac; \
	    if [ $* = good ]; then \
	        [ "$$verdict" = "BENCH PASS" ] && [ -z "$$first" ] && result=PASS || result=FAIL; \
	    else \
	        [ "$$verdict" = "BENCH FAIL" ] && [ -n "$$expected" ] && \
	            echo "$$first" | grep -q "^ERROR [0-9.]* ns cycle [0-9]* $$expected" && result=FAILED || result=FAIL; \
	    fi; \
	    echo "revc-bench $* $$run: $$verdict, $${first:-no error}"; \
	    if [ $$result = FAIL ]; then failed=1; \
	        echo "revc-bench $* $$run: not as expected (log $$log)"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "revc-bench $*: FAIL"; exit 1; fi; \
	echo "revc-bench $*: $(if $(filter good,$*),every run passed,every run failed with its expected error)"

# The good copy must pass and each broken copy must fail as expected.
# Copies are made from rev C's sources and run three at a time, two
# threads each, by this file on its own.
revc-bench-broken: revc-src
	@mkdir -p $(REVC_BENCH_DIR)
	@failed=""; \
	$(MAKE) --no-print-directory -f $(REVC_BENCH_FILE) -k -O -j $(REVC_BENCH_JOBS) \
	    REVC_DIR=$(REVC_DIR) REVC_SRC=$(REVC_SRC) REVC_PERIOD=$(REVC_PERIOD) \
	    $(addprefix revc-bench-,$(REVC_BENCH_COPIES)) > $(REVC_BENCH_DIR)/runs.log 2>&1; \
	grep "^revc-bench" $(REVC_BENCH_DIR)/runs.log; \
	for copy in $(REVC_BENCH_COPIES); do \
	    grep -q "^revc-bench $$copy: every run" $(REVC_BENCH_DIR)/runs.log || failed="$$failed $$copy"; done; \
	if [ -n "$$failed" ]; then echo "revc-bench-broken: failed:$$failed (log $(REVC_BENCH_DIR)/runs.log)"; exit 1; fi; \
	echo "revc-bench-broken: rev C passed, and every broken copy failed as it must"

# ----------------------------------------------------------------
# Scan capture through rev C's clock gates
# ----------------------------------------------------------------

# One register behind each kind of rev C gate: a register write, the
# ring access, a lane's pipe and the sort's results
REVC_CAPTURE_GATED := u_regs.cut[0] u_regs.access_address[0] g_lane[0].u_lane.result_chi[0] u_sort.sorted_chi[0][0]
REVC_CAPTURE_VARS   = $(REVC_CHECK_VARS) CAPTURE_GATED='$(REVC_CAPTURE_GATED)'

.PHONY: revc-check-capture revc-check-capture-bad
revc-check-capture:
	@$(MAKE) --no-print-directory check-capture $(REVC_CAPTURE_VARS)

# Bad inputs, copies of rev C's routed netlist run with the patterns of
# the netlist as routed. With the enable of the registers' control gate
# tied low, cut[0] must fail in exactly its open-gate cases and no other
# register may fail. With the gate's test pin tied low, no patterns may
# be made.
REVC_CAPTURE_BAD    := build/checks-revc/capture-bad
REVC_CAPTURE_GATE   := u_regs.u_control_gate.u_cell
REVC_CAPTURE_TARGET := u_regs.cut[0]
REVC_CAPTURE_TIED   := $(REVC_CAPTURE_BAD)/sma_final_gate_tied.v
REVC_CAPTURE_RUN     = $(REVC_CAPTURE_BAD)/$(call run_tag,$(REVC_CAPTURE_TIED))
REVC_CAPTURE_TEST   := $(REVC_CAPTURE_BAD)/test_pin/sma_final_test_tied.v

# netlist copy, pin of the control gate
revc_capture_tie = sed '/^ *sg13g2_slgcp_[0-9]* *\\$(subst .,\.,$(REVC_CAPTURE_GATE)) /,/;/ s/\.$(2)([^)]*)/.$(2)(1'"'"'b0)/' \
                       $(REVC_FLOW)/sma_final.v > $(1); \
                   test `diff $(REVC_FLOW)/sma_final.v $(1) | grep -c "^> .*\.$(2)(1'b0)"` -eq 1 || \
                       { echo "revc-check-capture-bad: $(2) of $(REVC_CAPTURE_GATE) was not tied once"; exit 1; }; \
                   diff $(REVC_FLOW)/sma_final.v $(1) | grep "^[<>]"

revc-check-capture-bad:
	@rm -rf $(REVC_CAPTURE_BAD) && mkdir -p $(REVC_CAPTURE_BAD) $(dir $(REVC_CAPTURE_TEST))
	@test -f $(REVC_FLOW)/sma_final.v || { echo "revc-check-capture-bad: no netlist $(REVC_FLOW)/sma_final.v"; exit 1; }
	@$(call revc_capture_tie,$(REVC_CAPTURE_TIED),GATE)
	@if $(MAKE) --no-print-directory check-capture $(REVC_CAPTURE_VARS) CAPTURE_DIR=$(REVC_CAPTURE_BAD) \
	    CAPTURE_NETLIST=$(REVC_CAPTURE_TIED) > $(REVC_CAPTURE_BAD)/check.log 2>&1; then \
	    echo "check-capture passed rev C with the enable of $(REVC_CAPTURE_GATE) tied low"; exit 1; fi
	@test -f $(REVC_CAPTURE_RUN)/sim.status && test `cat $(REVC_CAPTURE_RUN)/sim.status` -eq 1 || \
	    { echo "revc-check-capture-bad: the simulation did not run to a verdict"; tail -20 $(REVC_CAPTURE_BAD)/check.log; exit 1; }
	@grep "^capture [a-z_0-9]*: .* captured .*, expected " $(REVC_CAPTURE_BAD)/check.log > $(REVC_CAPTURE_BAD)/failed.txt; \
	    cat $(REVC_CAPTURE_BAD)/failed.txt; \
	    others=`awk -v target='$(REVC_CAPTURE_TARGET)' 'index($$3, target "$$") != 1 && $$3 != target' \
	        $(REVC_CAPTURE_BAD)/failed.txt | wc -l`; \
	    expected=`awk -v target='$(REVC_CAPTURE_TARGET)' '($$7 == target || index($$7, target "$$") == 1) && $$6 ~ /^gate_open/ { print $$6 }' \
	        $(REVC_CAPTURE_RUN)/checks.txt | sort | xargs`; \
	    closed=`awk -v target='$(REVC_CAPTURE_TARGET)' '($$7 == target || index($$7, target "$$") == 1) && $$6 == "gate_closed"' \
	        $(REVC_CAPTURE_RUN)/checks.txt | wc -l`; \
	    failed=`sed -n 's/^capture \([a-z_0-9]*\): .*/\1/p' $(REVC_CAPTURE_BAD)/failed.txt | sort | xargs`; \
	    test $$others -eq 0 || { echo "revc-check-capture-bad: $$others failures on registers other than $(REVC_CAPTURE_TARGET)"; exit 1; }; \
	    test -n "$$expected" && test "$$failed" = "$$expected" && test $$closed -eq 1 || \
	    { echo "revc-check-capture-bad: $(REVC_CAPTURE_TARGET) failed in cases '$$failed', not in '$$expected'"; exit 1; }
	@$(call revc_capture_tie,$(REVC_CAPTURE_TEST),SCE)
	@if $(MAKE) --no-print-directory check-capture $(REVC_CAPTURE_VARS) CAPTURE_DIR=$(dir $(REVC_CAPTURE_TEST)) \
	    CAPTURE_NETLIST=$(REVC_CAPTURE_TEST) > $(dir $(REVC_CAPTURE_TEST))check.log 2>&1; then \
	    echo "check-capture passed rev C with the test pin of $(REVC_CAPTURE_GATE) tied low"; exit 1; fi
	@grep -h "^capture: .*$(subst .,\.,$(REVC_CAPTURE_GATE)): SCE from constant" $(dir $(REVC_CAPTURE_TEST))check.log || \
	    { echo "revc-check-capture-bad: no fault named on the test pin of $(REVC_CAPTURE_GATE)"; \
	      tail -5 $(dir $(REVC_CAPTURE_TEST))check.log; exit 1; }
	@echo "revc-check-capture-bad: the capture check failed on $(REVC_CAPTURE_TARGET) behind the tied gate, and on the gate's tied test pin, as it must"
