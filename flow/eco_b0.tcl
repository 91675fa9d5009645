# revision B0 on a copy of the routed A0 database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base $::env(ECO_BASE)
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A0's timing at the slow corner, for the loop nets that new cells read
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $base/6_final.spef
}
set tap_slack {}
foreach entry $patch_cells {
    lassign $entry name master place pins
    if {![string match b0_tap_* $name]} {
        continue
    }
    set net [get_nets -quiet [string map {[ \\[ ] \\]} [dict get $pins A]]]
    set path ""
    if {$net ne ""} {
        set path [lindex [find_timing_paths -path_delay max -scenes slow -through $net -sort_by_slack] 0]
    }
    dict set tap_slack $name [expr {$path eq "" ? 0 : [get_property $path slack]}]
}

# names as the netlist writes them, with brackets escaped in the database
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc net_of {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        if {![string match b0_* $name]} {
            error "no net $name"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# start state, for the record
set start_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}

# The global router records the nets that the edits below touch.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched {}

# cells the change leaves without loads
foreach name $patch_removed {
    set inst [find_inst $block $name]
    if {$inst eq "NULL"} {
        error "no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}

# new cells and flops, connected as the patch gives
set new_cells {}
foreach entry $patch_cells {
    lassign $entry name master place pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set net [net_of $block $net]
        $iterm connect $net
        lappend touched $net
    }
    lappend new_cells [list $inst $place]
}

set new_flops {}
foreach entry $patch_flops {
    lassign $entry name master source pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $pins {
        set net [net_of $block $net]
        [$inst findITerm $pin] connect $net
        lappend touched $net
    }
    lappend new_flops [list $inst $source]
}

# routed pins that take a new net
foreach entry $patch_pins {
    lassign $entry name pin net
    set inst [find_inst $block $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
        $iterm disconnect
    }
    set net [net_of $block $net]
    $iterm connect $net
    lappend touched $net
}
utl::info FLW 40 "patch: [llength $new_cells] cells and [llength $new_flops] flops added,\
 [llength $patch_pins] pins moved, [llength $patch_removed] cells removed"

# places
# A new cell goes to the middle of the placed cells it connects to, and a
# join of the redirect loop beside its loads, where the valid bit's wire
# already runs, so the loop gains one gate and almost no wire.
proc target {block inst place placed} {
    set x 0
    set y 0
    set count 0
    if {$place eq "port"} {
        # beside the pin of its port, inside the core
        set core [$block getCoreArea]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach bterm [[$iterm getNet] getBTerms] {
                set box [$bterm getBBox]
                set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
                set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
                return [list $x $y]
            }
        }
        return ""
    }
    if {$place eq "driver"} {
        # beside the driving pin of its input
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getIoType] eq "OUTPUT" && [dict exists $placed [$other getInst]]} {
                    set box [$other getBBox]
                    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
        }
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > 64} {
            continue
        }
        if {$place eq "loads" && [$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed $cell]} {
                continue
            }
            lassign [dict get $placed $cell] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed $inst [centre $inst]
    }
}
set waiting [concat $new_cells [lmap entry $new_flops { list [lindex $entry 0] pins }]]
while {[llength $waiting] > 0} {
    set left {}
    foreach entry $waiting {
        lassign $entry inst place
        set spot [target $block $inst $place $placed]
        if {$spot eq ""} {
            lappend left $entry
        } else {
            dict set targets $inst $spot
            dict set placed $inst $spot
        }
    }
    if {[llength $left] == [llength $waiting]} {
        error "no place for [llength $left] new cells, such as [[lindex $left 0 0] getName]"
    }
    set waiting $left
}

# The alias term's gates stand together at the middle of the joins they
# drive, so that its wires run from the registers once and the repair
# buffers one net to the joins.
set join_x 0
set join_y 0
set joins 0
foreach entry $new_cells {
    lassign $entry inst place
    if {[string match b0_join_* [$inst getName]]} {
        lassign [dict get $targets $inst] x y
        incr join_x $x
        incr join_y $y
        incr joins
    }
}
if {$joins > 0} {
    foreach entry $new_cells {
        lassign $entry inst place
        if {$place eq "loads" && ![string match b0_join_* [$inst getName]]} {
            dict set targets $inst [list [expr {$join_x / $joins}] [expr {$join_y / $joins}]]
        }
    }
}

