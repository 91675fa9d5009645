# two macro rows flush with the north and south core edges
#
# Each row holds one BTB bank and half of the direction tables. Macros stand
# in pairs whose pins face a shared channel, and the address pins, which end
# the redirect loop, are turned towards the centre band. The middle of each
# row stays free for the link pins. The tables stand next to that window and
# the BTB pairs at the row ends, because the tables' tag compare starts the
# longest chain of the loop and the BTB read data has some 30 ps more.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc find_macros {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] == 0} {
        error "no $master instance matches $pattern"
    }
    lsort -dictionary $found
}

proc width_of {block name} {
    set master [[$block findInst $name] getMaster]
    expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}
}

proc height_of {block name} {
    set master [[$block findInst $name] getMaster]
    expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}
}

# A channel takes the signal pins of both macros at about 40 vertical tracks
# per um, half of what M3, M5 and M7 offer, and is never under 8 um, which
# leaves room for the hold buffers on the macro inputs.
proc channel_width {block name} {
    set pins 0
    foreach mterm [[[$block findInst $name] getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr pins
        }
    }
    expr {max(8.0, ceil(2.0 * $pins / 40.0))}
}

# Unturned, a macro has its pins on the west edge, read data at the bottom and
# address at the top. place_macro puts the pins on track and may round a
# macro a few nm past the core edge, so it steps back one track pitch at a
# time until it lies inside.
proc place_one {block name x y side facing} {
    set turn [dict get {north,east R180 north,west MX south,east MY south,west R0} $side,$facing]
    set core [$block getCoreArea]
    set step [expr {$side eq "north" ? -0.048 : 0.048}]
    set inst [$block findInst $name]
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $turn
        set box [$inst getBBox]
        if {[$box yMax] <= [$core yMax] && [$box yMin] >= [$core yMin]} {
            return
        }
        set y [expr {$y + $step}]
    }
    error "$name does not fit inside the core"
}

proc row_y {block side name core_bottom core_top} {
    if {$side eq "north"} {
        return [expr {$core_top - [height_of $block $name]}]
    }
    return $core_bottom
}

foreach {side bank half} {north u_bank0 lo south u_bank1 hi} {
    set btb [find_macros $block fakeram_256x64 "*u_btb?${bank}_way*"]
    set tables [find_macros $block fakeregfile_128x64 "*u_direction?u_*_${half}?u_macro"]
    lassign $btb way0 way1 way2 way3
    lassign $tables base table1 table2 table3 table4
    set btb_channel [channel_width $block $way0]
    set table_channel [channel_width $block $base]

    # west half: a BTB pair at the row end, then a table pair
    set x $core_left
    foreach {first second channel} [list $way0 $way1 $btb_channel $base $table1 $table_channel] {
        place_one $block $first $x [row_y $block $side $first $core_bottom $core_top] $side east
        set x [expr {$x + [width_of $block $first] + $channel}]
        place_one $block $second $x [row_y $block $side $second $core_bottom $core_top] $side west
        set x [expr {$x + [width_of $block $second]}]
    }
    set window_begin $x

    # east half: a single table facing the window, a table pair, and a BTB
    # pair at the row end
    set east_width [expr {[width_of $block $table2] + [width_of $block $table3] + $table_channel \
        + [width_of $block $table4] + [width_of $block $way2] + $btb_channel + [width_of $block $way3]}]
    set x [expr {$core_right - $east_width}]
    set window_end $x
    place_one $block $table2 $x [row_y $block $side $table2 $core_bottom $core_top] $side west
    set x [expr {$x + [width_of $block $table2]}]
    foreach {first second channel} [list $table3 $table4 $table_channel $way2 $way3 $btb_channel] {
        place_one $block $first $x [row_y $block $side $first $core_bottom $core_top] $side east
        set x [expr {$x + [width_of $block $first] + $channel}]
        place_one $block $second $x [row_y $block $side $second $core_bottom $core_top] $side west
        set x [expr {$x + [width_of $block $second]}]
    }

    # the link pins need four 48 nm tracks each in the window
    set links [expr {$side eq "north" ? [llength [get_ports {fetch_req_* pred_*}]] : [llength [get_ports {resolve_* redirect_*}]]}]
    set needed [expr {$links * 4 * 0.048}]
    if {$window_end - $window_begin < $needed} {
        error [format "%s pin window %.1f um is narrower than the %.1f um its pins need" $side [expr {$window_end - $window_begin}] $needed]
    }
    puts [format "macros: %s row window %.1f to %.1f um" $side $window_begin $window_end]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macros: %-40s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
