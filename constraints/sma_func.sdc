# ----------------------------------------------------------------
# sma_func.sdc: functional mode
# ----------------------------------------------------------------

# 7.142 ns, because 7.143 ns would be slower than 140 MHz.
set clk_period      7.142
set ring_clk_period 50.0

# scan_mode and scan_en
set test_value 0

# Port budgets (ns)
set west_delay  3.2
set north_delay 3.9
set east_delay  2.9
set ring_delay  20.0

# Bound of crossings and asynchronous inputs (ns)
set crossing_delay 7.0

source [file join [file dirname [info script]] sma.sdc]
