# scan chains reordered by clock leaf, once the tree stands
#
# Chains are stitched by place before the tree exists, so neighbours in a
# chain often hang on different leaves, and the skew between those leaves
# left most scan inputs short of hold. Each chain keeps its flops but runs
# through them leaf by leaf, the leaves in the order in which the placed
# chain first reaches them, and the flops of a leaf in their placed order.
# The first and the last flop keep their places, so the cfg_clk flops stay
# at the tail of their chain and each chain ends where it did.

set block [ord::get_db_block]

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match INV* $name]}
}

# the scan flop or port behind a net, through buffers and inverters, and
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
        if {[is_scan_flop $driver]} {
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

# successor of each flop, and the first flop of each chain
set next [dict create]
set first {}
set repeaters {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    lassign [scan_source [[$inst findITerm SI] getNet]] source passed
    lappend repeaters {*}$passed
    if {$source eq "port"} {
        lappend first $inst
    } elseif {$source eq "none"} {
        error "scan input of [$inst getName] has no scan flop or port behind it"
    } else {
        dict set next $source $inst
    }
}

set moved 0
set groups 0
foreach head $first {
    set order {}
    set flop $head
    while {$flop ne ""} {
        lappend order $flop
        set flop [expr {[dict exists $next $flop] ? [dict get $next $flop] : ""}]
    }

    # leaf by leaf between the first and the last flop, whose leaves come
    # first and last
    set head_leaf [[$head findITerm CLK] getNet]
    set tail [lindex $order end]
    set tail_leaf [[$tail findITerm CLK] getNet]
    set leaves {}
    set members [dict create]
    foreach flop [lrange $order 1 end-1] {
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
    set reordered [list $head]
    foreach leaf $leaves {
        lappend reordered {*}[dict get $members $leaf]
    }
    if {$tail ne $head} {
        lappend reordered $tail
    }
    incr groups [llength $leaves]

    # restitch only the links that changed
    for {set index 1} {$index < [llength $reordered]} {incr index} {
        set previous [lindex $reordered [expr {$index - 1}]]
        set flop [lindex $reordered $index]
        if {[dict exists $next $previous] && [dict get $next $previous] eq $flop} {
            continue
        }
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect [[$previous findITerm QN] getNet]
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
utl::info FLW 23 "scan chains: $moved links moved, through $groups leaf groups; $removed repeaters removed"
