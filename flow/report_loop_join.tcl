source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LOOP_STAGE)
load_design $stage.odb $stage.sdc

# Placement is timed on estimated wires with ideal clocks, a routed stage on
# its extracted wires with the built tree and the budgets taken from it.
if {[string match 3_* $stage]} {
    estimate_parasitics -placement
} else {
    set spef $::env(RESULTS_DIR)/$stage.spef
    if {![file exists $spef]} {
        error "no parasitics for $stage: $spef is missing"
    }
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        read_spef -corner $scene $spef
    }
    set ::clock_tree_built 1
    source $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
}

set macros [get_cells -filter "ref_name =~ fake*" *]
set address [concat [get_pins -of_objects $macros -filter "name =~ addr_in*"] \
    [get_pins -of_objects $macros -filter "name =~ raddr_in*"]]
set valid [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == rd_out\[63\]"]
if {[llength $macros] == 0 || [llength $address] == 0 || [llength $valid] == 0} {
    error "no macros, macro address pins or way-valid bits found"
}

proc worst_path {options} {
    lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack {*}$options] 0
}

proc slack_of {path} {
    if {$path eq ""} {
        return ""
    }
    get_property $path slack
}

set report [open $::env(REPORTS_DIR)/${stage}_loop_join.txt w]
set faults {}

# redirect loop by macro
puts $report "redirect loop slack at slow, ps: worst path from and to each macro"
puts $report [format "%-40s %8s %8s" macro from to]
set loop_worst inf
foreach macro $macros {
    set own [concat [get_pins -of_objects $macro -filter "name =~ addr_in*"] \
        [get_pins -of_objects $macro -filter "name =~ raddr_in*"]]
    set from [slack_of [worst_path [list -from $macro -to $address]]]
    set to [slack_of [worst_path [list -from $macros -to $own]]]
    if {$from eq "" || $to eq ""} {
        lappend faults "no loop path from or to [get_full_name $macro]"
        continue
    }
    puts $report [format "%-40s %8.1f %8.1f" [get_full_name $macro] $from $to]
    set loop_worst [expr {min($loop_worst, $from, $to)}]
}

# The B0 term joins each way's valid bit, BTB read data bit 63, ahead of the
# tag compare.
set join_path [worst_path [list -through $valid -to $address]]
set join_worst [slack_of $join_path]
if {$join_worst eq ""} {
    lappend faults "no path through the way-valid bits"
    set join_worst -inf
}

puts $report ""
puts $report [format "loop_worst %.1f" $loop_worst]
puts $report [format "way_valid_join_worst %.1f" $join_worst]
if {$loop_worst < $::env(LOOP_MARGIN_PS)} {
    lappend faults [format "redirect loop slack %.1f ps is under %s" $loop_worst $::env(LOOP_MARGIN_PS)]
}
if {$join_worst < $::env(JOIN_MARGIN_PS)} {
    lappend faults [format "slack through the way-valid bits %.1f ps is under %s" $join_worst $::env(JOIN_MARGIN_PS)]
}

# registers behind the BTB write data
# A copy of the write data beside a macro group would follow the queue head
# on the late grant of the write slot, so every register that drives the
# write data is listed with its worst slack from the macro read data.
set write_data [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name =~ wd_in*"]
set write_registers {}
foreach cell [get_fanin -to $write_data -startpoints_only -only_cells] {
    if {[get_property $cell is_sequential] && ![string match fake* [get_property $cell ref_name]]} {
        lappend write_registers $cell
    }
}
set write_groups [lsort -unique [lmap cell $write_registers { regsub -all {\[[0-9]+\]} [get_full_name $cell] {[*]} }]]
set write_path [worst_path [list -from $macros -to [get_pins -of_objects $write_registers -filter "direction == input"]]]
puts $report ""
puts $report "write_data_registers [llength $write_registers]: [join $write_groups {, }]"
if {$write_path ne ""} {
    puts $report [format "write_data_worst %.1f to %s" [get_property $write_path slack] [get_full_name [get_property $write_path endpoint]]]
}

# the two worst paths in full
with_output_to_variable loop_text { report_checks -path_delay max -scenes slow -from $macros -to $address -fields {fanout cap slew} }
with_output_to_variable join_text { report_checks -path_delay max -scenes slow -through $valid -to $address -fields {fanout cap slew} }
puts $report ""
puts $report "worst loop path"
puts $report $loop_text
puts $report "worst path through the way-valid bits"
puts $report $join_text

puts $report "faults"
puts $report [join $faults "\n"]
close $report

puts [exec cat $::env(REPORTS_DIR)/${stage}_loop_join.txt]
if {[llength $faults] > 0} {
    error [join $faults "; "]
}
