# scan chains stitched by place
#
# Each of the eight chains runs through one vertical strip of the core, in a
# serpentine of bands, and every chain holds the same number of flops to
# within one. The cfg_clk flops, the spare among them, form the tail of the
# westernmost chain beside the configuration logic, behind a lockup latch,
# so a chain crosses between the two clocks at most once. SDFH has only QN,
# so the data inverts at every flop. Each chain leaves through an AND with
# scan_en, which keeps scan_out low in functional operation.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_count 8
set band_height [expr {round(2.7 * $dbu)}]

set configuration_clock ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *cfg_clock_gate* [$inst getName]]} {
        set configuration_clock [[$inst findITerm GCLK] getNet]
    }
}
if {$configuration_clock eq ""} {
    error "no configuration clock gate found"
}

# scan flops by clock, with their centres
set core_flops {}
set configuration_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[[$inst findITerm CLK] getNet] eq $configuration_clock} {
        lappend configuration_flops $entry
    } else {
        lappend core_flops $entry
    }
}

# registers of the ports with a budget
# A chain must not end on one, because the long wire to scan_out would then
# load a register on a budgeted port path. They are the first registers
# behind an input of these ports, and the last ones ahead of an output,
# through logic alone.
proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc port_registers {block patterns} {
    set registers [dict create]
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                if {[$bterm getIoType] eq "INPUT"} {
                    lappend inputs $net
                } elseif {[$bterm getIoType] eq "OUTPUT"} {
                    lappend outputs $net
                }
                break
            }
        }
    }

    # forward from the inputs
    set seen [dict create]
    while {[llength $inputs] > 0} {
        set inputs [lassign $inputs net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend inputs [$output getNet]
                }
            }
        }
    }

    # backward from the outputs
    set seen [dict create]
    while {[llength $outputs] > 0} {
        set outputs [lassign $outputs net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend outputs [$input getNet]
                }
            }
        }
    }
    return $registers
}

set port_register_names [port_registers $block {fetch_req_* pred_* resolve_* redirect_* s_axi_*}]

# serpentine through bands, from the north down
proc serpentine {flops band_height} {
    set bands [dict create]
    foreach entry $flops {
        dict lappend bands [expr {[lindex $entry 2] / $band_height}] $entry
    }
    set order {}
    set westward 0
    foreach band [lsort -integer -decreasing [dict keys $bands]] {
        set row [lsort -integer -index 1 [dict get $bands $band]]
        if {$westward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set westward [expr {!$westward}]
    }
    return $order
}

# the last flop of the serpentine that no port budget names moves to the end
proc free_tail {members registers} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $members $index 0] getName]
        if {![dict exists $registers $name]} {
            set tail [lindex $members $index]
            return [concat [lreplace $members $index $index] [list $tail]]
        }
    }
    error "every flop of a chain is a port register"
}

# chain sizes, the cfg_clk flops counted in chain 0
set total [expr {[llength $core_flops] + [llength $configuration_flops]}]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
lset sizes 0 [expr {[lindex $sizes 0] - [llength $configuration_flops]}]

set core_flops [lsort -integer -index 1 $core_flops]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {$first + [lindex $sizes $chain] - 1}]
    set members [serpentine [lrange $core_flops $first $last] $band_height]
    set first [expr {$last + 1}]
    set lockup ""
    if {$chain == 0} {
        set lockup [lindex $members end 0]
        lappend members {*}[serpentine $configuration_flops $band_height]
    }
    set members [free_tail $members $port_register_names]

    # scan_in through the flops
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $previous
    }
    foreach entry $members {
        set flop [lindex $entry 0]
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_qn"]
            $output connect $previous
        }

        # The chain passes from the clk tree to the cfg_clk tree here. A
        # latch open while clk is low holds the last clk flop's bit for half
        # a cycle, so the two trees may differ in insertion without a hold
        # race in shift.
        if {$flop eq $lockup} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
            [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block scan_lockup_latch_q]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[$flop getLocation]
            $latch setPlacementStatus PLACED
        }
    }

    # the tie that held scan_out low gives way to the gate
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output_port getNet]
    $output_port disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    # every output port leaves a buffer, as the other ports do
    set output [odb::dbNet_create $block "scan_out_$chain"]
    $output_port connect $output
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $output
    set pin [$output_port getBBox]
    foreach cell [list $gate $buffer] {
        $cell setLocation [$pin xMin] [$pin yMin]
        $cell setPlacementStatus PLACED
    }
    puts "scan stitch: chain $chain has [llength $members] flops, the last [[lindex $members end 0] getName]"
}

global_connect
