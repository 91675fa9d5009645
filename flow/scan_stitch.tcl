# scan chains stitched by place
#
# Each of the eight chains runs through one vertical strip of the core, in a
# serpentine of bands. The cfg_clk flops, the spare among them, form the tail
# of the westernmost chain beside the configuration logic, so a chain crosses
# between the two clocks at most once. SDFH has only QN, so the data inverts
# at every flop. Each chain leaves through an AND with scan_en, which keeps
# scan_out low in functional operation.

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

set core_flops [lsort -integer -index 1 $core_flops]
set strip_size [expr {int(ceil([llength $core_flops] / double($chain_count)))}]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $strip_size}] [expr {($chain + 1) * $strip_size - 1}]]
    set members [serpentine $strip $band_height]
    if {$chain == 0} {
        lappend members {*}[serpentine $configuration_flops $band_height]
    }

    # scan_in through the flops
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $previous
    }
    foreach entry $members {
        set scan_input [[lindex $entry 0] findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [[lindex $entry 0] findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[[lindex $entry 0] getName]_qn"]
            $output connect $previous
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
    puts "scan stitch: chain $chain has [llength $members] flops"
}

global_connect
