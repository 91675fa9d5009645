# spare cells for the B0 change
#
# One group of gates stands beside the decision logic, in SLVT because the
# change lands in the redirect loop, and one beside the configuration
# registers. Each group has a spare scan flop, on clk beside the decision
# logic and on the cfg_clk leaf beside the configuration registers. The gates
# keep dont_touch with their inputs tied low. The flops stay free, since a
# dont_touch flop stops the clock tree builder, and join the scan chains.

set block [ord::get_db_block]
set db [ord::get_db]

set decision_registers "u_walk.*"
set configuration_registers "u_cfg.*"
set gate_kinds {INVx2 4 NAND2x1 4 NOR2x1 4 AOI21x1 3 AOI22x1 3 XOR2x1 2 XNOR2x1 2}

proc centre_of {block pattern} {
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        error "no instance matches $pattern"
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc add_spare {block master name place} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_flop {block db name clock low place} {
    set flop [add_spare $block [$db findMaster SDFHx1_ASAP7_75t_L] $name $place]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $low
    [$flop findITerm SI] connect $low
    [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
}

proc add_group {block db group vt kinds place} {
    set low [odb::dbNet_create $block spare_${group}_low]
    set tie [add_spare $block [$db findMaster TIELOx1_ASAP7_75t_$vt] spare_${group}_tie $place]
    [$tie findITerm L] connect $low
    $tie setDoNotTouch 1
    foreach {kind count} $kinds {
        for {set index 0} {$index < $count} {incr index} {
            set gate [add_spare $block [$db findMaster ${kind}_ASAP7_75t_$vt] spare_${group}_[string tolower $kind]_$index $place]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            $gate setDoNotTouch 1
            incr ::spare_count
        }
    }
    return $low
}

set ::spare_count 0

# decision logic
set decision_place [centre_of $block $decision_registers]
set low [add_group $block $db decision SL $gate_kinds $decision_place]
add_flop $block $db spare_decision_flop [[$block findBTerm clk] getNet] $low $decision_place

# configuration registers
set configuration_place [centre_of $block $configuration_registers]
set low [add_group $block $db configuration L $gate_kinds $configuration_place]

set gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *cfg_clock_gate* [$inst getName]]} {
        set gate $inst
    }
}
if {$gate eq ""} {
    error "no configuration clock gate found"
}
add_flop $block $db spare_configuration_flop [[$gate findITerm GCLK] getNet] $low $configuration_place

global_connect
puts "spares: $::spare_count gates and two scan flops placed"
