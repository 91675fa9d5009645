# laypnr's rule check and wiring check on a whole database: the rule check
# writes its violations to CHECK_DRC_REPORT, and the wiring check fails on
# any open, dead end, ring or joint by metal alone

read_db $::env(CHECK_DB)
drt::check_drc -output_file $::env(CHECK_DRC_REPORT)
set wiring_faults [check_wiring -verbose]
if {$wiring_faults > 0} {
    error "$wiring_faults faults in the wiring"
}
