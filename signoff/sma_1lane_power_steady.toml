# ----------------------------------------------------------------
# sma_1lane_power_steady.toml: the derivative's power over back-to-back worst-case events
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

# The steady window that the bench measures the event interval over,
# between the trailers that it prints as FIGUREs.
[power]
corner  = "typ_1p20V_25C"
mode    = "func"
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"
