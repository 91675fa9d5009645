# timing closure of the change, sourced by eco_b0.tcl after its first route

set scenes [lmap scene [sta::scenes] { $scene name }]

proc extract {scenes} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_eco.spef
    foreach scene $scenes {
        read_spef -corner $scene $::env(RESULTS_DIR)/6_eco.spef
    }
}

proc worst {scene delay args} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack {*}$args] 0]
    if {$path eq ""} {
        return ""
    }
    get_property $path slack
}

# constraints as the final report reads them
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]

extract $scenes
set setup [worst slow max]
set hold [lindex [lsort -real [lmap scene $scenes { worst $scene min }]] 0]
utl::info FLW 50 [format "routed change: setup %.1f ps at slow, hold %.1f ps" $setup $hold]

# hold repair
# Hold buffers go at the data pins that the change drives alone, since the
# repair of the router finds no free site in the filled rows without
# resizing A0's cells. Each buffer takes the fill beside its flop, and the
# nets it changes are routed again.
if {$hold < 0} {
    global_route -start_incremental
    set hold_master [$db findMaster HB4xp67_ASAP7_75t_L]
    set changed {}
    set flops [lmap entry $new_flops { lindex $entry 0 }]
    foreach entry $patch_pins {
        lassign $entry name pin net
        set inst [find_inst $block $name]
        if {$pin eq "D" && $inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    foreach flop [lsort -unique $flops] {
        set data [get_pins -of_objects [get_cells [$flop getName]] -filter "name == D"]
        for {set count 0} {$count < 4} {incr count} {
            set slack [lindex [lsort -real [lmap scene $scenes { worst $scene min -through $data }]] 0]
            if {$slack eq "" || $slack >= 20} {
                break
            }
            set iterm [$flop findITerm D]
            set net [$iterm getNet]
            set buffer [odb::dbInst_create $block $hold_master "b0_hold_[$flop getId]_$count"]
            set delayed [odb::dbNet_create $block "b0_hold_net_[$flop getId]_$count"]
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delayed
            $iterm connect $delayed
            lassign [centre $flop] x y
            incr fillers_removed [place_in_fill $block $buffer $x $y]
            lappend changed $buffer
            foreach touched_net [list $net $delayed] {
                if {[$touched_net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$touched_net getWire]
                }
            }
        }
    }
    legalize $block $changed
    global_connect
    route_changes $block $::env(REPORTS_DIR)/6_eco_repair_congestion.rpt
    detailed_route -output_drc $drc_file -verbose 1
    utl::info FLW 51 "hold buffers: [llength $changed]"

    extract $scenes
    set setup [worst slow max]
    set hold [lindex [lsort -real [lmap scene $scenes { worst $scene min }]] 0]
    utl::info FLW 52 [format "after the repair: setup %.1f ps at slow, hold %.1f ps" $setup $hold]
}

# threshold voltage swaps
# Cells of the failing paths at the slow corner take the SLVT twin of their
# master: the same footprint and pins, so no cell moves and no wire changes.
# Each round swaps the two cells in which the failing paths spend the most
# time, each path weighted by its miss, a start flop counted from its clock
# pin. A swap stays only where hold through the cell keeps 5 ps at both
# corners.
proc loop_slack {} {
    set macros [get_cells -filter "ref_name =~ fake*" *]
    set address [concat [get_pins -of_objects $macros -filter "name =~ addr_in*"] \
        [get_pins -of_objects $macros -filter "name =~ raddr_in*"]]
    worst slow max -from $macros -to $address
}

proc path_time {paths} {
    set spent {}
    foreach path $paths {
        set weight [expr {-[get_property $path slack]}]
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous eq ""} {
                set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
                if {$clock ne ""} {
                    set previous [get_property $clock arrival_max_rise]
                }
            }
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set name [get_full_name [get_cells -of_objects $pin]]
                if {![dict exists $spent $name]} {
                    dict set spent $name 0.0
                }
                dict set spent $name [expr {[dict get $spent $name] + $weight * ($arrival - $previous)}]
            }
            set previous $arrival
        }
    }
    return $spent
}

set loop_before [loop_slack]
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set swapped {}
set refused {}
for {set round 1} {$round <= 30 && $setup < 0} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set picked 0
    foreach {name spent} [lsort -real -decreasing -stride 2 -index 1 [path_time $paths]] {
        if {$picked == 2} {
            break
        }
        set inst [find_inst $block $name]
        if {$inst eq "NULL" || [dict exists $refused $name] || [$inst isDoNotTouch]} {
            continue
        }
        set master [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
            continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
            continue
        }
        $inst swapMaster $twin
        set outputs [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == output"]
        set cell_hold [lindex [lsort -real [lmap scene $scenes { worst $scene min -through $outputs }]] 0]
        if {$cell_hold ne "" && $cell_hold < 5} {
            $inst swapMaster $master
            dict set refused $name $cell_hold
            utl::info FLW 55 [format "%s keeps %s: hold %.1f ps as SLVT" $name [$master getName] $cell_hold]
            continue
        }
        lappend swapped $name
        incr picked
    }
    set setup [worst slow max]
    utl::info FLW 53 [format "swap round %d: %d cells, setup %.1f ps at slow" $round [llength $swapped] $setup]
    if {$picked == 0} {
        break
    }
}
set hold_slow [worst slow min]
set hold_fast [worst fast min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
utl::info FLW 54 [format "vt swaps: %d cells, setup %.1f ps at slow, hold %.1f and %.1f ps at slow and fast,\
 loop %.1f ps from %.1f, slew, capacitance and fanout violations %d from %d" [llength $swapped] $setup \
    $hold_slow $hold_fast [loop_slack] $loop_before $electrical $electrical_before]
utl::info FLW 56 "swapped: [join $swapped]"
