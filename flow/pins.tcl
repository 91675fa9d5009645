# pin windows in the middle of each edge, for the pin placer that runs after
# the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Each window gives every pin four tracks of its layer (M4 and M5 both have a
# 48 nm pitch), so the pin placer can still order the pins by the logic.
set pin_spacing [expr {4 * 0.048}]

proc window {edge length ports spacing} {
    set span [expr {[llength $ports] * $spacing}]
    set begin [expr {($length - $span) / 2.0}]
    format "%s:%.3f-%.3f" $edge $begin [expr {$begin + $span}]
}

# fetch and prediction links on the north edge
set north [get_ports {fetch_req_* pred_*}]
set_io_pin_constraint -region [window top $die_width $north $pin_spacing] -pin_names $north

# resolution and redirect links on the south edge
set south [get_ports {resolve_* redirect_*}]
set_io_pin_constraint -region [window bottom $die_width $south $pin_spacing] -pin_names $south

# configuration port on the west edge
set west [get_ports s_axi_*]
set_io_pin_constraint -region [window left $die_height $west $pin_spacing] -pin_names $west

# clock, reset, clock enable and scan on the east edge
set east [get_ports {clk rst_n cfg_clk_en scan_*}]
set_io_pin_constraint -region [window right $die_height $east $pin_spacing] -pin_names $east
