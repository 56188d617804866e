# ----------------------------------------------------------------
# power_sim.mk: memory access counts of the workload in Poppy
# ----------------------------------------------------------------

POWER_SIM_CPUS    ?= 11-14
POWER_SIM_THREADS ?= 4
POWER_SIM_TIMEOUT ?= 900
POWER_SIM_PIN     := taskset -c $(POWER_SIM_CPUS) timeout $(POWER_SIM_TIMEOUT)

# make power-sim REV=revc
POWER_SIM_DROP   ?=
POWER_SIM_DESIGN  = $(if $(filter revc,$(REV)),build/sma_revc/design.json,build/revb/design.json)
POWER_SIM_DIR     = build/power/sim-$(REV)

# ----------------------------------------------------------------
# Counters bound into the memory wrappers, the lanes and the top
# ----------------------------------------------------------------

# The counters sample at the rising edge of clk, as the macros do, and
# print at the end of the run. The bench is compiled as it is.
define POWER_COUNT_SV
// ----------------------------------------------------------------
// sma_power_count.sv: memory and lane access counters
// ----------------------------------------------------------------

module sma_power_port_count (
  input logic clk,
  input logic enable,
  input logic write
);

  longint enabled = 0;
  longint reads = 0;
  longint writes = 0;
  longint write_high = 0;

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      enabled++;
      if (write === 1'b1) writes++;
      else reads++;
    end
    if (write === 1'b1) write_high++;
  end

  final $$display("COUNT memory %m enabled %0d reads %0d writes %0d write_high %0d",
                 enabled, reads, writes, write_high);

endmodule

module sma_power_lane_count (
  input logic       clk,
  input logic       pair_valid,
  input logic [5:0] bin,
  input logic       coef_grant,
  input logic       coef_write
);

  longint pairs = 0;
  longint bin_changes = 0;
  longint held_misses = 0;
  longint grants = 0;
  longint grant_writes = 0;
  bit     seen = 0;
  bit     cleared = 1;
  logic [5:0] last_bin;
  realtime first_pair_ns = -1;
  realtime last_grant_before_ns = -1;

  // A change of bin, and a pair after a grant, both need a read
  always @(posedge clk) begin
    if (pair_valid === 1'b1) begin
      pairs++;
      if (!seen || bin !== last_bin) bin_changes++;
      if (cleared || bin !== last_bin) held_misses++;
      seen     = 1;
      cleared  = 0;
      last_bin = bin;
      if (first_pair_ns < 0) first_pair_ns = $$realtime;
    end
    if (coef_grant === 1'b1) begin
      grants++;
      if (coef_write === 1'b1) grant_writes++;
      cleared = 1;
      if (first_pair_ns < 0) last_grant_before_ns = $$realtime;
    end
  end

  final $$display("COUNT lane %m pairs %0d bin_changes %0d held_misses %0d grants %0d grant_writes %0d first_pair_ns %0.3f last_grant_before_ns %0.3f",
                 pairs, bin_changes, held_misses, grants, grant_writes, first_pair_ns, last_grant_before_ns);

endmodule

module sma_power_port_times (
  input logic clk,
  input logic rst_n,
  input logic up_valid,
  input logic up_ready,
  input logic fib_valid,
  input logic fib_ready
);

  realtime reset_release_ns = -1;
  realtime first_word_ns = -1;
  longint  up_words = 0;
  longint  fib_words = 0;

  always @(posedge rst_n) reset_release_ns = $$realtime;

  always @(posedge clk) begin
    if (up_valid === 1'b1 && up_ready === 1'b1) up_words++;
    if (fib_valid === 1'b1 && fib_ready === 1'b1) fib_words++;
    if (first_word_ns < 0 && (up_valid === 1'b1 || fib_valid === 1'b1)) first_word_ns = $$realtime;
  end

  final $$display("COUNT ports reset_release_ns %0.3f first_word_ns %0.3f up_words %0d fib_words %0d end_ns %0.3f",
                 reset_release_ns, first_word_ns, up_words, fib_words, $$realtime);

endmodule

bind sma_sram_1p_256x48 sma_power_port_count u_power_count (.clk(clk), .enable(enable), .write(write));
bind sma_sram_1p_64x64 sma_power_port_count u_power_count (.clk(clk), .enable(enable), .write(write));
bind sma_sram_2p_256x32 sma_power_port_count u_power_count_a (.clk(clk), .enable(a_enable), .write(a_write));
bind sma_sram_2p_256x32 sma_power_port_count u_power_count_b (.clk(clk), .enable(b_enable), .write(b_write));
bind sma_lane sma_power_lane_count u_power_count (.clk(clk), .pair_valid(pair_valid), .bin(bin),
                                                 .coef_grant(coef_grant), .coef_write(coef_write));
bind sma sma_power_port_times u_power_times (.clk(clk), .rst_n(rst_n), .up_valid(up_valid), .up_ready(up_ready),
                                            .fib_valid(fib_valid), .fib_ready(fib_ready));
endef
export POWER_COUNT_SV

# ----------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------

.PHONY: power-sim
power-sim: REV ?= revb
power-sim:
	@test -n "$(SIM_MODELS)" || { echo "power-sim: the kit's models are not set (tools/sim.mk)"; exit 1; }
	@test -f $(POWER_SIM_DESIGN) || { echo "power-sim: $(POWER_SIM_DESIGN) is not built"; exit 1; }
	@rm -rf $(POWER_SIM_DIR) && mkdir -p $(POWER_SIM_DIR)
	@printf '%s\n' "$$POWER_COUNT_SV" $(if $(POWER_SIM_DROP),| grep -v "^bind $(POWER_SIM_DROP) ") \
	    > $(POWER_SIM_DIR)/sma_power_count.sv
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print("\n".join(["-DFUNCTIONAL"] + sys.argv[2:] + design["files"] + design["bench"]["files"]))' \
	    $(POWER_SIM_DESIGN) $(SIM_MODELS) > $(POWER_SIM_DIR)/files.f
	@echo $(POWER_SIM_DIR)/sma_power_count.sv >> $(POWER_SIM_DIR)/files.f
	@echo "$(SIM_LIBRARIES)" >> $(POWER_SIM_DIR)/files.f
	@$(POWER_SIM_PIN) poppy sim -f $(POWER_SIM_DIR)/files.f --top sma_tb --timescale 1ns/1ps \
	    --cache $(POWER_SIM_DIR)/cache --threads $(POWER_SIM_THREADS) --seed 1 \
	    $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["plusargs"][0])' $(POWER_SIM_DESIGN)) \
	    +period_ns=7.142 > $(POWER_SIM_DIR)/run.log 2>&1; echo $$? > $(POWER_SIM_DIR)/status
	@grep "^FIGURE\|^COUNT" $(POWER_SIM_DIR)/run.log | sed 's/sma_tb\.dut\.//; s/\.u_power_count_\([ab]\)/ port \1/; s/\.u_power_count//'
	@status=`cat $(POWER_SIM_DIR)/status`; counts=`grep -c "^COUNT memory" $(POWER_SIM_DIR)/run.log`; \
	if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $(POWER_SIM_DIR)/run.log || [ $$counts -ne 12 ]; then \
	    echo "power-sim: FAIL (exit $$status, $$counts memory ports counted of 12, log $(POWER_SIM_DIR)/run.log)"; exit 1; fi
	@echo "power-sim: $(REV) workload counted, log $(POWER_SIM_DIR)/run.log"

# Bad input: counters with the ownership table's bindings left out. The
# run must fail, because two of the 12 memory ports go uncounted.
.PHONY: power-sim-bad
power-sim-bad:
	@if $(MAKE) --no-print-directory power-sim POWER_SIM_DROP=sma_sram_2p_256x32 \
	    POWER_SIM_DIR=build/power/sim-bad > build/power/sim-bad.log 2>&1; then \
	    cat build/power/sim-bad.log; echo "power-sim-bad: counters without the ownership table passed"; exit 1; fi
	@grep "^power-sim: FAIL" build/power/sim-bad.log
	@echo "power-sim-bad: the run without the ownership table's counters failed, as it must"
