# repair on the global routes, in place of the stage's own

# Port budgets count from the mean clock arrival at the registers, which
# moves once the tree is routed, and with it the hold of the scan inputs.
set flow_dir [file dirname [info script]]
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source [file join $flow_dir scan_enable_free.tcl]

# electrical limits
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# setup
estimate_parasitics -global_routing
repair_timing_helper -setup
source [file join $flow_dir recover_power.tcl]

# hold in two passes, as after the clock tree
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells
repair_timing -hold -setup_margin 100 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_cells
repair_timing_helper -hold

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
