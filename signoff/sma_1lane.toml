# ----------------------------------------------------------------
# sma_1lane.toml: sign-off configuration of the one-lane derivative
# ----------------------------------------------------------------

# The derivative is rev D's function with one lane, built from rev A's
# sources with the patches of rev B, rev C, rev D and its own, on an
# outline of its own. The power run is the bench's workload run over
# its whole length, with the derivative's own case file (rev D's
# stimulus), and no window is set. The layout is the routed database
# after the ECO stage that repairs its last violations.
# The coefficient-reset change (eco/coef_reset.tcl) is cut into the
# layout by metal alone, and the sources carry its patch.
include = ["signoff/sma_1lane.limits.toml", "signoff/sma_1lane_feed.toml", "signoff/sma_modes.toml",
           "signoff/sma_common.toml"]
design  = "build/coef/l1/design.json"

# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

[vars]
flow = "build/sma_1lane/flow"

[files]
synth = "build/coef/l1/synth/sma.v"
def   = "$flow/sma_closure_coef.def"
gds   = "$flow/sma_closure_coef.gds"

# ----------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------

[frozen]
start  = "$flow/sma_closure.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "the coefficient-reset change rewires spare cells of the derivative's closure layout by metal alone; the grid's straps stay"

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