# loop taps
# A buffer that shields a loop net from new readers is dropped where all
# of them stand close to the net's driver anyway, or where the net kept
# 100 ps more than the loop's 50 ps in A0, which a few loads cannot take.
set tap_reach [expr {15 * $dbu}]
set tap_margin 150
set kept_cells {}
set taps_dropped 0
foreach entry $new_cells {
    lassign $entry inst place
    if {$place ne "driver" || ![string match b0_tap_* [$inst getName]]} {
        lappend kept_cells $entry
        continue
    }
    lassign [dict get $targets $inst] x y
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set far 0
    foreach iterm [$output getITerms] {
        set reader [$iterm getInst]
        if {$reader eq $inst || ![dict exists $targets $reader]} {
            continue
        }
        lassign [dict get $targets $reader] rx ry
        if {abs($rx - $x) + abs($ry - $y) > $tap_reach} {
            set far 1
        }
    }
    if {$far && [dict get $tap_slack [$inst getName]] < $tap_margin} {
        lappend kept_cells $entry
        continue
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr taps_dropped
}
set new_cells $kept_cells
utl::info FLW 47 "loop taps dropped beside their readers: $taps_dropped"

# spare gates
# A new gate of a kind that a spare has takes the spare where one stands
# within reach, unless it is a join, part of the alias term or a loop tap,
# whose places the loop's timing decides, or a port buffer, which stays
# beside its pin.
set spare_reach [expr {25 * $dbu}]
proc kind_of {master} {
    if {[regexp {^([A-Z0-9]+?)x[0-9p]+_ASAP7_75t_} $master -> kind]} {
        return $kind
    }
    return ""
}

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_*_* [$inst getName]] && ![string match *flop [$inst getName]] && ![string match *_tie [$inst getName]]} {
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            lappend spares $inst
        }
    }
}
set spares_used 0
set kept_cells {}
foreach entry $new_cells {
    lassign $entry inst place
    set kind [kind_of [[$inst getMaster] getName]]
    set best ""
    if {$place ni {loads port}} {
        lassign [dict get $targets $inst] x y
        foreach spare $spares {
            if {[kind_of [[$spare getMaster] getName]] ne $kind} {
                continue
            }
            lassign [centre $spare] sx sy
            set reach [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$reach <= $spare_reach && ($best eq "" || $reach < [lindex $best 1])} {
                set best [list $spare $reach]
            }
        }
    }
    if {$best eq ""} {
        lappend kept_cells $entry
        continue
    }
    set spare [lindex $best 0]
    set spares [lsearch -all -inline -not -exact $spares $spare]
    $spare setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL}} {
            continue
        }
        set net [$iterm getNet]
        $iterm disconnect
        set target [$spare findITerm [[$iterm getMTerm] getName]]
        $target disconnect
        if {$net ne "NULL"} {
            $target connect $net
        }
    }
    odb::dbInst_destroy $inst
    incr spares_used
}
set new_cells $kept_cells
utl::info FLW 41 "spare gates used: $spares_used"

# places in the fill
# Fill takes every free site, so each new cell goes into the nearest run of
# fill in its rows that is wide enough, and only the fill under it goes.
set fill_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set box [$inst getBBox]
        dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
dict for {row fillers} $fill_rows {
    dict set fill_rows $row [lsort -integer -index 0 $fillers]
}

