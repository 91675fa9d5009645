# before the clock tree

# The platform's clock wire estimate is 51 ohm/um, while the tree is routed
# on M4 and above, so the tree is sized with M5's values.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers. Their clock pins leave the clock net here and are
# hung on the register tree once it stands (clock_tree_repair.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
if {[llength $::macro_clock_pins] == 0} {
    error "no macro clock pin found on the clk net"
}
utl::info FLW 20 "[llength $::macro_clock_pins] macro clock pins taken off the clk net"
