set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 0.270

proc find_macro {block master name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "no $master instance named $name"
    }
    return $name
}

proc btb {block bank way} {
    find_macro $block fakeram_256x64 u_btb.u_bank${bank}_way${way}.u_macro
}

proc table {block name half} {
    find_macro $block fakeregfile_128x64 u_direction.u_${name}_${half}.u_macro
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

# Unturned, a macro has its pins on the west edge, read data at the bottom
# and address at the top. place_macro puts the pins on track and may round a
# macro a few nm past the core edge, so it steps back one track pitch at a
# time until it lies inside.
proc place_one {block name x y facing address} {
    set turn [dict get {west,top R0 west,bottom MX east,top MY east,bottom R180} $facing,$address]
    set core [$block getCoreArea]
    set inst [$block findInst $name]
    for {set try 0} {$try < 4} {incr try} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $turn
        set box [$inst getBBox]
        set inside 1
        if {[$box xMin] < [$core xMin]} {
            set x [expr {$x + 0.048}]
            set inside 0
        }
        if {[$box xMax] > [$core xMax]} {
            set x [expr {$x - 0.048}]
            set inside 0
        }
        if {[$box yMin] < [$core yMin]} {
            set y [expr {$y + 0.048}]
            set inside 0
        }
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - 0.048}]
            set inside 0
        }
        if {$inside} {
            return
        }
    }
    error "$name does not fit inside the core"
}

# A sequence is a list of pairs {pair FIRST SECOND} and single macros
# {single NAME FACING}. The macros of a pair face their shared channel.
proc sequence_width {block items} {
    set width 0.0
    foreach item $items {
        lassign $item kind first second
        set width [expr {$width + [width_of $block $first]}]
        if {$kind eq "pair"} {
            set width [expr {$width + [channel_width $block $first] + [width_of $block $second]}]
        }
    }
    return $width
}

# A row macro is flush with the north or south core edge, and a band macro
# stands at the given height.
proc macro_y {block name level} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    if {$level eq "north"} {
        return [expr {[$core yMax] / double($dbu) - [height_of $block $name]}]
    }
    if {$level eq "south"} {
        return [expr {[$core yMin] / double($dbu)}]
    }
    return $level
}

proc place_sequence {block items x level address} {
    foreach item $items {
        lassign $item kind first second
        if {$kind eq "single"} {
            place_one $block $first $x [macro_y $block $first $level] $second $address
            set x [expr {$x + [width_of $block $first]}]
            continue
        }
        place_one $block $first $x [macro_y $block $first $level] east $address
        set x [expr {$x + [width_of $block $first] + [channel_width $block $first]}]
        place_one $block $second $x [macro_y $block $second $level] west $address
        set x [expr {$x + [width_of $block $second]}]
    }
    return $x
}

# rows and banks
# Each row holds three BTB pairs at its ends and five tables beside the pin
# window. A bank stays in one place: bank 0 in the two north-west pairs,
# bank 1 in the north-east pair and the east band pair, bank 2 in the two
# south-east pairs, bank 3 in the south-west pair and the west band pair.
# The base table has no tag compare, so it stands farthest from the window,
# and a tagged table stands on each side of it.
set north_west [list \
    [list pair [btb $block 0 0] [btb $block 0 1]] \
    [list pair [btb $block 0 2] [btb $block 0 3]] \
    [list single [table $block t1 lo] east]]
set north_east [list \
    [list pair [table $block t2 lo] [table $block t3 lo]] \
    [list pair [table $block t4 lo] [table $block base lo]] \
    [list pair [btb $block 1 0] [btb $block 1 1]]]
set south_west [list \
    [list pair [btb $block 3 0] [btb $block 3 1]] \
    [list pair [table $block base hi] [table $block t4 hi]] \
    [list pair [table $block t3 hi] [table $block t2 hi]]]
set south_east [list \
    [list single [table $block t1 hi] west] \
    [list pair [btb $block 2 0] [btb $block 2 1]] \
    [list pair [btb $block 2 2] [btb $block 2 3]]]

