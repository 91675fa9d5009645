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
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_repair_congestion.rpt
    detailed_route -output_drc $drc_file -verbose 1
    utl::info FLW 51 "hold buffers: [llength $changed]"

    extract $scenes
    set setup [worst slow max]
    set hold [lindex [lsort -real [lmap scene $scenes { worst $scene min }]] 0]
    utl::info FLW 52 [format "after the repair: setup %.1f ps at slow, hold %.1f ps" $setup $hold]
}
