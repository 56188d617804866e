# Ushuaia-SMA one-lane derivative sign-off limits, from the specification

kind = "block"
kit  = "ihp-sg13g2"

# one lane: planned size about 24,500 placed cells, held at twice that
cells = 49000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

# Clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name           = ["clk", "ring_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.215]

# Ports in functional mode
[[timing.port]]
name      = ["up_*"]
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name      = ["fib_*"]
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = ["match_*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Ports in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: one worst-case event every 20 us at 140 MHz
[[goal]]
figure = "bench_event_cycles"
max    = 2800

# Outline of its own, 3:2 at 56% utilization, at most 90% of rev A's
# 1,644,565 um2
[[goal]]
figure = "die_area_um2"
max    = 1480100

# Power: the bench's workload run (the default run) over its whole
# length, in func at the typical corner, within the block's budget of
# rev C
[power]
corner = "typ_1p20V_25C"
mode   = "func"

[[goal]]
figure = "power_mw"
max    = 32.6
