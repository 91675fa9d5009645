# revision B1 on a copy of the routed B0 database: connections only

source $::env(SCRIPTS_DIR)/load.tcl

set base $::env(ECO_BASE)
read_db $base/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/6_eco_spares.txt w]
set changes [open $::env(RESULTS_DIR)/b1_changes.txt w]

# names as the netlist writes them, with brackets escaped in the database
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc kind_of {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} kind
    return $kind
}

proc expect_kind {inst pattern what} {
    if {![string match $pattern [kind_of $inst]]} {
        error "$what is [$inst getName] ([kind_of $inst]), not $pattern"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# B0's gates that the change reads
# The alias bit's next state comes from one gate that already forces 0 in
# reset. Read data bit 0 ends in a NOR2 with the inverted reset, whose other
# input is an AOI322 with read_performed and the ID select on its B pins.
set alias_flop [find_inst $block {u_cfg.alias_check$_SDFFE_PP0P_}]
set alias_next [pin_net $alias_flop D]
set alias_gate [driver_of $alias_next]
expect_kind $alias_gate OAI33* "the alias bit's next-state gate"

set rdata0_flop [find_inst $block {u_cfg.s_axi_rdata[0]$_SDFFE_PP0P_}]
set rdata0_reset_gate [driver_of [pin_net $rdata0_flop D]]
expect_kind $rdata0_reset_gate NOR2* "read data bit 0's reset gate"
set rdata0_gate [driver_of [pin_net $rdata0_reset_gate A]]
expect_kind $rdata0_gate AOI322* "read data bit 0's value gate"
set reset_inverted [pin_net $rdata0_reset_gate B]
set read_performed [pin_net $rdata0_gate B1]
set id_select [pin_net $rdata0_gate B2]

set rdata1_flop [find_inst $block {u_cfg.s_axi_rdata[1]$_SDFFE_PP0P_}]
set rdata1_next [pin_net $rdata1_flop D]

# The reset inverter's input is the latest point of the port's buffer chain,
# two hold buffers after the input buffer, which gives the new reset term
# the most hold.
set reset_inverter [driver_of $reset_inverted]
expect_kind $reset_inverter INV* "the reset inverter"
set reset_buffered [pin_net $reset_inverter A]
set net $reset_buffered
while {[$net getBTerms] eq ""} {
    set buffer [driver_of $net]
    if {![string match {BUF*} [kind_of $buffer]] && ![string match {HB*} [kind_of $buffer]]} {
        error "[$reset_buffered getName] is not buffered from a port"
    }
    set net [pin_net $buffer A]
}
if {[$net getName] ne "s_axi_aresetn"} {
    error "the reset inverter reads [$net getName], not s_axi_aresetn"
}

# spares
# A0 placed one group of spare gates beside the configuration registers.
# A free spare has every input on its group's tie net and no output net.
set tie_net [$block findNet spare_configuration_low]
if {$tie_net eq "NULL"} {
    error "no tie net of the configuration spares"
}
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set free 1
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set free 0
        }
        if {[$iterm isInputSignal]} {
            incr inputs
            if {[$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]]} {
                set free 0
            }
        }
    }
    if {$free && $inputs > 0} {
        lappend spares $inst
        lassign [centre $inst] x y
        puts $report "free [$inst getName] [kind_of $inst] [[$inst getMaster] getName] [microns $x] [microns $y]"
    }
}

# The nearest free spare of a kind to the pins it will join.
proc take_spare {kind pins} {
    upvar #0 spares spares
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [centre [$iterm getInst]] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set best ""
    foreach spare $spares {
        if {[kind_of $spare] ne $kind || ![string match spare_configuration_* [$spare getName]]} {
            continue
        }
        lassign [centre $spare] spare_x spare_y
        set reach [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $reach < [lindex $best 1]} {
            set best [list $spare $reach]
        }
    }
    if {$best eq ""} {
        error "no free $kind spare in the configuration group"
    }
    lassign $best spare reach
    set spares [lsearch -all -inline -not -exact $spares $spare]
    $spare setDoNotTouch 0
    lassign [centre $spare] spare_x spare_y
    puts $::report "taken [$spare getName] [kind_of $spare] [microns $spare_x] [microns $spare_y] reach [microns $reach]"
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            connect_pin $iterm NULL
        }
    }
    return $spare
}

# Every change of a pin's net is written down for the wiring step.
proc connect_pin {iterm net} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        puts $::changes "remove [$old getName] $name"
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        puts $::changes "add [$net getName] $name"
    }
}

proc new_net {name} {
    puts $::changes "new $name"
    return [odb::dbNet_create $::block $name]
}

# alias bit: reset sets it
# D = !aresetn | next, as a NAND2 of the buffered reset and the inverted
# next state of B0, so the flop keeps its polarity and scan data.
set inverter [take_spare INVx2 [list [$alias_gate findITerm Y] [$alias_flop findITerm D]]]
set nand [take_spare NAND2x1 [list [$inverter findITerm Y] [$alias_flop findITerm D]]]
set alias_inverted [new_net b1_alias_next_inverted]
set alias_set [new_net b1_alias_next]
connect_pin [$alias_flop findITerm D] NULL
connect_pin [$inverter findITerm A] $alias_next
connect_pin [$inverter findITerm Y] $alias_inverted
connect_pin [$nand findITerm A] $alias_inverted
connect_pin [$nand findITerm B] $reset_buffered
connect_pin [$nand findITerm Y] $alias_set
connect_pin [$alias_flop findITerm D] $alias_set

# ID revision: select moves from read data bit 0 to bit 1
# bit 1's next state = aresetn & (B0's next state | read_performed & ID),
# B0's next state being already 0 in reset.
connect_pin [$rdata0_gate findITerm B2] $tie_net
set and_or [take_spare AOI21x1 [list [$rdata1_flop findITerm D] [$rdata0_gate findITerm B2] [$rdata0_gate findITerm B1]]]
set reset_nor [take_spare NOR2x1 [list [$and_or findITerm Y] [$rdata1_flop findITerm D]]]
set rdata1_inverted [new_net b1_rdata1_next_inverted]
set rdata1_set [new_net b1_rdata1_next]
connect_pin [$rdata1_flop findITerm D] NULL
connect_pin [$and_or findITerm A1] $read_performed
connect_pin [$and_or findITerm A2] $id_select
connect_pin [$and_or findITerm B] $rdata1_next
connect_pin [$and_or findITerm Y] $rdata1_inverted
connect_pin [$reset_nor findITerm A] $rdata1_inverted
connect_pin [$reset_nor findITerm B] $reset_inverted
connect_pin [$reset_nor findITerm Y] $rdata1_set
connect_pin [$rdata1_flop findITerm D] $rdata1_set

# gates left without a load
# Each such gate's inputs go to the tie net, so that none floats and the
# gates it read lose a load.
foreach net [list $alias_next $id_select $rdata1_next $read_performed $reset_inverted $reset_buffered] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        set gate [driver_of $net]
        puts $report "unloaded [$gate getName] [kind_of $gate]"
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                connect_pin $iterm $tie_net
            }
        }
    }
}

close $changes
close $report
write_def $::env(RESULTS_DIR)/b1_connect.def
