# ----------------------------------------------------------------
# revd_bench.mk: rev D bench on broken copies and crossed netlists
# ----------------------------------------------------------------

REVD_BENCH_DIR     := build/checks-revd/broken
REVD_BENCH_FILE    := $(lastword $(MAKEFILE_LIST))
REVD_BENCH_CPUS    ?= 2-7
REVD_BENCH_THREADS ?= 2
REVD_BENCH_JOBS    ?= 3
REVD_BENCH_TIMEOUT ?= 900
REVD_BENCH_SIM     := taskset -c $(REVD_BENCH_CPUS) timeout $(REVD_BENCH_TIMEOUT) \
                      poppy sim --timescale 1ns/1ps --threads $(REVD_BENCH_THREADS) \
                      --build-threads $(REVD_BENCH_THREADS)

REVD_BENCH_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
REVD_BENCH_MODELS := $(REVD_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(REVD_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     $(REVD_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                     $(REVD_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                     $(REVD_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
REVD_BENCH_CELLS  := -v $(REVD_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     -v $(REVD_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
REVD_BENCH_TB     := tb/sma_tb_pkg.sv tb/sma_tb.sv tb/sma_held_check.sv

# ----------------------------------------------------------------
# Copies, their runs and the expected first error
# ----------------------------------------------------------------

# good: rev D as built. noselect: the count driven onto bits 18:11 of
# the match words as well as the trailer. passclear: the count cleared
# at each pass start instead of at the release. idleclear: the count
# cleared only as an event starts its first pass from idle, so that a
# discarded or empty event carries the count of the event before it.
# noreset: the count cleared by the release alone, not by a core reset.
# late: the increment delayed by extra registers. revctie: rev C's
# compare, which gives a tie of equal stations to the lower fibre index.
REVD_BENCH_COPIES := good noselect passclear idleclear noreset late revctie

REVD_BENCH_RUNS_good      := resolver errors core_reset
REVD_BENCH_RUNS_noselect  := resolver
REVD_BENCH_RUNS_passclear := errors
REVD_BENCH_RUNS_idleclear := errors
REVD_BENCH_RUNS_noreset   := core_reset
REVD_BENCH_RUNS_late      := resolver
REVD_BENCH_RUNS_revctie   := resolver

# A broken copy must end with BENCH FAIL, and its first error must be
# this one. The count's copies must fail first on a trailer that differs
# from the expected one in PROPOSERS (bits 18:11) alone.
REVD_BENCH_TRAILER   := east word [0-9]* of the phase: expected [0-9a-f]* (trailer event .*), received [0-9a-f]* (trailer event .*)$$
REVD_BENCH_MATCH     := east word [0-9]* of the phase: expected [0-9a-f]* (match event .*), received [0-9a-f]* (match event .*)$$
REVD_BENCH_PROPOSERS := 0x7f800
REVD_BENCH_FIELD     := passclear idleclear noreset late

# Rev C's phases come first in each run, and the bench stops after 20
# errors, so the count's copies fail on rev C's events ahead of rev D's
# proposers_* phases. passclear clears the count as the first event's
# output pass starts, idleclear leaves it in the discarded event 11, and
# noreset keeps it through the core reset of r3_after. revctie fails
# first on rev B's chain events, which the two tie-breaks resolve
# differently.
REVD_BENCH_ERROR_noselect_resolver  := phase three_equal: $(REVD_BENCH_MATCH)
REVD_BENCH_ERROR_passclear_errors   := phase errors: $(REVD_BENCH_TRAILER)
REVD_BENCH_ERROR_idleclear_errors   := phase errors: $(REVD_BENCH_TRAILER)
REVD_BENCH_ERROR_noreset_core_reset := phase r3_after: $(REVD_BENCH_TRAILER)
REVD_BENCH_ERROR_late_resolver      := phase early_trailer: $(REVD_BENCH_TRAILER)
REVD_BENCH_ERROR_revctie_resolver   := phase chain_rounds3: $(REVD_BENCH_MATCH)

# Shell test that the expected and received words of the error in the
# variable named differ in PROPOSERS alone
revd_bench_field = words=`echo "$$$(1)" | sed 's/.* expected \([0-9a-f]*\) .*, received \([0-9a-f]*\) .*/\1 \2/'`; \
                   set -- $$words; [ $$\# -eq 2 ] && [ $$(( (0x$$1 ^ 0x$$2) & ~$(REVD_BENCH_PROPOSERS) )) -eq 0 ]

# ----------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------

# copy name
define revd_bench_copy
	@rm -rf $(REVD_BENCH_DIR)/$(1) && mkdir -p $(REVD_BENCH_DIR)/$(1)
	@cp -r $(REVD_SRC) $(REVD_BENCH_DIR)/$(1)/src
	@rm -f $(REVD_BENCH_DIR)/$(1)/src/stamp
endef

REVD_BENCH_RESOLVER := rtl/sma_resolver.sv

# copy name, edited file
revd_bench_diff = diff $(REVD_SRC)/$(2) $(REVD_BENCH_DIR)/$(1)/src/$(2) > $(REVD_BENCH_DIR)/$(1)/break.diff

# Count ORed into every word that the resolver offers
.PHONY: $(addprefix revd-bench-copy-,$(REVD_BENCH_COPIES))
revd-bench-copy-noselect:
	$(call revd_bench_copy,noselect)
	@sed "s/^\( *assign skid_in_data *= (state == STATE_TRAILER) ? trailer_word : \)match_word;$$/\1(match_word | {29'd0, proposers, 11'd0});/" \
	    $(REVD_SRC)/$(REVD_BENCH_RESOLVER) > $(REVD_BENCH_DIR)/noselect/src/$(REVD_BENCH_RESOLVER)
	@$(call revd_bench_diff,noselect,$(REVD_BENCH_RESOLVER)); \
	    test `grep -c "^< *assign skid_in_data " $(REVD_BENCH_DIR)/noselect/break.diff` -eq 1 && \
	    test `grep -c "^> *assign skid_in_data .* : (match_word | {29'd0, proposers, 11'd0});$$" $(REVD_BENCH_DIR)/noselect/break.diff` -eq 1 || \
	    { echo "revd-bench noselect: the count was not ORed into the match word in $(REVD_BENCH_RESOLVER)"; exit 1; }
	@echo "revd-bench noselect: the count ORed into bits 18:11 of every word in $(REVD_BENCH_RESOLVER)"

# Count cleared at each pass start
revd-bench-copy-passclear:
	$(call revd_bench_copy,passclear)
	@sed "s/^\( *end else if (\)release_event\() begin\)$$/\1start_pass\2/" \
	    $(REVD_SRC)/$(REVD_BENCH_RESOLVER) > $(REVD_BENCH_DIR)/passclear/src/$(REVD_BENCH_RESOLVER)
	@$(call revd_bench_diff,passclear,$(REVD_BENCH_RESOLVER)); \
	    test `grep -c "^[<>]" $(REVD_BENCH_DIR)/passclear/break.diff` -eq 2 && \
	    grep -A1 "^ *end else if (start_pass) begin$$" $(REVD_BENCH_DIR)/passclear/src/$(REVD_BENCH_RESOLVER) | \
	        grep -q "^ *proposers <= 8'd0;$$" || \
	    { echo "revd-bench passclear: the count's clear was not moved in $(REVD_BENCH_RESOLVER)"; exit 1; }
	@echo "revd-bench passclear: the count cleared at each pass start in $(REVD_BENCH_RESOLVER)"

# Count cleared only by a pass that starts from idle
revd-bench-copy-idleclear:
	$(call revd_bench_copy,idleclear)
	@sed "s/^\( *end else if (\)release_event\() begin\)$$/\1start_pass \&\& state == STATE_IDLE\2/" \
	    $(REVD_SRC)/$(REVD_BENCH_RESOLVER) > $(REVD_BENCH_DIR)/idleclear/src/$(REVD_BENCH_RESOLVER)
	@$(call revd_bench_diff,idleclear,$(REVD_BENCH_RESOLVER)); \
	    test `grep -c "^[<>]" $(REVD_BENCH_DIR)/idleclear/break.diff` -eq 2 && \
	    grep -A1 "^ *end else if (start_pass && state == STATE_IDLE) begin$$" $(REVD_BENCH_DIR)/idleclear/src/$(REVD_BENCH_RESOLVER) | \
	        grep -q "^ *proposers <= 8'd0;$$" || \
	    { echo "revd-bench idleclear: the count's clear was not moved in $(REVD_BENCH_RESOLVER)"; exit 1; }
	@echo "revd-bench idleclear: the count cleared as a pass starts from idle in $(REVD_BENCH_RESOLVER)"

# Count without the core reset. It starts at zero, as after the
# power-on reset, because a count of X would fail every run's first
# trailer and hide the reset that the core_reset run gives mid-event.
revd-bench-copy-noreset:
	$(call revd_bench_copy,noreset)
	@sed "/^  always_ff @(posedge clk or negedge rst_n) begin$$/{N;N;N;s/^  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      proposers <= 8'd0;\n    end else if (release_event) begin$$/  initial proposers = 8'd0;\n\n  always @(posedge clk) begin\n    if (release_event) begin/}" \
	    $(REVD_SRC)/$(REVD_BENCH_RESOLVER) > $(REVD_BENCH_DIR)/noreset/src/$(REVD_BENCH_RESOLVER)
	@$(call revd_bench_diff,noreset,$(REVD_BENCH_RESOLVER)); \
	    test `grep -c "^< *proposers <= 8'd0;$$" $(REVD_BENCH_DIR)/noreset/break.diff` -eq 1 && \
	    test `grep -c "^> *initial proposers = 8'd0;$$" $(REVD_BENCH_DIR)/noreset/break.diff` -eq 1 && \
	    grep -A1 "^  always @(posedge clk) begin$$" $(REVD_BENCH_DIR)/noreset/src/$(REVD_BENCH_RESOLVER) | \
	        grep -q "^ *if (release_event) begin$$" || \
	    { echo "revd-bench noreset: the count's reset was not removed in $(REVD_BENCH_RESOLVER)"; exit 1; }
	@echo "revd-bench noreset: the count cleared by the release alone in $(REVD_BENCH_RESOLVER)"

# Increment delayed by REVD_BENCH_LATE more registers. The resolver
# loads a trailer at the earliest 4 cycles after the count takes its
# last increment, so an increment 1 to 4 cycles late is not seen at the
# ports, and 5 is the fewest that early_trailer shows.
REVD_BENCH_LATE := 5

revd-bench-copy-late:
	$(call revd_bench_copy,late)
	@printf '%s\n' "" \
	    "  logic [$(REVD_BENCH_LATE)-1:0] proposer_pulse_late;" "" \
	    "  always_ff @(posedge clk or negedge rst_n) begin" \
	    "    if (!rst_n) begin" \
	    "      proposer_pulse_late <= '0;" \
	    "    end else begin" \
	    "      proposer_pulse_late <= (proposer_pulse_late << 1) | proposer_pulse_east;" \
	    "    end" \
	    "  end" > $(REVD_BENCH_DIR)/late/late_stages.sv
	@sed -e '/^  logic \[7:0\] proposers;$$/r $(REVD_BENCH_DIR)/late/late_stages.sv' \
	    -e 's/^\( *end else if (\)proposer_pulse_east\() begin\)$$/\1proposer_pulse_late[$(REVD_BENCH_LATE)-1]\2/' \
	    $(REVD_SRC)/$(REVD_BENCH_RESOLVER) > $(REVD_BENCH_DIR)/late/src/$(REVD_BENCH_RESOLVER)
	@$(call revd_bench_diff,late,$(REVD_BENCH_RESOLVER)); \
	    test `grep -c "^< *end else if (proposer_pulse_east) begin$$" $(REVD_BENCH_DIR)/late/break.diff` -eq 1 && \
	    test `grep -c "^> *end else if (proposer_pulse_late\[$(REVD_BENCH_LATE)-1\]) begin$$" $(REVD_BENCH_DIR)/late/break.diff` -eq 1 && \
	    test `grep -c "^> *proposer_pulse_late <= (proposer_pulse_late << 1) | proposer_pulse_east;$$" $(REVD_BENCH_DIR)/late/break.diff` -eq 1 || \
	    { echo "revd-bench late: the count's increment was not delayed in $(REVD_BENCH_RESOLVER)"; exit 1; }
	@echo "revd-bench late: the count's increment $(REVD_BENCH_LATE) cycles late in $(REVD_BENCH_RESOLVER)"

# Rev C's compare in rev D's copy
REVD_BENCH_COMPARE := rtl/sma_resolver_compare.sv

revd-bench-copy-revctie:
	$(call revd_bench_copy,revctie)
	@cp $(REVC_SRC)/$(REVD_BENCH_COMPARE) $(REVD_BENCH_DIR)/revctie/src/$(REVD_BENCH_COMPARE)
	@$(call revd_bench_diff,revctie,$(REVD_BENCH_COMPARE)); \
	    test `grep -c "^< *assign tie_win *= stations_greater;$$" $(REVD_BENCH_DIR)/revctie/break.diff` -eq 1 && \
	    test `grep -c "^> *assign tie_win *= stations_greater | (stations_equal & index_lower);$$" $(REVD_BENCH_DIR)/revctie/break.diff` -eq 1 || \
	    { echo "revd-bench revctie: $(REVC_SRC)/$(REVD_BENCH_COMPARE) is not rev C's tie-break"; exit 1; }
	@echo "revd-bench revctie: rev C's compare, ties to the lower fibre index, in $(REVD_BENCH_COMPARE)"

# The good copy is rev D's own source folder, run in place
revd-bench-copy-good:
	@rm -rf $(REVD_BENCH_DIR)/good && mkdir -p $(REVD_BENCH_DIR)/good

REVD_BENCH_SOURCE = $(if $(filter good,$(1)),$(REVD_SRC),$(REVD_BENCH_DIR)/$(1)/src)

# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------

# Each copy runs its runs in turn, and its target passes only if every
# run ends as expected. A run that times out, crashes or prints no
# verdict fails, whatever the copy.
.PHONY: revd-bench-broken $(addprefix revd-bench-,$(REVD_BENCH_COPIES))
$(addprefix revd-bench-,$(REVD_BENCH_COPIES)): revd-bench-%: revd-bench-copy-%
	@source=$(call REVD_BENCH_SOURCE,$*); \
	    { echo "-DFUNCTIONAL"; printf '%s\n' $(REVD_BENCH_MODELS); \
	      python3 -c 'import json; print("\n".join(json.load(open("$(REVD_DIR)/design.json"))["files"]))' | \
	          sed "s|^$(REVD_SRC)/|$$source/|"; \
	      for file in $(REVD_BENCH_TB); do echo $$source/$$file; done; \
	      echo "$(REVD_BENCH_CELLS)"; } > $(REVD_BENCH_DIR)/$*/files.f
	@test `grep -c "^$(call REVD_BENCH_SOURCE,$*)/rtl/" $(REVD_BENCH_DIR)/$*/files.f` -gt 0 || \
	    { echo "revd-bench $*: no RTL in $(REVD_BENCH_DIR)/$*/files.f"; exit 1; }
	@failed=0; for run in $(REVD_BENCH_RUNS_$*); do \
	    log=$(REVD_BENCH_DIR)/$*/$$run.log; start=`date +%s`; \
	    $(REVD_BENCH_SIM) -f $(REVD_BENCH_DIR)/$*/files.f --top sma_tb --cache $(REVD_BENCH_DIR)/$*/cache \
	        +test=$$run +case=$(call REVD_BENCH_SOURCE,$*)/tests/cases/$$run.txt +period_ns=$(REVD_PERIOD) \
	        > $$log 2>&1; status=$$?; seconds=$$((`date +%s` - start)); \
	    verdict=`grep -x "BENCH PASS\|BENCH FAIL" $$log | tail -1`; \
	    first=`grep -m1 "^ERROR " $$log`; \
	    grep -h "^bench $$run: [0-9]* errors" $$log | sed "s/^/revd-bench $*: /"; \
	    if [ $$status -eq 124 ]; then verdict="no end within $(REVD_BENCH_TIMEOUT) s"; \
	    elif [ $$status -ne 0 ]; then verdict="exit $$status, $${verdict:-no verdict}"; \
	    else verdict="$${verdict:-no verdict}"; fi; \
	    expected=""; case $$run in $(foreach run,$(REVD_BENCH_RUNS_$*),($(run)) expected='$(REVD_BENCH_ERROR_$*_$(run))';;) esac; \
	    if [ $* = good ]; then \
	        [ "$$verdict" = "BENCH PASS" ] && [ -z "$$first" ] && result=PASS || result=FAIL; \
	    else \
	        [ "$$verdict" = "BENCH FAIL" ] && [ -n "$$expected" ] && \
	            echo "$$first" | grep -q "^ERROR [0-9.]* ns cycle [0-9]* $$expected" && \
	            $(if $(filter $*,$(REVD_BENCH_FIELD)),{ $(call revd_bench_field,first); } &&) result=FAILED || result=FAIL; \
	    fi; \
	    echo "revd-bench $* $$run: $$verdict in $$seconds s, $${first:-no error}"; \
	    if [ $$result = FAIL ]; then failed=1; \
	        echo "revd-bench $* $$run: not as expected (log $$log)"; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "revd-bench $*: FAIL"; exit 1; fi; \
	echo "revd-bench $*: $(if $(filter good,$*),every run passed,every run failed with its expected error)"

# The good copy must pass and each broken copy must fail as expected.
# Copies are made from rev D's sources and run three at a time, two
# threads each, by this file on its own.
REVD_BENCH_VARS = REVD_DIR=$(REVD_DIR) REVD_SRC=$(REVD_SRC) REVD_PERIOD=$(REVD_PERIOD) REVC_SRC=$(REVC_SRC)

revd-bench-broken: revd-src revc-src
	@mkdir -p $(REVD_BENCH_DIR)
	@failed=""; \
	$(MAKE) --no-print-directory -f $(REVD_BENCH_FILE) -k -O -j $(REVD_BENCH_JOBS) $(REVD_BENCH_VARS) \
	    $(addprefix revd-bench-,$(REVD_BENCH_COPIES)) > $(REVD_BENCH_DIR)/runs.log 2>&1; \
	grep "^revd-bench" $(REVD_BENCH_DIR)/runs.log; \
	for copy in $(REVD_BENCH_COPIES); do \
	    grep -q "^revd-bench $$copy: every run" $(REVD_BENCH_DIR)/runs.log || failed="$$failed $$copy"; done; \
	if [ -n "$$failed" ]; then echo "revd-bench-broken: failed:$$failed (log $(REVD_BENCH_DIR)/runs.log)"; exit 1; fi; \
	echo "revd-bench-broken: rev D passed, and every broken copy failed as it must"

# ----------------------------------------------------------------
# Each revision's cases on the other's routed netlist
# ----------------------------------------------------------------

# Each revision's resolver run passes on its own routed netlist and
# must fail on the other's, first on the trailer of the run's first
# event, with the two words differing in bits 18:11 alone. The netlists
# are flat, so the bind of the held-field check is left out, and they
# run from X with the cells' timing left out.
REVD_CROSS_DIR  := build/checks-revd/cross
REVD_CROSS_RUN  := resolver
REVD_CROSS_REVC ?= $(REVC_FLOW)/sma_final.v

REVD_CROSS_NAMES := revd-on-revd revd-on-revc revc-on-revc revc-on-revd

REVD_CROSS_DESIGN_revd-on-revd  = $(REVD_DIR)/design.json
REVD_CROSS_NETLIST_revd-on-revd = $(REVD_NETLIST)
REVD_CROSS_DESIGN_revd-on-revc  = $(REVD_DIR)/design.json
REVD_CROSS_NETLIST_revd-on-revc = $(REVD_CROSS_REVC)
REVD_CROSS_DESIGN_revc-on-revc  = $(REVC_DIR)/design.json
REVD_CROSS_NETLIST_revc-on-revc = $(REVD_CROSS_REVC)
REVD_CROSS_DESIGN_revc-on-revd  = $(REVC_DIR)/design.json
REVD_CROSS_NETLIST_revc-on-revd = $(REVD_NETLIST)

# Rev D's trailers carry PROPOSERS and rev C's carry zero
REVD_CROSS_ERROR_revd-on-revc := phase single_fibre: east word [0-9]* of the phase: expected [0-9a-f]* (trailer event [0-9]* matches [0-9]* (bits 18:0 set)), received [0-9a-f]* (trailer event [0-9]* matches [0-9]*)$$
REVD_CROSS_ERROR_revc-on-revd := phase single_fibre: east word [0-9]* of the phase: expected [0-9a-f]* (trailer event [0-9]* matches [0-9]*), received [0-9a-f]* (trailer event [0-9]* matches [0-9]* (bits 18:0 set))$$

.PHONY: revd-bench-cross revd-bench-cross-bad $(addprefix revd-bench-cross-,$(REVD_CROSS_NAMES))
$(addprefix revd-bench-cross-,$(REVD_CROSS_NAMES)): revd-bench-cross-%:
	@rm -rf $(REVD_CROSS_DIR)/$* && mkdir -p $(REVD_CROSS_DIR)/$*
	@for file in $(REVD_CROSS_NETLIST_$*) $(REVD_CROSS_DESIGN_$*); do test -f $$file || \
	    { echo "revd-bench-cross $*: no file $$file"; echo "revd-bench-cross $*: FAIL"; exit 1; }; done
	@{ echo "-DFUNCTIONAL"; printf '%s\n' $(REVD_BENCH_MODELS) $(REVD_CROSS_NETLIST_$*); \
	   python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	       $(REVD_CROSS_DESIGN_$*); \
	   echo "$(REVD_BENCH_CELLS)"; } > $(REVD_CROSS_DIR)/$*/files.f
	@cases=`python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["data"][0])' $(REVD_CROSS_DESIGN_$*)`; \
	    log=$(REVD_CROSS_DIR)/$*/$(REVD_CROSS_RUN).log; start=`date +%s`; \
	    echo "revd-bench-cross $*: $$cases/$(REVD_CROSS_RUN).txt on $(REVD_CROSS_NETLIST_$*)"; \
	    $(REVD_BENCH_SIM) -f $(REVD_CROSS_DIR)/$*/files.f --top sma_tb -nospecify --cache $(REVD_CROSS_DIR)/$*/cache \
	        +test=$(REVD_CROSS_RUN) +case=$$cases/$(REVD_CROSS_RUN).txt +period_ns=$(REVD_PERIOD) \
	        > $$log 2>&1; status=$$?; seconds=$$((`date +%s` - start)); \
	    verdict=`grep -x "BENCH PASS\|BENCH FAIL" $$log | tail -1`; \
	    first=`grep -m1 "^ERROR " $$log`; \
	    grep -h "^bench $(REVD_CROSS_RUN): [0-9]* errors" $$log | sed "s/^/revd-bench-cross $*: /"; \
	    if [ $$status -eq 124 ]; then verdict="no end within $(REVD_BENCH_TIMEOUT) s"; \
	    elif [ $$status -ne 0 ]; then verdict="exit $$status, $${verdict:-no verdict}"; \
	    else verdict="$${verdict:-no verdict}"; fi; \
	    echo "revd-bench-cross $*: $$verdict in $$seconds s, $${first:-no error}"; \
	    expected='$(REVD_CROSS_ERROR_$*)'; \
	    if [ -z "$$expected" ]; then \
	        [ "$$verdict" = "BENCH PASS" ] && [ -z "$$first" ] && result=PASS || result=FAIL; \
	    elif [ "$$verdict" = "BENCH FAIL" ] && echo "$$first" | grep -q "^ERROR [0-9.]* ns cycle [0-9]* $$expected"; then \
	        { $(call revd_bench_field,first); } && result=FAILED || result=FAIL; \
	    else result=FAIL; fi; \
	    if [ $$result = FAIL ]; then echo "revd-bench-cross $*: not as expected (log $$log)"; exit 1; fi; \
	    echo "revd-bench-cross $*: $(if $(REVD_CROSS_ERROR_$*),failed on a trailer that differs in bits 18:11 alone,passed)"

# Both revisions' runs on both netlists, by this file on its own
REVD_CROSS_VARS = REVD_DIR=$(REVD_DIR) REVC_DIR=$(REVC_DIR) REVD_PERIOD=$(REVD_PERIOD) \
                  REVD_NETLIST=$(REVD_NETLIST) REVD_CROSS_REVC=$(REVD_CROSS_REVC)

revd-bench-cross: revd-src revc-src
	@mkdir -p $(REVD_CROSS_DIR)
	@failed=""; \
	$(MAKE) --no-print-directory -f $(REVD_BENCH_FILE) -k $(REVD_CROSS_VARS) \
	    $(addprefix revd-bench-cross-,$(REVD_CROSS_NAMES)) > $(REVD_CROSS_DIR)/runs.log 2>&1; \
	grep "^revd-bench-cross" $(REVD_CROSS_DIR)/runs.log; \
	for name in $(REVD_CROSS_NAMES); do \
	    grep -q "^revd-bench-cross $$name: \(passed\|failed on\)" $(REVD_CROSS_DIR)/runs.log || \
	        failed="$$failed $$name"; done; \
	if [ -n "$$failed" ]; then echo "revd-bench-cross: failed:$$failed (log $(REVD_CROSS_DIR)/runs.log)"; exit 1; fi; \
	echo "revd-bench-cross: each revision passed on its own netlist and failed on the other's, as it must"

# Bad input: rev D's cases on rev D's netlist in place of rev C's. The
# bench passes, so the crossed run must be reported as not expected.
REVD_CROSS_BAD := $(REVD_CROSS_DIR)/bad_input

revd-bench-cross-bad: revd-src
	@rm -rf $(REVD_CROSS_BAD) && mkdir -p $(REVD_CROSS_BAD)
	@if $(MAKE) --no-print-directory -f $(REVD_BENCH_FILE) $(REVD_CROSS_VARS) REVD_CROSS_DIR=$(REVD_CROSS_BAD) \
	    REVD_CROSS_REVC=$(REVD_NETLIST) revd-bench-cross-revd-on-revc > $(REVD_CROSS_BAD)/check.log 2>&1; then \
	    cat $(REVD_CROSS_BAD)/check.log; echo "revd-bench-cross-bad: the crossed run passed on rev D's own netlist"; exit 1; fi
	@grep -q "^revd-bench-cross revd-on-revc: BENCH PASS in " $(REVD_CROSS_BAD)/check.log || \
	    { cat $(REVD_CROSS_BAD)/check.log; echo "revd-bench-cross-bad: the bench did not run to a pass"; exit 1; }
	@grep "^revd-bench-cross" $(REVD_CROSS_BAD)/check.log
	@echo "revd-bench-cross-bad: the crossed check failed with rev D's cases on rev D's netlist, as it must"

# ----------------------------------------------------------------
# Scan capture of the change's spare flops on rev C
# ----------------------------------------------------------------

# Bad input: rev C's routed netlist, whose spare flops keep D on their
# group's tie, run with the patterns of rev D's netlist. Exactly the
# checks on the change's flops that expect a 1 must fail, and no other.
REVD_CAPTURE_BAD     := build/checks-revd/capture-bad
REVD_CAPTURE_REVC    := $(REVC_FLOW)/sma_final.v
REVD_CAPTURE_BAD_RUN  = $(REVD_CAPTURE_BAD)/$(call run_tag,$(REVD_CAPTURE_REVC))

.PHONY: revd-check-capture-bad
revd-check-capture-bad:
	@rm -rf $(REVD_CAPTURE_BAD) && mkdir -p $(REVD_CAPTURE_BAD)
	@test -f $(REVD_CAPTURE_REVC) || { echo "revd-check-capture-bad: no netlist $(REVD_CAPTURE_REVC)"; exit 1; }
	@if $(MAKE) --no-print-directory check-capture $(REVD_CHECK_VARS) CAPTURE_GATED='$(REVC_CAPTURE_GATED)' \
	    CAPTURE_PLAIN="$(REVD_CAPTURE_PLAIN)" CAPTURE_DIR=$(REVD_CAPTURE_BAD) CAPTURE_NETLIST=$(REVD_CAPTURE_REVC) \
	    > $(REVD_CAPTURE_BAD)/check.log 2>&1; then \
	    echo "check-capture passed rev C, whose spare flops keep D tied low"; exit 1; fi
	@test -f $(REVD_CAPTURE_BAD_RUN)/sim.status && test `cat $(REVD_CAPTURE_BAD_RUN)/sim.status` -eq 1 || \
	    { echo "revd-check-capture-bad: the simulation did not run to a verdict"; tail -20 $(REVD_CAPTURE_BAD)/check.log; exit 1; }
	@echo "$(REVD_CAPTURE_PLAIN)" | grep -o "spare_[0-9]*_flop" | sort > $(REVD_CAPTURE_BAD)/registers.txt
	@sed -n 's/^plain  *[^ ]*  *\([^ ,]*\), chain .*/\1/p' $(REVD_CAPTURE_BAD_RUN)/patterns.log | sort | \
	    cmp -s - $(REVD_CAPTURE_BAD)/registers.txt && test -s $(REVD_CAPTURE_BAD)/registers.txt || \
	    { echo "revd-check-capture-bad: the patterns do not list the spare flops of REVD_CAPTURE_PLAIN"; exit 1; }
	@grep "^capture [a-z_0-9]*: .* captured .*, expected " $(REVD_CAPTURE_BAD)/check.log > $(REVD_CAPTURE_BAD)/failed.txt; \
	    cat $(REVD_CAPTURE_BAD)/failed.txt; \
	    awk 'NR == FNR { listed[$$1] = 1; next } ($$7 in listed) && $$4 == 1 { print $$6, $$7 }' \
	        $(REVD_CAPTURE_BAD)/registers.txt $(REVD_CAPTURE_BAD_RUN)/checks.txt | sort > $(REVD_CAPTURE_BAD)/expected.txt; \
	    sed -n 's/^capture \([a-z_0-9]*\): \([^ ]*\) (chain [0-9]* position [0-9]*) captured 0, expected 1$$/\1 \2/p' \
	        $(REVD_CAPTURE_BAD)/failed.txt | sort > $(REVD_CAPTURE_BAD)/observed.txt; \
	    test `wc -l < $(REVD_CAPTURE_BAD)/observed.txt` -eq `wc -l < $(REVD_CAPTURE_BAD)/failed.txt` || \
	        { echo "revd-check-capture-bad: a check failed other than by capturing 0 for an expected 1"; exit 1; }; \
	    test -s $(REVD_CAPTURE_BAD)/expected.txt && cmp -s $(REVD_CAPTURE_BAD)/expected.txt $(REVD_CAPTURE_BAD)/observed.txt || \
	        { echo "revd-check-capture-bad: the failed checks differ from the spare flops' checks that expect a 1"; \
	          diff $(REVD_CAPTURE_BAD)/expected.txt $(REVD_CAPTURE_BAD)/observed.txt; exit 1; }; \
	    echo "revd-check-capture-bad: `wc -l < $(REVD_CAPTURE_BAD)/observed.txt` of `grep -c . $(REVD_CAPTURE_BAD_RUN)/checks.txt` checks failed, each on a spare flop of the change that expects a 1"
	@echo "revd-check-capture-bad: the capture check failed on rev C's tied spare flops, as it must"
