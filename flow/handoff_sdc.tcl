# constraints of one mode as the routed design is timed: the clocks
# propagated, and the port budgets referred to the register nearest the mean
# clock arrival at every corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
source $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

set sdc $::env(HANDOFF_SDC)
write_sdc $sdc.unbound

# The writer binds each driving cell to the library of the first corner. The
# binding is dropped, so that every corner finds the cell in its own library.
set file [open $sdc.unbound]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $sdc w]
puts -nonewline $file $text
close $file
file delete $sdc.unbound
