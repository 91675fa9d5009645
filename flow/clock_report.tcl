# clock insertion and skew by group of sinks, at each corner
#
# Sign-off's own latency and skew figures count registers alone. This report
# adds the macro clock pins and keeps the cfg_clk registers apart, and it
# fails when a group breaks its limit or a sink has no clock arrival.
# Insertion is the late (derated) arrival at the clock pin, and skew is the
# spread of those arrivals within the group.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

# limits in ps: insertion per group, and skew within each group and over
# every sink of the tree, since the cfg_clk registers are balanced to clk
set limits {
    clk_registers {350 80}
    macro_pins {350 80}
    cfg_clk_registers {420 80}
    all_sinks {420 80}
}

# arrival at a clock pin: the late time of the clock's rising edge
proc late_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
    foreach line [split $text "\n"] {
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" [string trim $line] -> early late]} {
            return $late
        }
    }
    return ""
}

set faults {}
set scenes [lmap scene [sta::scenes] { $scene name }]
set report [open $::env(REPORTS_DIR)/${stage}_clocks.txt w]
puts $report [format "%-18s %-5s %6s %8s %8s %8s %8s" group corner sinks min max mean skew]

# sinks by group: register clock pins, and every clock pin of the macros
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $macros} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"cfg_clk" in $clocks} {
        lappend sinks [list $pin cfg_clk cfg_clk_registers]
    } elseif {"clk" in $clocks} {
        lappend sinks [list $pin clk clk_registers]
    } else {
        lappend faults "[get_full_name $pin] has no clock"
    }
}
foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend sinks [list $pin clk macro_pins]
        }
    }
}

foreach scene $scenes {
    set groups [dict create clk_registers {} macro_pins {} cfg_clk_registers {}]
    foreach sink $sinks {
        lassign $sink pin clock group
        set arrival [late_arrival $pin $clock $scene]
        if {$arrival eq ""} {
            lappend faults "[get_full_name $pin] has no arrival of $clock at $scene"
            continue
        }
        dict lappend groups $group $arrival
    }
    dict set groups all_sinks [concat {*}[dict values $groups]]

    dict for {group arrivals} $groups {
        lassign [dict get $limits $group] insertion_limit skew_limit
        if {[llength $arrivals] == 0} {
            lappend faults "$group: no sinks at $scene"
            continue
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "%-18s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $group $scene [llength $arrivals] $low $high $mean [expr {$high - $low}]]
        if {$low <= 0} {
            lappend faults [format "%s at %s: arrival %.1f ps, so no clock tree reaches it" $group $scene $low]
        }
        if {$high > $insertion_limit} {
            lappend faults [format "%s at %s: insertion %.1f ps over %d" $group $scene $high $insertion_limit]
        }
        if {$high - $low > $skew_limit} {
            lappend faults [format "%s at %s: skew %.1f ps over %d" $group $scene [expr {$high - $low}] $skew_limit]
        }
    }
}

puts $report ""
puts $report "faults"
puts $report [join $faults "\n"]
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_clocks.txt]
if {[llength $faults] > 0} {
    error "[llength $faults] clock faults"
}
