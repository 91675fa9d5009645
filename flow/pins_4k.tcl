set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Each window gives every pin four tracks of its layer (M4 and M5 both have a
# 48 nm pitch), so the pin placer can still order the pins by the logic.
set pin_spacing [expr {4 * 0.048}]

proc window {edge centre ports spacing} {
    set span [expr {[llength $ports] * $spacing}]
    set begin [expr {$centre - $span / 2.0}]
    format "%s:%.3f-%.3f" $edge $begin [expr {$begin + $span}]
}

# fetch and prediction links in the north row window
set north [get_ports {fetch_req_* pred_*}]
set_io_pin_constraint -region [window top [expr {$die_width / 2.0}] $north $pin_spacing] -pin_names $north

# resolution and redirect links in the south row window
set south [get_ports {resolve_* redirect_*}]
set_io_pin_constraint -region [window bottom [expr {$die_width / 2.0}] $south $pin_spacing] -pin_names $south

# gaps beside the band pairs
# The band pairs are centred between the BTB macros of the two rows, so the
# west and east edges are free only in a gap above and below each pair, less
# the macro halo on both sides.
set btb_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
set band_middle [expr {($core_bottom + $core_top) / 2.0}]
set north_gap [list [expr {$band_middle + $btb_height / 2.0}] [expr {$core_top - $btb_height}]]
set south_gap [list [expr {$core_bottom + $btb_height}] [expr {$band_middle - $btb_height / 2.0}]]
set halo 1.0

proc gap_window {edge gap ports spacing halo} {
    lassign $gap low high
    set span [expr {[llength $ports] * $spacing}]
    if {$span > $high - $low - 2 * $halo} {
        error [format "%d pins need %.1f um, more than the %.1f um gap at %s %.1f to %.1f um" \
            [llength $ports] $span [expr {$high - $low - 2 * $halo}] $edge $low $high]
    }
    window $edge [expr {($low + $high) / 2.0}] $ports $spacing
}

# configuration port on the west edge, beside the west band pair
# Its 107 pins need about 21 um, more than either gap holds, so the write
# side (reset, AW, W and B) takes the north gap and the read side (AR and R)
# the south gap. Setting the north row back by 21 um instead would leave the
# north window 34 um for 31.5 um of pins, and the north-west channel would
# no longer stand over the west band pair's channel.
set axi_write [get_ports {s_axi_aresetn s_axi_aw* s_axi_w* s_axi_b*}]
set axi_read [get_ports {s_axi_arvalid s_axi_arready s_axi_araddr* s_axi_r*}]
set_io_pin_constraint -region [gap_window left $north_gap $axi_write $pin_spacing $halo] -pin_names $axi_write
set_io_pin_constraint -region [gap_window left $south_gap $axi_read $pin_spacing $halo] -pin_names $axi_read

# clock, reset, clock enable and scan on the east edge, beside the east band pair
# Every scan chain runs from the north of its strip down, so scan_in enters
# through the north gap with the clock and scan_out leaves through the south
# gap.
set east_in [get_ports {clk rst_n cfg_clk_en scan_en scan_in*}]
set east_out [get_ports scan_out*]
set_io_pin_constraint -region [gap_window right $north_gap $east_in $pin_spacing $halo] -pin_names $east_in
set_io_pin_constraint -region [gap_window right $south_gap $east_out $pin_spacing $halo] -pin_names $east_out
