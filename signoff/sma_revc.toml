# ----------------------------------------------------------------
# sma_revc.toml: sign-off configuration of rev C
# ----------------------------------------------------------------

# Rev C is rev B's function at lower power, built from rev A's sources
# with rev B's patch and rev C's own, on rev A's outline and pins. The
# power run is the bench's workload run over its whole length.
include = ["signoff/sma_revc.limits.toml", "signoff/sma_revc_feed.toml", "signoff/sma_modes.toml",
           "signoff/sma_common.toml"]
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
