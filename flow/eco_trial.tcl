# trial of the B0 way-valid join on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base $::env(ECO_BASE)
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# timing as the final report reads it
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach scene $scenes {
    read_spef -corner $scene $base/6_final.spef
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]

proc worst {scene delay args} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack {*}$args] 0]
    if {$path eq ""} {
        return ""
    }
    get_property $path slack
}

proc figure {value} {
    if {$value eq ""} {
        return "-"
    }
    format %.1f $value
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [get_cells -filter "ref_name =~ fake*" *]
set address [concat [get_pins -of_objects $macros -filter "name =~ addr_in*"] \
    [get_pins -of_objects $macros -filter "name =~ raddr_in*"]]

# BTB ways, by their documented instance paths
set ways {}
foreach inst [$block getInsts] {
    if {[regexp {^u_btb[./]u_bank([01])_way([0-3])[./]u_macro$} [$inst getName] -> bank way]} {
        lappend ways [list $bank $way $inst]
    }
}
set ways [lsort -index 0 [lsort -index 1 $ways]]
if {[llength $ways] != 8} {
    error "found [llength $ways] BTB way macros, not 8"
}

# start state
set start_setup [worst slow max]
set start_hold [lindex [lsort -real [lmap scene $scenes { worst $scene min }]] 0]
set start_loop [worst slow max -from $macros -to $address]
set start_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set start_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [$inst getLocation]
    }
}

# wires of every net and the supply shapes, to tell what the router changed
proc wiring {block} {
    set nets {}
    set supply 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                incr supply [llength [$swire getWires]]
            }
        } elseif {[$net getWire] ne "NULL"} {
            dict set nets [$net getName] [list [[$net getWire] getLength] [[$net getWire] count] [$net getSigType]]
        }
    }
    list $nets $supply
}
lassign [wiring $block] start_wires start_supply

# Only the loads of a valid bit that lead to the macro address pins take
# the joined bit. The others (the victim choice) keep the raw bit, as in
# the RTL, where B0 changes way_valid alone.
set before {}
set loop_loads {}
foreach entry $ways {
    set name [[lindex $entry 2] getName]
    set valid_pin [get_pins -of_objects [get_cells $name] -filter "name == rd_out\[63\]"]
    dict set before $name [worst slow max -through $valid_pin -to $address]
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $valid_pin] -filter "direction == input"] {
        if {[worst slow max -through $load -to $address] ne ""} {
            lappend loads [sta::sta_to_db_pin $load]
        }
    }
    if {[llength $loads] == 0} {
        error "no load of $name/rd_out\[63\] leads to the macro address pins"
    }
    dict set loop_loads $name $loads
}

# The global router records the nets that the edits below touch.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# alias step source
# The flop has only QN, which is alias_step_n once its D takes alias_step.
# Its D stays tied low here, so the joins pass the valid bits unchanged and
# only the timing of the B0 path is measured.
set flop [$block findInst spare_decision_flop]
if {$flop eq "NULL"} {
    error "no spare_decision_flop"
}
set alias_pin [$flop findITerm QN]
if {$alias_pin eq "NULL"} {
    error "spare_decision_flop has no QN"
}
set alias_net [$alias_pin getNet]
if {$alias_net eq "NULL"} {
    set alias_net [odb::dbNet_create $block spare_decision_flop_qn]
    $alias_pin connect $alias_net
}

# The flop is a x1 cell, too weak for eight joins spread along the centre
# band (its output slewed 540 ps at SS), so a buffer amid the joins drives
# them.
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] b0_alias_buffer]
set alias_step_n [odb::dbNet_create $block b0_alias_step_n]
[$buffer findITerm A] connect $alias_net
[$buffer findITerm Y] connect $alias_step_n

# joins
# One OA31 gives valid & (kind1 | kind0 | alias_step_n), which is
# valid & ~(alias_step & kind == 0).
set join_master [[ord::get_db] findMaster OA31x2_ASAP7_75t_SL]
set touched [list $alias_net $alias_step_n]
set joins {}
foreach entry $ways {
    lassign $entry bank way macro
    set name [$macro getName]
    set valid [$macro findITerm rd_out\[63\]]
    set kind1 [$macro findITerm rd_out\[62\]]
    set kind0 [$macro findITerm rd_out\[61\]]
    set moved [dict get $loop_loads $name]

    set gate [odb::dbInst_create $block $join_master b0_join_bank${bank}_way${way}]
    set joined [odb::dbNet_create $block b0_way_valid_bank${bank}_way${way}]
    set x 0
    set y 0
    foreach iterm $moved {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        $iterm disconnect
        $iterm connect $joined
    }
    [$gate findITerm Y] connect $joined
    [$gate findITerm B1] connect [$valid getNet]
    [$gate findITerm A1] connect [$kind1 getNet]
    [$gate findITerm A2] connect [$kind0 getNet]
    [$gate findITerm A3] connect $alias_step_n
    lappend touched [$valid getNet] [$kind1 getNet] [$kind0 getNet] $joined
    lappend joins [list $gate [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}] $name [llength $moved]]
}
set x 0
set y 0
foreach entry $joins {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
}
set new_cells [concat $joins [list [list $buffer [expr {$x / [llength $joins]}] [expr {$y / [llength $joins]}]]]]

