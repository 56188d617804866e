# ----------------------------------------------------------------
# sim.mk: testbench runs in Poppy and Verilator
# ----------------------------------------------------------------

SIM_DIR     := build/sim
SIM_THREADS ?= 8
PERIOD_NS   ?= 7.142
TEST        ?= workload
SEED        ?= 1

# RTL in the order that design.json gives, else the package first
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(SIM_RTL)),)
SIM_RTL := rtl/sma_pkg.sv $(filter-out rtl/sma_pkg.sv,$(wildcard rtl/*.sv))
endif

SIM_TB := tb/sma_tb_pkg.sv tb/sma_tb.sv tb/sma_held_check.sv

# Kit models: SRAM macros in their functional view, and the cell
# library for the clock gate
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS  := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SIM_LIBRARIES := -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v

# The runs of the sign-off bench and, last, the project's own
SIM_RUNS := workload random-1 random-2 errors core_reset ring_reset registers wrap resolver window races \
            counter_wrap rounds_lowered

# ----------------------------------------------------------------
# Content stamp
# ----------------------------------------------------------------

$(SIM_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SIM_RTL) $(SIM_TB) $(SIM_MODELS) tools/sim.mk; \
	   verilator --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SIM_DIR)/files.f: $(SIM_DIR)/inputs.sha256
	@{ echo "-DFUNCTIONAL"; \
	   for file in $(SIM_MODELS) $(SIM_RTL) $(SIM_TB); do echo $$file; done; \
	   echo "$(SIM_LIBRARIES)"; } > $@

# ----------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------

# make sim TEST=errors, make sim TEST=random SEED=2
.PHONY: sim sim-all
sim: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/logs
	poppy sim -f $(SIM_DIR)/files.f --top sma_tb --timescale 1ns/1ps \
	    --cache $(SIM_DIR)/poppy --threads $(SIM_THREADS) --seed $(SEED) \
	    +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) \
	    2>&1 | tee $(SIM_DIR)/logs/poppy_$(TEST)_$(SEED).log | tail -5
	@tail -1 $(SIM_DIR)/logs/poppy_$(TEST)_$(SEED).log | grep -qx "BENCH PASS"

sim-all: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	for run in $(SIM_RUNS); do \
	    case $$run in random-*) plusargs="+test=random +seed=$${run#random-}";; \
	                  *) plusargs="+test=$$run";; esac; \
	    start=$$(date +%s.%N); \
	    poppy sim -f $(SIM_DIR)/files.f --top sma_tb --timescale 1ns/1ps \
	        --cache $(SIM_DIR)/poppy --threads $(SIM_THREADS) $$plusargs +period_ns=$(PERIOD_NS) \
	        > $(SIM_DIR)/logs/poppy_$$run.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep -x "BENCH PASS\|BENCH FAIL" $(SIM_DIR)/logs/poppy_$$run.log | tail -1); \
	    printf "%-12s %-11s %6.1f s  %s\n" $$run "$${verdict:-no verdict}" $$seconds \
	        "$$(grep -h '^FIGURE' $(SIM_DIR)/logs/poppy_$$run.log | tr '\n' ' ')"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "poppy: $$failed of $(words $(SIM_RUNS)) runs failed"; test $$failed -eq 0

# ----------------------------------------------------------------
# Verilator, as the sign-off bench runs it
# ----------------------------------------------------------------

VERILATOR_BIN := $(SIM_DIR)/verilator/Vsma_tb

$(VERILATOR_BIN): $(SIM_DIR)/inputs.sha256
	@mkdir -p $(SIM_DIR)/logs
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --top-module sma_tb -Irtl -Mdir $(SIM_DIR)/verilator -j $(SIM_THREADS) \
	    $(SIM_MODELS) $(SIM_RTL) $(SIM_TB) $(SIM_LIBRARIES) \
	    > $(SIM_DIR)/logs/verilator_build.log 2>&1 || { grep "%Error" $(SIM_DIR)/logs/verilator_build.log | head -20; exit 1; }

.PHONY: sim-verilator sim-verilator-all
sim-verilator: $(VERILATOR_BIN)
	$(VERILATOR_BIN) +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) \
	    2>&1 | tee $(SIM_DIR)/logs/verilator_$(TEST)_$(SEED).log | grep -v "^- " | tail -5
	@grep -v "^- " $(SIM_DIR)/logs/verilator_$(TEST)_$(SEED).log | tail -1 | grep -qx "BENCH PASS"

sim-verilator-all: $(VERILATOR_BIN)
	@failed=0; total=0; \
	for run in $(SIM_RUNS); do \
	    case $$run in random-*) plusargs="+test=random +seed=$${run#random-}";; \
	                  *) plusargs="+test=$$run";; esac; \
	    start=$$(date +%s.%N); \
	    $(VERILATOR_BIN) $$plusargs +period_ns=$(PERIOD_NS) > $(SIM_DIR)/logs/verilator_$$run.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    total=$$(echo "$$total + $$seconds" | bc); \
	    verdict=$$(grep -v "^- " $(SIM_DIR)/logs/verilator_$$run.log | tail -1); \
	    printf "%-12s %-11s %6.1f s  %s\n" $$run "$$verdict" $$seconds \
	        "$$(grep -h '^FIGURE' $(SIM_DIR)/logs/verilator_$$run.log | tr '\n' ' ')"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "verilator: $$failed of $(words $(SIM_RUNS)) runs failed, $$total s in all"; test $$failed -eq 0

# The held-field check must fire when the bench changes an access field
# while a request is open.
.PHONY: sim-held-bad
sim-held-bad: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@if $(VERILATOR_BIN) +test=registers +period_ns=$(PERIOD_NS) +break=held_fields \
	    > $(SIM_DIR)/logs/verilator_held_bad.log 2>&1; then \
	    echo "sim-held-bad: the held-field check passed a changed address"; exit 1; fi
	@grep -m1 "access_fields_held" $(SIM_DIR)/logs/verilator_held_bad.log

# ----------------------------------------------------------------
# Race coincidences
# ----------------------------------------------------------------

# The races case with every race moved off its cycle must miss each
# coincidence: every aligned race and every SPLIT or WITHIN group of the
# case counts once.
RACES_BAD_CASE := tests/cases/races_shifted.txt

.PHONY: sim-races-bad
sim-races-bad: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/logs
	@poppy sim -f $(SIM_DIR)/files.f --top sma_tb --timescale 1ns/1ps \
	    --cache $(SIM_DIR)/poppy --threads $(SIM_THREADS) +test=races +case=$(RACES_BAD_CASE) +period_ns=$(PERIOD_NS) \
	    > $(SIM_DIR)/logs/poppy_races_bad.log 2>&1 || true
	@grep -o "coincidence missed: .*" $(SIM_DIR)/logs/poppy_races_bad.log || true
	@races=$$(awk '$$1 == "ALIGN" { print "race", $$2 } $$1 == "SPLIT" || $$1 == "WITHIN" { print "group", $$2 }' \
	    $(RACES_BAD_CASE) | sort -u | wc -l); \
	missed=$$(grep -c "coincidence missed: " $(SIM_DIR)/logs/poppy_races_bad.log); \
	verdict=$$(grep -x "BENCH PASS\|BENCH FAIL" $(SIM_DIR)/logs/poppy_races_bad.log | tail -1); \
	echo "sim-races-bad: $$missed of $$races races missed their coincidence, $${verdict:-no verdict}"; \
	test "$$verdict" = "BENCH FAIL" && test $$races -gt 0 && test $$missed -eq $$races
