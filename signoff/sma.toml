# ----------------------------------------------------------------
# sma.toml: sign-off configuration of sma
# ----------------------------------------------------------------

# The coefficient-reset change (eco/coef_reset.tcl) is cut into the
# layout by metal alone, and the sources carry its patch.
include = ["signoff/sma.limits.toml", "signoff/sma_feed.toml", "signoff/sma_modes.toml",
           "signoff/sma_common.toml"]
design  = "build/coef/reva/design.json"

# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

[vars]
flow = "build/flow"

[files]
synth = "build/coef/reva/synth/sma.v"
def   = "$flow/sma_final_coef.def"
gds   = "$flow/sma_final_coef.gds"

# ----------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------

[frozen]
start  = "$flow/sma_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "the coefficient-reset change rewires spare cells of rev A's routed database by metal alone; the grid's straps stay"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
