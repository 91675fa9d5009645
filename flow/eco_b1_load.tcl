# revision B1: B0's database with the change's connections made again and
# the wiring of its nets rebuilt from the spliced DEF, so that every other
# object of B0 keeps its place and order

read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc find_iterm {block name} {
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set pin [string range $name [expr {[string last / $name] + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no cell $inst_name"
    }
    return [$inst findITerm $pin]
}

# connections, in the order the change made them
set changes [open $::env(ECO_CHANGES)]
foreach line [split [string trim [read $changes]] \n] {
    lassign $line action net_name pin_name
    switch $action {
        new {
            odb::dbNet_create $block $net_name
        }
        remove {
            [find_iterm $block $pin_name] disconnect
        }
        add {
            set iterm [find_iterm $block $pin_name]
            $iterm connect [$block findNet $net_name]
            [$iterm getInst] setDoNotTouch 0
        }
        default {
            error "unread line: $line"
        }
    }
}
close $changes

# wiring of the change's nets, one path to a wire, via or patch
set encoder [odb::dbWireEncoder]
set wires [open $::env(ECO_WIRES)]
set net ""
foreach line [split [string trim [read $wires]] \n] {
    set words [split $line]
    switch [lindex $words 0] {
        net {
            if {$net ne ""} {
                $encoder end
            }
            set net [$block findNet [lindex $words 1]]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $encoder begin [odb::dbWire_create $net]
        }
        path {
            $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED
        }
        point {
            if {[llength $words] == 4} {
                $encoder addPoint [lindex $words 1] [lindex $words 2] [lindex $words 3]
            } else {
                $encoder addPoint [lindex $words 1] [lindex $words 2]
            }
        }
        via {
            set via [$tech findVia [lindex $words 1]]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                $encoder addVia [$block findVia [lindex $words 1]]
            }
        }
        rect {
            $encoder addRect {*}[lrange $words 1 4]
        }
        default {
            error "unread line: $line"
        }
    }
}
if {$net ne ""} {
    $encoder end
}
close $wires

write_db $::env(RESULTS_DIR)/6_1_fill.odb
