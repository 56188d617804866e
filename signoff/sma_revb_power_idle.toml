# ----------------------------------------------------------------
# sma_revb_power_idle.toml: rev B power while the coefficients load
# ----------------------------------------------------------------

# Power check alone over one window of the workload run. The locked
# limits are left out, because their power goal judges the whole run.
kind    = "block"
kit     = "ihp-sg13g2"
include = ["signoff/sma_feed.toml", "signoff/sma_modes.toml", "signoff/sma_common.toml"]
design  = "build/revb/design.json"

# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

[vars]
flow = "build/flow"

[files]
synth = "build/revb/synth/sma.v"
def   = "$flow/sma_revb.def"
gds   = "$flow/sma_revb.gds"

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
