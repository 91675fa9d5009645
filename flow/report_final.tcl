# routed timing at both corners from the extracted parasitics, with the
# redirect loop and the B0 join held to their margins

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach scene $scenes {
    read_spef -corner $scene $spef
}

# the committed constraints, with the budgets taken from the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/6_final_summary.txt w]
set faults {}

# cells, without fill, taps and macros
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts $report "cells $cells"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell_area_um2 %.0f" $area]
with_output_to_variable utilization { report_design_area }
puts $report [string trim $utilization]

# setup and hold by corner
proc worst {scene delay} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
    if {$path eq ""} {
        return ""
    }
    get_property $path slack
}

proc total_negative {scene delay} {
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return $total
}

puts $report ""
puts $report [format "%-6s %9s %10s %9s %10s" corner setup_wns setup_tns hold_wns hold_tns]
foreach scene $scenes {
    set setup [worst $scene max]
    set hold [worst $scene min]
    if {$setup eq "" || $hold eq ""} {
        lappend faults "no timed path at $scene"
        continue
    }
    puts $report [format "%-6s %9.1f %10.1f %9.1f %10.1f" $scene $setup [total_negative $scene max] $hold [total_negative $scene min]]
    if {$setup < 0} {
        lappend faults [format "setup misses by %.1f ps at %s" [expr {-$setup}] $scene]
    }
    if {$hold < 0} {
        lappend faults [format "hold misses by %.1f ps at %s" [expr {-$hold}] $scene]
    }
}

set timing $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $timing
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $timing
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} >> $timing
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout cap slew} >> $timing

# redirect loop at the slow corner, worst path from and to each macro
set macros [get_cells -filter "ref_name =~ fake*" *]
set address [concat [get_pins -of_objects $macros -filter "name =~ addr_in*"] \
    [get_pins -of_objects $macros -filter "name =~ raddr_in*"]]
set loop_worst inf
puts $report ""
puts $report "redirect loop slack at slow, ps: worst path from and to each macro"
foreach macro $macros {
    set own [concat [get_pins -of_objects $macro -filter "name =~ addr_in*"] \
        [get_pins -of_objects $macro -filter "name =~ raddr_in*"]]
    set from [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -from $macro -to $address] 0] slack]
    set to [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -from $macros -to $own] 0] slack]
    puts $report [format "%-32s %7.1f %7.1f" [get_full_name $macro] $from $to]
    set loop_worst [expr {min($loop_worst, $from, $to)}]
}
puts $report [format "loop_worst %.1f" $loop_worst]
if {$loop_worst < $::env(LOOP_MARGIN_PS)} {
    lappend faults [format "redirect loop slack %.1f ps is under %s" $loop_worst $::env(LOOP_MARGIN_PS)]
}

# The B0 term joins each way's valid bit, BTB read data bit 63, ahead of
# the tag compare.
set valid [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == rd_out\[63\]"]
set join [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -through $valid -to $address] 0] slack]
puts $report [format "way_valid_join_worst %.1f" $join]
if {$join < $::env(JOIN_MARGIN_PS)} {
    lappend faults [format "slack through the way valid bits %.1f ps is under %s" $join $::env(JOIN_MARGIN_PS)]
}
set loop $::env(REPORTS_DIR)/6_final_loop.rpt
report_checks -path_delay max -scenes slow -from $macros -to $address -group_path_count 20 -format end > $loop
report_checks -path_delay max -scenes slow -from $macros -to $address -fields {fanout cap slew} >> $loop
report_checks -path_delay max -scenes slow -through $valid -to $address -fields {fanout cap slew} >> $loop

# router violations and global route overflow, from the route stage or from
# the reports that an ECO names
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[info exists ::env(ROUTE_DRC_REPORT)]} {
    set drc_file $::env(ROUTE_DRC_REPORT)
}
if {![file exists $drc_file]} {
    lappend faults "no router violation report"
} else {
    set violations [regexp -all -line {^violation type} [exec cat $drc_file]]
    puts $report ""
    puts $report "router_violations $violations"
    if {$violations > 0} {
        lappend faults "$violations router violations"
    }
}
# Overflow is the last column of the total line of each congestion table.
# An incremental route prints no table, so for an ECO it is the figure that
# the ECO's summary takes from the congestion report of its last route.
set overflow ""
if {[info exists ::env(GLOBAL_ROUTE_SUMMARY)]} {
    foreach line [split [exec cat $::env(GLOBAL_ROUTE_SUMMARY)] "\n"] {
        regexp {^global_route_overflow ([0-9]+)$} $line -> overflow
    }
} else {
    set table 0
    foreach line [split [exec cat $::env(LOG_DIR)/5_1_grt.log] "\n"] {
        if {[regexp {Final congestion report} $line]} {
            set table 1
        } elseif {$table && [regexp {^Total\s.*\s([0-9]+)\s*$} $line -> total]} {
            set overflow [expr {$overflow eq "" ? $total : max($overflow, $total)}]
            set table 0
        }
    }
}
if {$overflow eq ""} {
    lappend faults "no global route congestion table"
} elseif {$overflow > 0} {
    lappend faults "global route overflow $overflow"
}
puts $report "global_route_overflow $overflow"

puts $report ""
puts $report "faults"
puts $report [join $faults "\n"]
close $report

puts [exec cat $::env(REPORTS_DIR)/6_final_summary.txt]
if {[llength $faults] > 0} {
    error [join $faults "; "]
}
