# setup or hold through the cells of a metal-only change, with one corner
# loaded, since a divided clock's latency mixes corners in one session. The
# committed constraints are read alone, because the database's copy names
# the slow library for the input drivers.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set delay $::env(PATH_DELAY)
set report [open $::env(PATH_REPORT) w]
puts $report "$delay slack at $scene, ps, through each output of the change's cells"
foreach name [split [string trim $::env(CHANGED_CELLS)]] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -through $pin -sort_by_slack] 0]
        if {$path eq ""} {
            error "no timed path through [get_full_name $pin]"
        }
        puts $report [format "%-40s %8.1f  %s -> %s" [get_full_name $pin] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# the reset port to the alias bit, the path that the change shortens
set reset [get_ports s_axi_aresetn]
foreach name [split [string trim $::env(CHANGED_CELLS)]] {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -from $reset -through [get_cells $name] -sort_by_slack] 0]
    if {$path ne ""} {
        puts $report [format "from s_axi_aresetn through %-24s %8.1f" $name [get_property $path slack]]
    }
}
close $report
report_checks -path_delay $delay -scenes $scene -through [get_cells [split [string trim $::env(CHANGED_CELLS)]]] \
    -group_path_count 4 -fields {fanout cap slew} >> $::env(PATH_REPORT)
puts [exec cat $::env(PATH_REPORT)]
