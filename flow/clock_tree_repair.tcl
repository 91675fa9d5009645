# after the clock tree: macro clock pins, constraints again, timing repair

set block [ord::get_db_block]
set flow_dir [file dirname [info script]]

# leaf cells of the clk tree, ahead of the configuration clock gate
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_tree_cell {inst} {
    expr {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]}
}

# {cell depth} of each leaf, counted in tree cells from the port
proc clock_leaves {net depth} {
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_tree_cell $inst] || [output_net $inst] eq "NULL"} {
            continue
        }
        set output [output_net $inst]
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && ![is_tree_cell [$load getInst]]} {
                lappend leaves [list $inst $depth]
                break
            }
        }
        lappend leaves {*}[clock_leaves $output [expr {$depth + 1}]]
    }
    return $leaves
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc add_clock_buffer {block master name input location} {
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $output
}

# macro clock pins on the register tree
# Each macro hangs on the tree at the same depth as the registers around it,
# through two buffers: a feed beside the driver of the nearest leaf's input
# net, taken from the net above that driver, and a larger buffer at the
# macro's clock pins. The long run to the macro then carries one buffer input
# and leaves the tree's own nets as the tree builder balanced them, and the
# 25 fF of each macro clock pin, several times a leaf's registers, hangs on a
# short wire.
set leaves [clock_leaves [[$block findBTerm clk] getNet] 1]
if {[llength $leaves] == 0} {
    error "the clk net has no clock tree"
}
set depths [dict create]
foreach leaf $leaves {
    dict incr depths [lindex $leaf 1]
}
set usual_depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $depths] 0]
set feed_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set macro_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set pins_by_macro [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry name pin
    dict lappend pins_by_macro $name [[$block findInst $name] findITerm $pin]
}

set index 0
dict for {name iterms} $pins_by_macro {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [centre_of [$iterm getBBox]] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]

    set nearest ""
    set best_distance inf
    foreach entry $leaves {
        lassign $entry leaf depth
        if {$depth != $usual_depth} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $leaf
        }
    }
    set above [driver_of [input_net $nearest]]
    if {$above eq "NULL"} {
        error "leaf [$nearest getName] hangs on the clock port itself"
    }
    set source [input_net $above]

    set feed [add_clock_buffer $block $feed_master macro_clock_feed_$index $source [$above getLocation]]
    set net [add_clock_buffer $block $macro_master macro_clock_$index $feed [list $x $y]]
    foreach iterm $iterms {
        $iterm connect $net
    }
    utl::info FLW 21 [format "%s hung on %s above leaf %s, %.1f um away" $name [$source getName] \
        [$nearest getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}

# scan chains by clock leaf
source [file join $flow_dir scan_reorder.tcl]
global_connect
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which
# the constraints can measure only now.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source [file join $flow_dir scan_enable_free.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# setup, then hold, at both corners
repair_timing_helper -setup
source [file join $flow_dir recover_power.tcl]

# The kit's hold buffers give up to twice the delay of a plain buffer of the
# same area, but they are weak and slow at the slow corner. They go in first,
# on paths that keep 100 ps of setup slack after them, so that the redirect
# loop is left to plain buffers in the second pass.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells
repair_timing -hold -setup_margin 100 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $hold_cells
repair_timing_helper -hold
detailed_placement
optimize_mirroring
utl::info FLW 22 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
