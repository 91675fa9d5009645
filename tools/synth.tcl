# gatesyn script, run by tools/flow.mk with the settings in the environment

set out $::env(SYNTH_DIR)
set top $::env(DESIGN_NAME)
set_thread_count $::env(SYNTH_THREADS)

# libraries
# Standard cells come first, so that times stay in ps; the macros' views are
# in ns and are read last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef $::env(TECH_LEF) {*}$::env(SYNTH_LEFS)

# registers pair by name with the RTL for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The in-flight table is held in flops by design, and it is larger than the
# default bound that guards against a RAM built of registers by mistake.
set_memory_limit 32768

# design
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out/stages {*}$effort

# results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate > $out/estimate.txt

# cell counts
set cells [get_cells *]
set logic 0
set buffers 0
set slvt 0
set area 0.0
foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} continue
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } else {
        incr logic
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set total [expr {$logic + $buffers}]
set summary [open $out/counts.txt w]
puts $summary "cells $total"
puts $summary "logic_cells_without_buffers $logic"
puts $summary "buffers $buffers"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_pct %.1f" [expr {$total ? 100.0 * $slvt / $total : 0}]]
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "macros [llength [get_cells -filter is_macro]]"
close $summary
