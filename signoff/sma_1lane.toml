# ----------------------------------------------------------------
# sma_1lane.toml: sign-off configuration of the one-lane derivative
# ----------------------------------------------------------------

# The derivative is rev D's function with one lane, built from rev A's
# sources with the patches of rev B, rev C, rev D and its own, on an
# outline of its own. The power run is the bench's workload run over
# its whole length, with the derivative's own case file (rev D's
# stimulus), and no window is set. The layout is the routed database
# after the ECO stage that repairs its last violations.
include = ["signoff/sma_1lane.limits.toml", "signoff/sma_1lane_feed.toml", "signoff/sma_modes.toml",
           "signoff/sma_common.toml"]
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