proc place_in_fill {block inst x y} {
    upvar #0 fill_rows fill_rows
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set reach [$block micronsToDbu 12]
    set best ""
    dict for {row fillers} $fill_rows {
        if {abs($row - $y) > $reach} {
            continue
        }
        set runs {}
        foreach filler $fillers {
            lassign $filler left right cell
            if {abs($left - $x) > 3 * $reach} {
                continue
            }
            if {[llength $runs] > 0 && [lindex $runs end 1] == $left} {
                lset runs end 1 $right
            } else {
                lappend runs [list $left $right [$cell getOrient]]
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
    if {$best eq ""} {
        error "no free run of fill near [$inst getName]"
    }
    lassign $best cost left row orient
    set right [expr {$left + $width}]
    set kept {}
    set removed 0
    foreach filler [dict get $fill_rows $row] {
        lassign $filler fill_left fill_right cell
        if {$fill_right > $left && $fill_left < $right} {
            odb::dbInst_destroy $cell
            incr removed
        } else {
            lappend kept $filler
        }
    }
    dict set fill_rows $row $kept
    $inst setOrient $orient
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
    return $removed
}

set fillers_removed 0
foreach entry [concat $new_cells [lmap entry $new_flops { list [lindex $entry 0] pins }]] {
    set inst [lindex $entry 0]
    lassign [dict get $targets $inst] x y
    incr fillers_removed [place_in_fill $block $inst $x $y]
}

# clocks and scan of the new flops
# Each new flop hangs on the leaf net of the nearest flop of its clock, and
# joins that flop's chain right behind it. For a clk flop the nearest flop
# is sought in the chains of fewest flops; the cfg_clk flops stand only at
# the tail of chain 0.
proc clock_source {net} {
    # the clock gate or port behind a clock net, through the tree's buffers
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return "port:[[lindex [$net getBTerms] 0] getName]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return "gate:[string map {\\ {}} [$driver getName]]"
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
}

proc is_chain_cell {inst} {
    regexp {^(SDFH|DLL)} [[$inst getMaster] getName]
}

proc chain_output {inst} {
    $inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
}

proc chain_input {inst} {
    $inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# the loads of a net that carry the scan path: chain inputs, and repeaters
# that lead to chain inputs alone
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_chain_cell $inst] && $iterm eq [chain_input $inst]} {
            lappend loads $iterm
        } elseif {[is_repeater $inst]} {
            set output ""
            foreach other [$inst getITerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    set output [$other getNet]
                }
            }
            if {$output ne "" && $output ne "NULL" && [llength [scan_loads $output]] > 0
                && [llength [scan_loads $output]] == [llength [lsearch -all [lmap other [$output getITerms] { $other getIoType }] INPUT]]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# the chain cell or port ahead of a chain input, through repeaters
proc scan_source {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [lindex [$net getBTerms] 0]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [is_chain_cell $driver]} {
            return $driver
        }
        if {![is_repeater $driver]} {
            return ""
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                set net [$iterm getNet]
            }
        }
    }
}