# places for the new cells
# Fill takes every free site, so each new cell goes into the nearest run of
# fillers in its rows that is wide enough, and only the fillers under it are
# removed. The rest of the run is filled again afterwards.
proc filler_run {block x y width site_width} {
    set reach [$block micronsToDbu 3]
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        if {abs([$box yMin] - $y) > $reach || abs([$box xMin] - $x) > 8 * $reach} {
            continue
        }
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
    }
    set best ""
    dict for {row fillers} $rows {
        set runs {}
        foreach filler [lsort -integer -index 0 $fillers] {
            lassign $filler left right orient
            if {[llength $runs] > 0 && [lindex $runs end 1] == $left} {
                lset runs end 1 $right
            } else {
                lappend runs [list $left $right $orient]
            }
        }
        foreach run $runs {
            lassign $run left right orient
            if {$right - $left < $width} {
                continue
            }
            set place [expr {min(max($x - $width / 2, $left), $right - $width)}]
            set place [expr {$left + ($place - $left) / $site_width * $site_width}]
            set cost [expr {abs($place + $width / 2 - $x) + abs($row - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $place $row $orient]
            }
        }
    }
    return $best
}

proc filler_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr count
        }
    }
    return $count
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fillers_removed 0
foreach entry $new_cells {
    lassign $entry gate x y
    set master [$gate getMaster]
    set run [filler_run $block $x $y [$master getWidth] $site_width]
    if {$run eq ""} {
        error "no free run of fill near [$gate getName]"
    }
    lassign $run cost left row orient
    set right [expr {$left + [$master getWidth]}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] == $row && [$box xMax] > $left && [$box xMin] < $right} {
            odb::dbInst_destroy $inst
            incr fillers_removed
        }
    }
    $gate setOrient $orient
    $gate setLocation $left $row
    $gate setPlacementStatus PLACED
}

# detailed placement of the new cells only
set new_cells [lmap entry $new_cells { lindex $entry 0 }]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set fill_before [filler_count $block]
filler_placement $::env(FILL_CELLS)
set fillers_added [expr {[filler_count $block] - $fill_before}]
global_connect
check_placement -verbose

# incremental routing of the changed nets
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_trial_congestion.rpt
set drc_file $::env(REPORTS_DIR)/eco_trial_drc.rpt
detailed_route -output_drc $drc_file -verbose 1

# parasitics as the final stage extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_trial.spef
foreach scene $scenes {
    read_spef -corner $scene $::env(RESULTS_DIR)/eco_trial.spef
}

write_db $::env(RESULTS_DIR)/eco_trial.odb
write_verilog $::env(RESULTS_DIR)/eco_trial.v -remove_cells [find_physical_only_masters]

# nets rerouted, new nets aside
lassign [wiring $block] end_wires end_supply
set edited [lmap net $touched { $net getName }]
set rerouted 0
set neighbours 0
set clock_nets {}
dict for {name wire} $start_wires {
    if {![dict exists $end_wires $name] || [dict get $end_wires $name] ne $wire} {
        incr rerouted
        if {$name ni $edited} {
            incr neighbours
        }
        if {[lindex $wire 2] eq "CLOCK"} {
            lappend clock_nets $name
        }
    }
}

# cells added and moved, fill aside
set added 0
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {![dict exists $start_places [$inst getName]]} {
        incr added
    } elseif {[dict get $start_places [$inst getName]] ne [$inst getLocation]} {
        incr moved
    }
}

# report
set report [open $::env(REPORTS_DIR)/eco_trial_summary.txt w]
set faults {}
puts $report "joins at slow, slack in ps to the macro address pins"
puts $report [format "%-28s %-20s %15s %5s %7s %7s %7s %7s %7s %6s" \
    way cell place loads before valid kind alias after cost]
