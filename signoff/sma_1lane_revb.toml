# ----------------------------------------------------------------
# sma_1lane_revb.toml: sign-off configuration of the derivative's rev B
# ----------------------------------------------------------------

# Rev B of the one-lane derivative is judged by the derivative's
# limits, on its patched RTL and on the database that the ECO stage
# writes from the derivative's closure layout, the one signed off. The
# power run is the bench's workload run over its whole length.
# The coefficient-reset change (eco/coef_reset.tcl) is cut into the
# layout by metal alone, and the sources carry its patch.
include = ["signoff/sma_1lane.limits.toml", "signoff/sma_1lane_feed.toml", "signoff/sma_modes.toml",
           "signoff/sma_common.toml"]
design  = "build/coef/l1b/design.json"

# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

[vars]
flow   = "build/sma_1lane/flow"
layout = "sma_1lane_revb_coef"

[files]
synth = "build/coef/l1b/synth/sma.v"
def   = "$flow/$layout.def"
gds   = "$flow/$layout.gds"

# ----------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------

[frozen]
start  = "$flow/sma_closure.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "rev B rewires spare cells of the derivative's signed-off closure layout by metal alone; the grid's straps stay"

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
