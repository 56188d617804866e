# ----------------------------------------------------------------
# sma_modes.toml: modes of the 140 MHz revisions
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sma_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sma_shift.sdc"]
