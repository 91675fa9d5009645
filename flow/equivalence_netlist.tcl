# a stage's netlist for the equivalence check
#
# Physical-only cells have no function and are left out. The scan outputs are
# taken off, because the RTL holds them low and the check runs with scan_en
# held low.

read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