# the chains in order, from each scan_in port
proc trace_chains {block} {
    set next {}
    set heads {}
    foreach inst [$block getInsts] {
        if {![is_chain_cell $inst]} {
            continue
        }
        set net [[chain_input $inst] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set source [scan_source $net]
        if {$source eq ""} {
            continue
        }
        if {[string match *dbBTerm $source]} {
            dict set heads [$source getName] $inst
        } else {
            dict set next $source $inst
        }
    }
    set chains {}
    for {set chain 0} {[dict exists $heads "scan_in\[$chain\]"]} {incr chain} {
        set cell [dict get $heads "scan_in\[$chain\]"]
        set order [list $cell]
        while {[dict exists $next $cell]} {
            set cell [dict get $next $cell]
            lappend order $cell
        }
        lappend chains $order
    }
    return $chains
}

proc flop_count {order} {
    llength [lsearch -all -inline -not -glob [lmap cell $order { [$cell getMaster] getName }] DLL*]
}

proc link_after {previous inst} {
    # inst goes into the chain right behind previous
    set output [[chain_output $previous] getNet]
    foreach iterm [scan_loads $output] {
        $iterm disconnect
        $iterm connect [[$inst findITerm QN] getNet]
    }
    [$inst findITerm SI] connect $output
}

set chains [trace_chains $block]
utl::info FLW 46 "chains of [join [lmap order $chains { flop_count $order }] {, }] flops before the change"
set scan_moves {}
foreach entry $new_flops {
    lassign $entry flop source
    set qn [[$flop findITerm QN] getNet]
    set counts [lmap order $chains { flop_count $order }]
    set fewest [lindex [lsort -integer $counts] 0]
    # the cfg_clk flops stand only at the tail of chain 0
    set best ""
    lassign [centre $flop] x y
    set index 0
    foreach order $chains count $counts {
        if {$count == $fewest || [string match gate:*cfg_clock_gate* $source]} {
            foreach cell $order {
                if {[string match DLL* [[$cell getMaster] getName]]} {
                    continue
                }
                set clock [[$cell findITerm CLK] getNet]
                if {[clock_source $clock] ne $source} {
                    continue
                }
                lassign [centre $cell] cx cy
                set reach [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $reach < [lindex $best 1]} {
                    set best [list $cell $reach $index]
                }
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "no flop on [string range $source 5 end] for [$flop getName]"
    }
    lassign $best neighbour reach chain
    [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    lappend touched [[$neighbour findITerm CLK] getNet] [[$neighbour findITerm SE] getNet] [[$neighbour findITerm QN] getNet]
    link_after $neighbour $flop
    lappend touched [[$flop findITerm QN] getNet]
    utl::info FLW 42 "[$flop getName] on clock net [[[$flop findITerm CLK] getNet] getName], chain $chain behind [$neighbour getName]"
    set chains [trace_chains $block]
}

# A clk flop of the longest chain moves by its scan input alone into the
# next chain towards a shortest one, behind a flop of its own leaf, since
# the chains run through strips of the core in the order of their numbers.
# This repeats until the chains differ by one flop at most.
while {1} {
    set counts [lmap order $chains { flop_count $order }]
    set most [lindex [lsort -integer $counts] end]
    set fewest [lindex [lsort -integer $counts] 0]
    if {$most - $fewest <= 1} {
        break
    }
    set long [lsearch -exact $counts $most]
    set short [lsearch -exact $counts $fewest]
    set into [expr {$short > $long ? $long + 1 : $long - 1}]
    set best ""
    set members [lindex $chains $long]
    set others [lindex $chains $into]
    for {set index 1} {$index < [llength $members] - 1} {incr index} {
        set cell [lindex $members $index]
        set before [lindex $members [expr {$index - 1}]]
        set after [lindex $members [expr {$index + 1}]]
        if {![string match SDFH* [[$cell getMaster] getName]] || ![string match SDFH* [[$before getMaster] getName]]
            || ![string match SDFH* [[$after getMaster] getName]]} {
            continue
        }
        set leaf [[$cell findITerm CLK] getNet]
        if {![string match port:* [clock_source $leaf]]} {
            continue
        }
        lassign [centre $cell] x y
        foreach other [lrange $others 0 end-1] {
            if {![string match SDFH* [[$other getMaster] getName]] || [[$other findITerm CLK] getNet] ne $leaf} {
                continue
            }
            lassign [centre $other] ox oy
            set reach [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best eq "" || $reach < [lindex $best 0]} {
                set best [list $reach $cell $other]
            }
        }
    }
    if {$best eq ""} {
        error "no clk flop of chain $long shares a leaf with chain $into"
    }
    lassign $best reach cell other
    # out of its chain, then in behind the other flop
    set input [$cell findITerm SI]
    set from [$input getNet]
    $input disconnect
    set output [[$cell findITerm QN] getNet]
    foreach iterm [scan_loads $output] {
        $iterm disconnect
        $iterm connect $from
    }
    link_after $other $cell
    lappend touched $from $output [[$other findITerm QN] getNet]
    lappend scan_moves [$cell getName]
    utl::info FLW 43 "[$cell getName] moves from chain $long to chain $into behind [$other getName],\
 [format %.1f [expr {$reach / double($dbu)}]] um"
    set chains [trace_chains $block]
}
utl::info FLW 44 "chains of [join [lmap order $chains { flop_count $order }] {, }] flops"

# chain 0's tail
# A chain must not end on a register of a budgeted port, because the long
# wire to scan_out would then load it. In A0 chain 0 ended on the spare
# cfg_clk flop, which B0 takes for CTRL.alias_check, and every other
# cfg_clk register lies on an s_axi_* path too. The nearest clk flop of
# chain 0 that no port budget names therefore leaves its place and ends the
# chain, behind a second lockup latch on the last cfg_clk flop's leaf net,
# open while cfg_clk is low.
proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc port_registers {block patterns} {
    set registers [dict create]
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                if {[$bterm getIoType] eq "INPUT"} {
                    lappend inputs $net
                } elseif {[$bterm getIoType] eq "OUTPUT"} {
                    lappend outputs $net
                }
                break
            }
        }
    }

    # forward from the inputs
    set seen [dict create]
    while {[llength $inputs] > 0} {
        set inputs [lassign $inputs net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend inputs [$output getNet]
                }
            }
        }
    }

    # backward from the outputs
    set seen [dict create]
    while {[llength $outputs] > 0} {
        set outputs [lassign $outputs net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend outputs [$input getNet]
                }
            }
        }
    }
    return $registers
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# the input that carries a chain to its scan_out gate: back from the port
# through the output buffer, then from the gate's chain input through
# repeaters to the input on the last chain cell's net
proc scan_exit {block chain} {
    set driver [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    while {$driver ne "" && [is_repeater [$driver getInst]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq ""} {
        error "no gate ahead of scan_out\[$chain\]"
    }
    set load [[$driver getInst] findITerm A]
    while {1} {
        set driver [driver_of [$load getNet]]
        if {$driver eq ""} {
            error "no chain cell ahead of scan_out\[$chain\]"
        }
        set inst [$driver getInst]
        if {[is_chain_cell $inst]} {
            return $load
        }
        if {![is_repeater $inst]} {
            error "[$inst getName] stands between chain $chain and its scan_out gate"
        }
        set load [$inst findITerm A]
    }
}

set port_register_names [port_registers $block {fetch_req_* pred_* resolve_* redirect_* s_axi_*}]
set order [lindex $chains 0]
set last [lindex $order end]
set tail_latch ""
if {[dict exists $port_register_names [$last getName]]} {
    lassign [centre $last] x y
    set best ""
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
        set cell [lindex $order $index]
        if {![string match SDFH* [[$cell getMaster] getName]] || [dict exists $port_register_names [$cell getName]]
            || [string match gate:*cfg_clock_gate* [clock_source [[$cell findITerm CLK] getNet]]]} {
            continue
        }
        lassign [centre $cell] cx cy
        set reach [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $reach < [lindex $best 0]} {
            set best [list $reach $cell]
        }
    }
    if {$best eq ""} {
        error "no clk flop of chain 0 is free of port budgets"
    }
    lassign $best reach tail

    # out of its place, its neighbours joined
    set input [$tail findITerm SI]
    set from [$input getNet]
    $input disconnect
    set output [[$tail findITerm QN] getNet]
    foreach iterm [scan_loads $output] {
        $iterm disconnect
        $iterm connect $from
    }

    # the path to scan_out[0] leaves from the tail flop
    set exit [scan_exit $block 0]
    set last_output [$exit getNet]
    $exit disconnect
    $exit connect $output

    # the latch between the last cfg_clk flop and the tail flop
    set latch_master [[find_inst $block scan_lockup_latch] getMaster]
    set tail_latch [odb::dbInst_create $block $latch_master scan_lockup_latch_tail]
    set leaf [[$last findITerm CLK] getNet]
    [$tail_latch findITerm CLK] connect $leaf
    [$tail_latch findITerm D] connect $last_output
    set latch_output [odb::dbNet_create $block scan_lockup_latch_tail_q]
    [$tail_latch findITerm Q] connect $latch_output
    $input connect $latch_output
    lappend touched $from $output $last_output $latch_output $leaf
    dict set targets $tail_latch [list $x $y]
    incr fillers_removed [place_in_fill $block $tail_latch $x $y]
    lappend new_cells [list $tail_latch pins]
    utl::info FLW 48 "[$tail getName] ends chain 0, [format %.1f [expr {$reach / double($dbu)}]] um from\
 [$last getName], behind [$tail_latch getName] on [$leaf getName]"
    set chains [trace_chains $block]
}

# detailed placement of the new cells only
proc legalize {block movable} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

set movable [concat [lmap entry $new_cells { lindex $entry 0 }] [lmap entry $new_flops { lindex $entry 0 }]]
legalize $block $movable

# slew, capacitance and fanout of the new nets
# The walk sample's flop is a x1 cell, and the alias term it feeds reaches
# all eight joins, so the repair buffers the nets that need it.
# A0's cells keep their places and sizes while the repair works.
proc hold_start_cells {block start_places hold} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]]} {
            $inst setDoNotTouch $hold
        }
    }
}

