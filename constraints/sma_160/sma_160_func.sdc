# ----------------------------------------------------------------
# sma_160_func.sdc: functional mode of the 160 MHz grade
# ----------------------------------------------------------------

set clk_period      6.25
set ring_clk_period 50.0

# scan_mode and scan_en
set test_value 0

# Port budgets (ns)
set west_delay  3.2
set north_delay 3.9
set east_delay  2.9
set ring_delay  20.0

# Bound of crossings and asynchronous inputs (ns)
set crossing_delay 6.0

source [file join [file dirname [info script]] .. sma.sdc]
