# ----------------------------------------------------------------
# sma_160.toml: sign-off configuration of the 160 MHz grade
# ----------------------------------------------------------------

# The grade is rev B's function, built from rev A's sources with rev B's
# patch and the grade's own, on rev A's outline and pins.
# The coefficient-reset change (eco/coef_reset.tcl) is cut into the
# layout by metal alone, and the sources carry its patch.
include = ["signoff/sma_160.limits.toml", "signoff/sma_160_feed.toml", "signoff/sma_common.toml"]
design  = "build/coef/g160/design.json"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sma_160/sma_160_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sma_160/sma_160_shift.sdc"]

# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

[vars]
flow = "build/sma_160/flow"

[files]
synth = "build/coef/g160/synth/sma.v"
def   = "$flow/sma_final_coef.def"
gds   = "$flow/sma_final_coef.gds"

# ----------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------

[frozen]
start  = "$flow/sma_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "the coefficient-reset change rewires spare cells of the grade's routed database by metal alone; the grid's straps stay"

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
