# gatesyn script for the table of cells and registers by unit: the settings
# of tools/synth.tcl with every module kept, so each unit is counted apart

set out $::env(SYNTH_DIR)
set top $::env(DESIGN_NAME)
set_thread_count $::env(SYNTH_THREADS)

read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef $::env(TECH_LEF) {*}$::env(SYNTH_LEFS)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_memory_limit 32768

# unit borders stay, so logic is not optimized across them
set_keep_hierarchy -all

set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

report_cell_usage > $out/units.txt
