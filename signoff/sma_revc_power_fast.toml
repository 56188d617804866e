# ----------------------------------------------------------------
# sma_revc_power_fast.toml: rev C power at the fast corner, whole run
# ----------------------------------------------------------------

# Power check alone over the workload run at another corner. The locked
# limits are left out, because their power goal is set at the typical corner.
kind    = "block"
kit     = "ihp-sg13g2"
include = ["signoff/sma_revc_feed.toml", "signoff/sma_modes.toml", "signoff/sma_common.toml"]
design  = "build/sma_revc/design.json"

# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

[vars]
flow = "build/sma_revc/flow"

[files]
synth = "build/sma_revc/synth/sma.v"
def   = "$flow/sma_final.def"
gds   = "$flow/sma_final.gds"

# ----------------------------------------------------------------
# Power run
# ----------------------------------------------------------------

# The whole workload run at the fast corner (1.32 V, -40 C), as an
# estimate of the block's highest power for the chip top's supply: the
# activity is the typical run's, without cell delays.
[power]
corner = "fast_1p32V_m40C"
mode   = "func"