estimate_parasitics -placement
hold_start_cells $block $start_places 1
repair_design
hold_start_cells $block $start_places 0
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"
        && $inst ni $movable && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend repair_cells $inst
    }
}
foreach inst $repair_cells {
    lassign [centre $inst] x y
    incr fillers_removed [place_in_fill $block $inst $x $y]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
    }
}
if {[llength $repair_cells] > 0} {
    legalize $block [concat $movable $repair_cells]
}
utl::info FLW 45 "repair: [llength $repair_cells] buffers"

# fill
set fill_before 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_before
    }
}
filler_placement $::env(FILL_CELLS)
set fillers_added [expr {-$fill_before}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers_added
    }
}
global_connect
check_placement -verbose

# incremental routing of the changed nets
set edited {}
foreach net [lsort -unique $touched] {
    if {[catch {$net getName}]} {
        continue
    }
    lappend edited $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# An incremental route moves only the nets that it was given, so an edge
# that they crowd may keep overflow. The router stores a marker for each
# crowded gcell and writes them to the congestion report. Markers of an
# earlier route stay in the database and would be written again, so they
# go before each route. The routed nets of the cells around a crowded gcell
# lose their wires and are routed again with the changed ones, from a wider
# square each round.
proc route_markers {block} {
    set category [$block findMarkerCategory "Global route"]
    expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}
}

