set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
    expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

# cell, scan swap and macro area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master $dbu]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set scan_area [expr {$scan_area + [master_area $twin $dbu] - $area}]
    }
}

# The outline is fixed at RTL freeze: the 20,244 um2 of cells, taps and
# macros of the first full pass's routed design, at 52% utilization. Before
# freeze the core was sized from the netlist, the scan-swapped cells grown by
# a fifth for the clock tree, hold buffers and repair, with the macros.
set placed_area [expr {1.20 * ($cell_area + $scan_area)}]
set core_area [expr {20244.0 / 0.52}]

# 1.5:1 die around that core
# The margin keeps the core on the row and M1 grids, and the die height H
# solves (1.5 H - 2 margin)(H - 2 margin) = core area.
set site_width 0.054
set row_height 0.270
set margin 2.160
set die_height [expr {(5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_area)) / 3.0}]
set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set sites [expr {round((1.5 * $die_height - 2 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.0f um2 + scan swap %.0f um2, grown by 1.20 to %.0f um2" $cell_area $scan_area $placed_area]
puts [format "floorplan: netlist estimate (%.0f + %.0f macros) / 0.52 = %.0f um2; core fixed at 20244 / 0.52 = %.0f um2" \
    $placed_area $macro_area [expr {($placed_area + $macro_area) / 0.52}] $core_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites), %.0f um2" \
    $die_width $die_height $core_width $core_height $rows $sites [expr {$core_width * $core_height}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