set join_worst inf
set join_start inf
foreach entry $joins {
    lassign $entry gate x y name loads
    set pins {}
    foreach pin {B1 A1 A2 A3 Y} {
        dict set pins $pin [get_pins -of_objects [get_cells [$gate getName]] -filter "name == $pin"]
    }
    set start [dict get $before $name]
    set valid [worst slow max -through [dict get $pins B1] -to $address]
    set kind [worst slow max -through [concat [dict get $pins A1] [dict get $pins A2]] -to $address]
    set alias [worst slow max -through [dict get $pins A3] -to $address]
    set after [worst slow max -through [dict get $pins Y] -to $address]
    if {$start eq "" || $valid eq "" || $after eq ""} {
        lappend faults "no timed path through [$gate getName] or $name/rd_out\[63\]"
        continue
    }
    lassign [$gate getLocation] left bottom
    puts $report [format "%-28s %-20s %15s %5d %7.1f %7.1f %7s %7s %7.1f %6.1f" $name \
        [regsub {_ASAP7_75t} [[$gate getMaster] getName] ""] \
        [format "%.2f,%.2f" [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]] \
        $loads $start $valid [figure $kind] [figure $alias] $after [expr {$start - $valid}]]
    set join_worst [expr {min($join_worst, $after)}]
    set join_start [expr {min($join_start, $start)}]
}
lassign [$buffer getLocation] left bottom
puts $report [format "alias step buffer %s at %.2f,%.2f, from %s" [[$buffer getMaster] getName] \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [$flop getName]]

set outputs [get_pins -of_objects [get_cells [lmap gate $new_cells { $gate getName }]] -filter "direction == output"]
set end_setup [worst slow max]
set end_hold [lindex [lsort -real [lmap scene $scenes { worst $scene min }]] 0]
set end_loop [worst slow max -from $macros -to $address]
set end_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set new_setup [worst slow max -through $outputs]
set new_hold [lindex [lsort -real [lmap scene $scenes { worst $scene min -through $outputs }]] 0]
puts $report ""
puts $report [format "%-44s %8s %8s" figure before after]
puts $report [format "%-44s %8.1f %8.1f" "way valid join worst at slow, ps" $join_start $join_worst]
puts $report [format "%-44s %8.1f %8.1f" "redirect loop worst at slow, ps" $start_loop $end_loop]
puts $report [format "%-44s %8.1f %8.1f" "setup worst at slow, ps" $start_setup $end_setup]
puts $report [format "%-44s %8.1f %8.1f" "hold worst, ps" $start_hold $end_hold]
puts $report [format "%-44s %8s %8s" "setup worst through the new cells, ps" - [figure $new_setup]]
puts $report [format "%-44s %8s %8s" "hold worst through the new cells, ps" - [figure $new_hold]]
puts $report [format "%-44s %8d %8d" "slew, capacitance and fanout violations" $start_electrical $end_electrical]
if {$end_setup < 0} {
    lappend faults [format "setup misses by %.1f ps" [expr {-$end_setup}]]
}
if {$end_hold < 0} {
    lappend faults [format "hold misses by %.1f ps" [expr {-$end_hold}]]
}
if {$end_loop < 50 || $join_worst < 50} {
    lappend faults [format "redirect loop slack %.1f ps is under 50" [expr {min($end_loop, $join_worst)}]]
}
if {$end_electrical > $start_electrical} {
    lappend faults "[expr {$end_electrical - $start_electrical}] new slew, capacitance or fanout violations"
}

puts $report ""
puts $report "cells_added $added"
puts $report "cells_moved $moved"
puts $report "fillers_removed $fillers_removed"
puts $report "fillers_added $fillers_added"
puts $report "nets_rerouted $rerouted"
puts $report "nets_rerouted_unedited $neighbours"
with_output_to_variable utilization { report_design_area }
puts $report [string trim $utilization]
if {$added + $moved > 300} {
    lappend faults "$added cells added and $moved moved, over 300"
}
if {[llength $clock_nets] > 0} {
    lappend faults "clock nets rerouted: [join $clock_nets]"
}
if {$end_supply != $start_supply} {
    lappend faults "supply shapes changed from $start_supply to $end_supply"
}
if {![design_is_routed]} {
    lappend faults "nets left unrouted"
}

# router violations and antennas
if {![file exists $drc_file]} {
    lappend faults "no router violation report"
} else {
    set violations [regexp -all -line {^violation type} [exec cat $drc_file]]
    puts $report "router_violations $violations"
    if {$violations > 0} {
        lappend faults "$violations router violations"
    }
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_trial_antennas.rpt]
puts $report "antenna_violations $antennas"
if {$antennas > 0} {
    lappend faults "$antennas antenna violations"
}

puts $report ""
puts $report "faults"
puts $report [join $faults "\n"]
close $report

set paths $::env(REPORTS_DIR)/eco_trial_paths.rpt
report_checks -path_delay max -scenes slow -through $outputs -to $address -group_path_count 9 -endpoint_path_count 1 -format end > $paths
foreach pin {B1 A1 A3} {
    report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells b0_join_*] -filter "name == $pin"] \
        -to $address -fields {fanout cap slew} >> $paths
}
report_checks -path_delay max -scenes slow -from $macros -to $address -fields {fanout cap slew} >> $paths
report_checks -path_delay min -through $outputs -fields {fanout cap slew} >> $paths

puts [exec cat $::env(REPORTS_DIR)/eco_trial_summary.txt]
if {[llength $faults] > 0} {
    error [join $faults "; "]
}