proc route_incremental {block report} {
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    file delete $report
    global_route -end_incremental -congestion_report_file $report
}

proc route_changes {block report} {
    set dbu [$block getDbUnitsPerMicron]
    route_incremental $block $report
    for {set round 1} {$round <= 4 && [route_markers $block] > 0} {incr round} {
        set boxes {}
        set reach [expr {2.0 * $round}]
        foreach line [split [exec cat $report] "\n"] {
            if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
                lappend boxes [lmap value [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
                    expr {round($value * $dbu)}
                }]
            }
        }
        set nets {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            foreach area $boxes {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 64} {
                        lappend nets $net
                    }
                }
            }
        }
        global_route -start_incremental
        set count 0
        foreach net [lsort -unique $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
        file rename -force $report $report.$round
        utl::info FLW 49 "overflow left, round $round: $count nets of the cells within $reach um of the crowded gcells routed again"
        route_incremental $block $report
    }

    # the overflow left, from the markers that the last route stored
    set ::route_overflow 0
    if {[route_markers $block] > 0} {
        if {![file exists $report]} {
            error "[route_markers $block] global route markers but no congestion report"
        }
        foreach line [split [exec cat $report] "\n"] {
            if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
                incr ::route_overflow $tracks
            }
        }
    }
    utl::info FLW 57 "global route overflow after the incremental route: $::route_overflow"
}

route_changes $block $::env(REPORTS_DIR)/6_eco_congestion.rpt
set drc_file $::env(REPORTS_DIR)/6_eco_drc.rpt
detailed_route -output_drc $drc_file -verbose 1

# timing at both corners from extracted parasitics
source [file join [file dirname [info script]] eco_b0_close.tcl]

# record of the edit
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {![dict exists $start_places [$inst getName]]} {
        incr added
        continue
    }
    lassign [dict get $start_places [$inst getName]] place master
    if {$place ne [$inst getLocation]} {
        incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set report [open $::env(REPORTS_DIR)/6_eco_summary.txt w]
puts $report "cells_added $added"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
puts $report "cells_removed [llength $patch_removed]"
puts $report "spare_gates_used $spares_used"
puts $report "repair_buffers [llength $repair_cells]"
puts $report "scan_inputs_moved [llength $scan_moves] [join $scan_moves]"
puts $report "fillers_removed $fillers_removed"
puts $report "fillers_added $fillers_added"
puts $report "global_route_overflow $::route_overflow"
puts $report "nets_rerouted [llength $edited]"
foreach entry $new_flops {
    set flop [lindex $entry 0]
    puts $report "flop_added [$flop getName] [[[$flop findITerm CLK] getNet] getName]"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_eco_summary.txt]

# Each spare flop takes the name of the register it becomes, so that the
# equivalence check pairs it by name.
foreach entry $patch_renames {
    lassign $entry name register
    set inst [find_inst $block $name]
    if {$inst eq "NULL"} {
        error "no spare flop $name"
    }
    $inst rename $register
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
