# setup repair on the placed netlist, with ideal clocks
#
# The training writes to the table macros end in long, heavily loaded nets
# that only a repair with placed wires buffers near the macro pins. Hold is
# left to the stage after the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
source [file join [file dirname [info script]] recover_power.tcl]
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
