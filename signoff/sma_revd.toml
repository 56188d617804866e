# ----------------------------------------------------------------
# sma_revd.toml: sign-off configuration of rev D
# ----------------------------------------------------------------

# Rev D is judged by rev C's limits, on the patched RTL and on the
# database that the ECO stage writes from rev C's final one. The power
# run is the bench's workload run over its whole length.
# The coefficient-reset change (eco/coef_reset.tcl) is cut into the
# layout by metal alone, and the sources carry its patch.
include = ["signoff/sma_revc.limits.toml", "signoff/sma_revc_feed.toml", "signoff/sma_modes.toml",
           "signoff/sma_common.toml"]
design  = "build/coef/revd/design.json"

# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

[vars]
flow = "build/sma_revc/flow"

[files]
synth = "build/coef/revd/synth/sma.v"
def   = "$flow/sma_revd_coef.def"
gds   = "$flow/sma_revd_coef.gds"

# ----------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------

[frozen]
start  = "$flow/sma_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "rev D rewires spare cells of rev C's routed database by metal alone; the grid's straps stay"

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
