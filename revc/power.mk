# ----------------------------------------------------------------
# power.mk: power by unit and over windows of the workload
# ----------------------------------------------------------------

POWER_DIR   := build/power
POWER_CORES ?= 4

# ----------------------------------------------------------------
# Power by unit and cell kind
# ----------------------------------------------------------------

# make power-groups DIR=build/signoff/revc-power
.PHONY: power-groups power-groups-bad
power-groups power-groups-bad: DIR ?= build/signoff/sma_revb

power-groups:
	python3 signoff/power_groups.py $(DIR)

# The run's instance table cut off in mid-line must fail
POWER_BAD := $(POWER_DIR)/groups-bad

power-groups-bad:
	@test -f $(DIR)/power/instances.tsv -a -f $(DIR)/report.json || \
	    { echo "power-groups-bad: no power run in $(DIR)"; exit 1; }
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power
	@cp $(DIR)/report.json $(POWER_BAD)/
	@head -c $$(( $$(stat -c %s $(DIR)/power/instances.tsv) / 2 )) $(DIR)/power/instances.tsv \
	    > $(POWER_BAD)/power/instances.tsv
	@if python3 signoff/power_groups.py $(POWER_BAD) > $(POWER_BAD)/groups.log 2>&1; then \
	    echo "power-groups-bad: the truncated table passed"; exit 1; fi
	@grep "^power_groups: " $(POWER_BAD)/groups.log || \
	    { cat $(POWER_BAD)/groups.log; echo "power-groups-bad: no reason given"; exit 1; }
	@echo "power-groups-bad: the truncated table failed, as it must"

# ----------------------------------------------------------------
# Windows of the workload run
# ----------------------------------------------------------------

# Each window has its own configuration, signoff/sma_REV_power_WINDOW.toml,
# and its own output folder. The whole run is the revision's full sign-off.
POWER_RUNS := revb-idle revb-steady revc-idle revc-steady revc-fast 1lane-idle 1lane-steady

.PHONY: $(addprefix power-,$(POWER_RUNS)) power-windows-revb power-windows-revc power-windows-1lane
$(addprefix power-,$(POWER_RUNS)): power-%:
	signoff run signoff/sma_$(subst -,_power_,$*).toml --only power -j $(POWER_CORES) --out build/signoff/power-$*
	python3 signoff/power_groups.py build/signoff/power-$*

power-windows-revb: power-revb-idle power-revb-steady
power-windows-revc: power-revc-idle power-revc-steady power-revc-fast
power-windows-1lane: power-1lane-idle power-1lane-steady

# Mean power at one worst-case event every 20 us, from the idle and steady
# windows and the bench's event interval:
#   make power-average REV=revc
define POWER_AVERAGE
import json
import re
import sys

idle, steady = (json.load(open(f"build/signoff/power-{sys.argv[1]}-{window}/report.json"))["figures"]
                for window in ("idle", "steady"))
log = open(f"build/signoff/power-{sys.argv[1]}-steady/activity/run.log").read()
cycles = int(re.search(r"^FIGURE event_cycles (\d+)$$", log, re.M).group(1))
event_ns = cycles * 7.142
average = idle["power_mw"] + (steady["power_mw"] - idle["power_mw"]) * event_ns / 20000
print(f"idle {idle['power_mw']:.2f} mW, steady {steady['power_mw']:.2f} mW, "
      f"event {cycles} cycles ({event_ns:.0f} ns): {average:.2f} mW at one event every 20 us")
endef
export POWER_AVERAGE

.PHONY: power-average
power-average: REV ?= revb
power-average:
	@python3 -c "$$POWER_AVERAGE" $(REV)
