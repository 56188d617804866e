# ----------------------------------------------------------------
# sma_revc.toml: sign-off configuration of rev C
# ----------------------------------------------------------------

# Rev C is rev B's function at lower power, built from rev A's sources
# with rev B's patch and rev C's own, on rev A's outline and pins. The
# power run is the bench's workload run over its whole length.
# The coefficient-reset change (eco/coef_reset.tcl) is cut into the
# layout by metal alone, and the sources carry its patch.
include = ["signoff/sma_revc.limits.toml", "signoff/sma_revc_feed.toml", "signoff/sma_modes.toml",
           "signoff/sma_common.toml"]
design  = "build/coef/revc/design.json"

# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

[vars]
flow = "build/sma_revc/flow"

[files]
synth = "build/coef/revc/synth/sma.v"
def   = "$flow/sma_final_coef.def"
gds   = "$flow/sma_final_coef.gds"

# ----------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------

[frozen]
start  = "$flow/sma_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "the coefficient-reset change rewires spare cells of rev C's routed database by metal alone; the grid's straps stay"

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
