# ----------------------------------------------------------------
# sma_1lane_power_idle.toml: the derivative's power while the coefficients load
# ----------------------------------------------------------------

# Power check alone over one window of the workload run. The locked
# limits are left out, because their power goal judges the whole run.
kind    = "block"
kit     = "ihp-sg13g2"
include = ["signoff/sma_1lane_feed.toml", "signoff/sma_modes.toml", "signoff/sma_common.toml"]
design  = "build/sma_1lane/design.json"

# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

[vars]
flow = "build/sma_1lane/flow"

[files]
synth = "build/sma_1lane/synth/sma.v"
def   = "$flow/sma_closure.def"
gds   = "$flow/sma_closure.gds"

# ----------------------------------------------------------------
# Power run
# ----------------------------------------------------------------

# The load phase of the workload run: from the end of the ownership table's
# initialization after the core reset to the edge at which the first word
# of the first event is offered. Only ring frames run in it.
[power]
corner  = "typ_1p20V_25C"
mode    = "func"
from_ns = 1200
to_ns   = 79440
