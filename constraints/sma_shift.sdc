# ----------------------------------------------------------------
# sma_shift.sdc: scan shift mode
# ----------------------------------------------------------------

set clk_period      40.0
set ring_clk_period 40.0

# scan_mode and scan_en
set test_value 1

# Every port takes a quarter of its clock's period in shift.
set west_delay  [expr {0.25 * $clk_period}]
set north_delay [expr {0.25 * $clk_period}]
set east_delay  [expr {0.25 * $clk_period}]
set ring_delay  [expr {0.25 * $ring_clk_period}]

# Bound of crossings and asynchronous inputs (ns)
set crossing_delay 7.0

source [file join [file dirname [info script]] sma.sdc]
