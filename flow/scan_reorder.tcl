# scan chains reordered by clock leaf, once the tree stands
#
# Chains are stitched by place before the tree exists, so neighbours in a
# chain often hang on different leaves, and the skew between those leaves
# left most scan inputs short of hold. Each chain keeps its flops but runs
# through them leaf by leaf, the leaves in the order in which the placed
# chain first reaches them, and the flops of a leaf in their placed order.
# A lockup latch splits its chain into two segments, which are reordered
# apart. The first and the last flop of each segment keep their places, so
# the cfg_clk flops stay behind the latch and each chain ends on the flop
# that stitching chose, which no port budget names.

set block [ord::get_db_block]

# scan flops and lockup latches, with their chain input and output pins
proc is_chain_cell {inst} {
    regexp {^(SDFH|DLL)} [[$inst getMaster] getName]
}

proc is_latch {inst} {
    string match DLL* [[$inst getMaster] getName]
}

proc chain_input {inst} {
    $inst findITerm [expr {[is_latch $inst] ? "D" : "SI"}]
}

proc chain_output {inst} {
    $inst findITerm [expr {[is_latch $inst] ? "Q" : "QN"}]
}

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match INV* $name]}
}

# the chain cell or port behind a net, through buffers and inverters, and
# the repeaters passed on the way
proc scan_source {net} {
    set passed {}
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [list port $passed]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [list none $passed]
        }
        if {[is_chain_cell $driver]} {
            return [list $driver $passed]
        }
        if {![is_repeater $driver]} {
            return [list none $passed]
        }
        lappend passed $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# one segment leaf by leaf between its first and its last flop, whose leaves
# come first and last
proc by_leaf {segment} {
    if {[llength $segment] < 3} {
        return $segment
    }
    set head [lindex $segment 0]
    set tail [lindex $segment end]
    set head_leaf [[$head findITerm CLK] getNet]
    set tail_leaf [[$tail findITerm CLK] getNet]
    set leaves {}
    set members [dict create]
    foreach flop [lrange $segment 1 end-1] {
        set leaf [[$flop findITerm CLK] getNet]
        if {![dict exists $members $leaf]} {
            lappend leaves $leaf
        }
        dict lappend members $leaf $flop
    }
    foreach {leaf end} [list $head_leaf 0 $tail_leaf end] {
        if {$leaf in $leaves} {
            set leaves [linsert [lsearch -all -inline -not -exact $leaves $leaf] $end $leaf]
        }
    }
    incr ::leaf_groups [llength $leaves]
    set reordered [list $head]
    foreach leaf $leaves {
        lappend reordered {*}[dict get $members $leaf]
    }
    lappend reordered $tail
    return $reordered
}

# successor of each chain cell, and the first flop of each chain
set next [dict create]
set first {}
set repeaters {}
foreach inst [$block getInsts] {
    if {![is_chain_cell $inst]} {
        continue
    }
    lassign [scan_source [[chain_input $inst] getNet]] source passed
    lappend repeaters {*}$passed
    if {$source eq "port"} {
        lappend first $inst
    } elseif {$source eq "none"} {
        error "chain input of [$inst getName] has no scan flop, latch or port behind it"
    } else {
        dict set next $source $inst
    }
}

set moved 0
set ::leaf_groups 0
foreach head $first {
    set order {}
    set cell $head
    while {$cell ne ""} {
        lappend order $cell
        set cell [expr {[dict exists $next $cell] ? [dict get $next $cell] : ""}]
    }

    # segments between the lockup latches
    set reordered {}
    set segment {}
    foreach cell $order {
        if {[is_latch $cell]} {
            lappend reordered {*}[by_leaf $segment] $cell
            set segment {}
        } else {
            lappend segment $cell
        }
    }
    lappend reordered {*}[by_leaf $segment]

    # restitch only the links that changed
    for {set index 1} {$index < [llength $reordered]} {incr index} {
        set previous [lindex $reordered [expr {$index - 1}]]
        set cell [lindex $reordered $index]
        if {[dict exists $next $previous] && [dict get $next $previous] eq $cell} {
            continue
        }
        set input [chain_input $cell]
        $input disconnect
        $input connect [[chain_output $previous] getNet]
        incr moved
    }
}

# repeaters left without a load
set repeaters [lsort -unique $repeaters]
set removed 0
set found 1
while {$found} {
    set found 0
    set kept {}
    foreach inst $repeaters {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        set loads 0
        if {$output ne "" && $output ne "NULL"} {
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            incr loads [llength [$output getBTerms]]
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            if {$output ne "" && $output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set found 1
        } else {
            lappend kept $inst
        }
    }
    set repeaters $kept
}
utl::info FLW 23 "scan chains: $moved links moved, through $::leaf_groups leaf groups; $removed repeaters removed"
