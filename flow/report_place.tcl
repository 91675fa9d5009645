# placed timing at the slow corner, with the cell counts

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# cells
set cells 0
set buffers 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match BUF* [$master getName]]} {
        incr buffers
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
puts $report "cells $cells"
puts $report "buffers $buffers"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell_area_um2 %.0f" $area]
puts $report [format "core_um %.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
with_output_to_variable utilization { report_design_area }
puts $report [string trim $utilization]

# setup
with_output_to_variable worst { report_worst_slack -max -digits 1 }
with_output_to_variable total { report_tns -max -digits 1 }
puts $report [string trim $worst]
puts $report [string trim $total]

# worst endpoints and paths
set timing $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end > $timing
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $timing

# redirect loop: macro read data to macro address pins, by macro
set macros [get_cells -filter "ref_name =~ fake*" *]
set address [concat [get_pins -of_objects $macros -filter "name =~ addr_in*"] \
    [get_pins -of_objects $macros -filter "name =~ raddr_in*"]]
set loop $::env(REPORTS_DIR)/3_place_loop.rpt
report_checks -path_delay max -from $macros -to $address -group_path_count 20 -format end > $loop
report_checks -path_delay max -from $macros -to $address -fields {fanout cap slew} >> $loop
puts $report ""
puts $report "redirect loop slack, ps: worst path from and to each macro"
foreach macro $macros {
    set own [concat [get_pins -of_objects $macro -filter "name =~ addr_in*"] \
        [get_pins -of_objects $macro -filter "name =~ raddr_in*"]]
    set from [lindex [find_timing_paths -path_delay max -from $macro -to $address] 0]
    set to [lindex [find_timing_paths -path_delay max -from $macros -to $own] 0]
    puts $report [format "%-32s %7.1f %7.1f" [get_full_name $macro] [get_property $from slack] [get_property $to slack]]
}

# constraints
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
puts $report ""
puts $report "check_setup"
puts $report [string trim $unconstrained]
set faults {}
if {[string trim $unconstrained] ne ""} {
    lappend faults "check_setup finds unconstrained or unclocked endpoints"
}

# macros inside the core, fixed and apart
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] is not inside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    foreach {name other} $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "macro [$inst getName] overlaps $name"
        }
    }
    lappend boxes [$inst getName] $box
}

# every supply pin on its net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    lappend faults "$open_supplies supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "$net grid: $message"
    }
}

puts $report ""
puts $report "faults"
puts $report [join $faults "\n"]
close $report

puts [exec cat $::env(REPORTS_DIR)/3_place_summary.txt]
if {[llength $faults] > 0} {
    error [join $faults "; "]
}
