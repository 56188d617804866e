# ----------------------------------------------------------------
# shared_ties_routed.tcl: shared tie cells again after route repair
# ----------------------------------------------------------------

# Run by the route stage's hook. Repair of slew and capacitance gives
# every tied memory pin its own tie cell again, so the tie cells are
# shared once more after the last repair, inside an incremental global
# route that routes the changed nets.
global_route -start_incremental
source [file join $::flow_dir shared_ties.tcl]
global_route -end_incremental
connect_supplies
