# ----------------------------------------------------------------
# sma.sdc: clocks, ports and crossings of both modes
# ----------------------------------------------------------------

# The mode files set the periods, the test-pin values and the port
# budgets, then source this file.

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.215 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------

# scan_mode selects the reset bypass and scan_en the shift path. Each
# mode holds both pins at its own value, so that only its own paths are
# timed.
set_case_analysis $test_value [get_ports {scan_mode scan_en}]

# ----------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers, which
# the sign-off procedure finds once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ----------------------------------------------------------------
# West port (clk)
# ----------------------------------------------------------------

set west_in  [get_ports {up_valid up_data[*]}]
set west_out [get_ports up_ready]
set_input_delay  {*}$core_clock -max $west_delay $west_in
set_input_delay  {*}$core_clock -min 0.0         $west_in
set_output_delay {*}$core_clock -max $west_delay $west_out
set_output_delay {*}$core_clock -min 0.0         $west_out

# ----------------------------------------------------------------
# North port (clk)
# ----------------------------------------------------------------

set north_in  [get_ports {fib_valid fib_data[*]}]
set north_out [get_ports fib_ready]
set_input_delay  {*}$core_clock -max $north_delay $north_in
set_input_delay  {*}$core_clock -min 0.0          $north_in
set_output_delay {*}$core_clock -max $north_delay $north_out
set_output_delay {*}$core_clock -min 0.0          $north_out

# ----------------------------------------------------------------
# East port (clk)
# ----------------------------------------------------------------

set east_in  [get_ports match_ready]
set east_out [get_ports {match_valid match_data[*]}]
set_input_delay  {*}$core_clock -max $east_delay $east_in
set_input_delay  {*}$core_clock -min 0.0         $east_in
set_output_delay {*}$core_clock -max $east_delay $east_out
set_output_delay {*}$core_clock -min 0.0         $east_out

# ----------------------------------------------------------------
# South port, ring (ring_clk)
# ----------------------------------------------------------------

set ring_in  [get_ports {ring_in_data[*] ring_in_frame}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay  {*}$ring_clock -max $ring_delay $ring_in
set_input_delay  {*}$ring_clock -min 0.0         $ring_in
set_output_delay {*}$ring_clock -max $ring_delay $ring_out
set_output_delay {*}$ring_clock -min 0.0         $ring_out

# ----------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on ring_clk.
set core_scan_delay [expr {0.25 * $clk_period}]
set ring_scan_delay [expr {0.25 * $ring_clk_period}]

set core_scan_in  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max $core_scan_delay $core_scan_in
set_input_delay  {*}$core_clock -min 0.0              $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_clock -min 0.0              $core_scan_out

set ring_scan_in  [get_ports {scan_in[7]}]
set ring_scan_out [get_ports {scan_out[7]}]
set_input_delay  {*}$ring_clock -max $ring_scan_delay $ring_scan_in
set_input_delay  {*}$ring_clock -min 0.0              $ring_scan_in
set_output_delay {*}$ring_clock -max $ring_scan_delay $ring_scan_out
set_output_delay {*}$ring_clock -min 0.0              $ring_scan_out

# ----------------------------------------------------------------
# Resets
# ----------------------------------------------------------------

# Crossings and asynchronous inputs are bounded to the mode file's
# crossing_delay, below the shorter period of every mode.
set reset_ports [get_ports {rst_n ring_rst_n}]

# In func rst_n and ring_rst_n clear only the two flops of their own
# synchronizer, whose outputs stay timed for recovery and removal at
# every other clear. In shift scan_mode bypasses both synchronizers, so
# rst_n clears every core register and the ring's core-reset flag and
# release synchronizer directly, and ring_rst_n every other ring register.
if {$test_value} {
    set reset_ends [all_registers -async_pins]
} else {
    # Synthesis keeps the hierarchy (u_core_reset/stage1) and the layout
    # is flat (u_core_reset.stage1), so one pattern finds both forms.
    set reset_ends [get_cells -regexp {u_(core|ring)_reset[./]stage[12].*}]
}

# The reset pins are asynchronous to both clocks, so their paths to
# those clears are bounded rather than timed to a clock.
set_max_delay $crossing_delay -ignore_clock_latency -from $reset_ports -to $reset_ends

# Removal from an asynchronous pin has no common edge to count from.
set_false_path -hold -from $reset_ports -to $reset_ends

# ----------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------

# clk and ring_clk are asynchronous, so paths between them are bounded
# instead of cut. From clk they end at the held read data, the first
# flop of the acknowledge synchronizer, and in func at the core-reset
# flag's set and the clears of its release synchronizer.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# From ring_clk they end at the first flop of the request synchronizer
# and at the registers that take the held access fields on the
# synchronized request (access registers, state, coefficient request).
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold from clk to ring_clk has no common edge to count from.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Hold from ring_clk to clk has no common edge to count from.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
