# ----------------------------------------------------------------
# sma_fill.toml: rev A with metal fill and density rules
# ----------------------------------------------------------------

# Rev A's configuration with the filled GDS and the kit's density rules.
# The unfilled GDS is judged with -D gds=build/flow/sma_final.gds.
include = ["signoff/sma.limits.toml", "signoff/sma_feed.toml", "signoff/sma_modes.toml",
           "signoff/sma_common.toml"]
design  = "design.json"

# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

[vars]
flow = "build/flow"
gds  = "build/fill/reva/sma_filled.gds"

[files]
synth = "build/synth/sma.v"
def   = "$flow/sma_final.def"
gds   = "$gds"

# ----------------------------------------------------------------
# Decks
# ----------------------------------------------------------------

[decks]
density = true
