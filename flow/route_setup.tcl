# before global routing

# The table macros' M4 pins end 48 nm from their own M4 supply shapes. Where
# an M5 track crosses a pin, the router drops a V4 inside it, and the via's
# M4 landing breaks spacing to those shapes. V4 is kept off each pin column,
# so every pin is left on M4, as it is where no track crosses.
set block [ord::get_db_block]
set cut_layer [[ord::get_db_tech] findLayer V4]
set margin [$block micronsToDbu 0.060]
set columns 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set left inf
    set right -inf
    set bottom inf
    set top -inf
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$iterm getBBox]
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set top [expr {max($top, [$box yMax])}]
    }
    odb::dbObstruction_create $block $cut_layer [expr {$left - $margin}] $bottom [expr {$right + $margin}] $top
    incr columns
}
utl::info FLW 30 "V4 kept off the pin columns of $columns table macros"
