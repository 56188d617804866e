# ----------------------------------------------------------------
# sma_revb.toml: sign-off configuration of rev B
# ----------------------------------------------------------------

# Rev B is judged by rev A's limits, on the patched RTL and on the
# database that the ECO stage writes from rev A's final one.
# The coefficient-reset change (eco/coef_reset.tcl) is cut into the
# layout by metal alone, and the sources carry its patch.
include = ["signoff/sma.limits.toml", "signoff/sma_feed.toml", "signoff/sma_modes.toml",
           "signoff/sma_common.toml"]
design  = "build/coef/revb/design.json"

# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

[vars]
flow = "build/flow"

[files]
synth = "build/coef/revb/synth/sma.v"
def   = "$flow/sma_revb_coef.def"
gds   = "$flow/sma_revb_coef.gds"

# ----------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------

[frozen]
start  = "$flow/sma_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "rev B rewires spare cells of rev A's routed database by metal alone; the grid's straps stay"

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
