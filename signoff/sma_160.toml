# ----------------------------------------------------------------
# sma_160.toml: sign-off configuration of the 160 MHz grade
# ----------------------------------------------------------------

# The grade is rev B's function, built from rev A's sources with rev B's
# patch and the grade's own, on rev A's outline and pins.
include = ["signoff/sma_160.limits.toml", "signoff/sma_160_feed.toml", "signoff/sma_common.toml"]
design  = "build/sma_160/design.json"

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
synth = "build/sma_160/synth/sma.v"
def   = "$flow/sma_final.def"
gds   = "$flow/sma_final.gds"
