# ----------------------------------------------------------------
# sma.toml: sign-off configuration of sma
# ----------------------------------------------------------------

include = ["signoff/sma.limits.toml", "signoff/sma_feed.toml", "signoff/sma_modes.toml",
           "signoff/sma_common.toml"]
design  = "design.json"

# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

[vars]
flow = "build/flow"

[files]
synth = "build/synth/sma.v"
def   = "$flow/sma_final.def"
gds   = "$flow/sma_final.gds"
