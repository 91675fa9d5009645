# legality of the placed design, and the shift-mode constraints read on it

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# cells on their rows and sites, apart, and clear of the macros
check_placement -verbose

# shift mode names only objects that the placed netlist holds, and leaves no
# endpoint unconstrained
read_sdc $::env(SHIFT_SDC)
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "check_setup finds unconstrained or unclocked endpoints in shift mode"
}
puts "placement legal, shift constraints complete"