# north and south rows
set die [$block getDieArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pin_spacing [expr {4 * 0.048}]
foreach {side west east address links} [list \
    north $north_west $north_east bottom [get_ports {fetch_req_* pred_*}] \
    south $south_west $south_east top [get_ports {resolve_* redirect_*}]] {
    set window_begin [place_sequence $block $west $core_left $side $address]
    set window_end [expr {$core_right - [sequence_width $block $east]}]
    place_sequence $block $east $window_end $side $address

    # The pin window is centred on the die, as the pin script sets it, and
    # must lie in the free middle of the row.
    set needed [expr {[llength $links] * $pin_spacing}]
    set pins_begin [expr {$die_centre - $needed / 2.0}]
    set pins_end [expr {$die_centre + $needed / 2.0}]
    if {$pins_begin < $window_begin || $pins_end > $window_end} {
        error [format "%s pins %.1f to %.1f um leave the row window %.1f to %.1f um" \
            $side $pins_begin $pins_end $window_begin $window_end]
    }
    puts [format "macros: %s row window %.1f to %.1f um (%.1f um), pins %.1f to %.1f um" \
        $side $window_begin $window_end [expr {$window_end - $window_begin}] $pins_begin $pins_end]
    set window($side) [list $window_begin $window_end]
}

# density cap in the south window below the table tops
# The south row's read data leave at the core edge. Logic that reads them
# from the window's lower part pulls them over the tables beside the window
# on M6, which the grid already crowds, so global placement holds that part
# to a tenth of its area. The branch unit links' port registers then stand
# just above it, which their 610 ps budgets allow. The cap is taken off
# after global placement.
set table_height [height_of $block [table $block t1 hi]]
lassign $window(south) window_begin window_end
create_blockage -region [list $window_begin $core_bottom $window_end [expr {$core_bottom + $table_height}]] -max_density 10

# band pairs, flush with the west and east core edges
# Each band pair turns its address pins towards the other pair of its bank:
# bank 3 south to the south-west pair, bank 1 north to the north-east pair.
# The address and enable pins of a bank's four macros then meet across one
# gap, and one group of drivers serves them.
set band_name [btb $block 3 2]
set band_height [height_of $block $band_name]
set band_middle [expr {($core_bottom + $core_top) / 2.0}]
set band_y [expr {$core_bottom + round(($band_middle - $band_height / 2.0 - $core_bottom) / $row_height) * $row_height}]
set west_band [list [list pair [btb $block 3 2] [btb $block 3 3]]]
set east_band [list [list pair [btb $block 1 2] [btb $block 1 3]]]
set west_band_end [place_sequence $block $west_band $core_left $band_y bottom]
place_sequence $block $east_band [expr {$core_right - [sequence_width $block $east_band]}] $band_y top

set row_height_btb [height_of $block [btb $block 0 0]]
set north_gap [expr {$core_top - $row_height_btb - $band_y - $band_height}]
set south_gap [expr {$band_y - $core_bottom - $row_height_btb}]
puts [format "macros: band pairs at y %.3f to %.3f um, gaps %.1f um north and %.1f um south" \
    $band_y [expr {$band_y + $band_height}] $north_gap $south_gap]

# configuration registers east of the west band pair
# The write and read channels of the configuration port enter through the
# gaps north and south of the west band pair, so the registers would gather
# round that pair and their centre, where the spare group is placed, would
# fall on the macro. A region in the band east of the pair holds them.
set region_left [expr {$west_band_end + 2.0}]
set region_box [list $region_left [expr {$band_middle - 10.0}] [expr {$region_left + 12.0}] [expr {$band_middle + 10.0}]]
set region [odb::dbRegion_create $block configuration]
odb::dbBox_create $region {*}[lmap value $region_box { expr {round($value * $dbu)} }]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_cfg.* [$inst getName]]} {
        $region addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "no configuration register matches u_cfg.*"
}
puts [format "macros: %d configuration registers held to %.1f %.1f %.1f %.1f um" $members {*}$region_box]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macros: %-40s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
