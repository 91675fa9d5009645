# Vt and size recovery, where the settings ask for it
#
# Cells on paths with setup slack to spare go back from SLVT to LVT and to
# smaller sizes, ahead of hold repair. At 1,000 MHz the setup repair leaves a
# third of the cells in SLVT, against the 32% that the specification allows.
if {[info exists ::env(RECOVER_POWER_PCT)]} {
    set recover_margin {}
    if {[info exists ::env(RECOVER_POWER_MARGIN_PS)]} {
        set recover_margin [list -setup_margin $::env(RECOVER_POWER_MARGIN_PS)]
    }
    repair_timing -recover_power $::env(RECOVER_POWER_PCT) {*}$recover_margin -verbose
}
