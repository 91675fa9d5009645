# revision B1: the change's branches routed in a scratch database in which
# every other net is special wiring, so the router moves nothing else

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]

# The change stays on M1 to M4, below the masks that B1 takes from B0.
set_routing_layers -signal M2-M4
set congestion [file rootname $::env(GLOBAL_ROUTE_SUMMARY)]_congestion.rpt
global_route -congestion_report_file $congestion -verbose

# gcells over capacity, for the routed report
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set summary [open $::env(GLOBAL_ROUTE_SUMMARY) w]
puts $summary "global_route_overflow $overflow"
close $summary

detailed_route -output_drc $::env(ROUTE_DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_def $::env(ROUTED_DEF)
