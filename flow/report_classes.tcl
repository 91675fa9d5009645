# worst setup path of each path class at the slow corner, and worst hold at
# each corner, with the cells, cell delay and wire delay on the path, and the
# failing endpoints of each class with their total negative slack

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLASS_STAGE)
load_design $stage.odb $stage.sdc
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        read_spef -corner $scene $::env(RESULTS_DIR)/$stage.spef
    }
} else {
    estimate_parasitics -placement
}

# After the tree the budgets count from the built clock arrivals.
if {![string match 3_* $stage]} {
    set ::clock_tree_built 1
    source $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
}

set macros [get_cells -filter "ref_name =~ fake*" *]
set address [concat [get_pins -of_objects $macros -filter "name =~ addr_in*"] \
    [get_pins -of_objects $macros -filter "name =~ raddr_in*"]]
set training [get_cells -filter "is_sequential" u_update.*]
set views [get_nets -quiet {u_update.*_used*}]

# class name, then the options of find_timing_paths
set classes [list \
    loop [list -from $macros -to $address] \
    step_views_into_training [list -through $views -to $training] \
    training [list -to $training] \
    fetch_and_pred_ready [list -from [get_ports {fetch_req_* pred_ready}]] \
    prediction_out [list -to [get_ports -filter "direction == output" pred_*]] \
    branch_unit_in [list -from [get_ports -filter "direction == input" {resolve_* redirect_*}]] \
    branch_unit_out [list -to [get_ports -filter "direction == output" {resolve_* redirect_*}]] \
    configuration [list -through [get_pins -of_objects [get_cells -filter "is_sequential" u_cfg.*]]] \
    macro_inputs [list -to [get_pins -of_objects $macros -filter "direction == input"]] \
    all [list] \
]

# cells and delays along a path, the wire delay being each step into an input pin
proc path_shape {path} {
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "input"} {
                set wire_delay [expr {$wire_delay + $step}]
            } else {
                set cell_delay [expr {$cell_delay + $step}]
                incr cells
            }
        }
        set previous $arrival
    }
    list $cells $cell_delay $wire_delay
}

# failing endpoints of a class and their total negative slack
proc class_failures {options} {
    set failing 0
    set total 0.0
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint {*}$options] {
        incr failing
        set total [expr {$total + [get_property $path slack]}]
    }
    list $failing $total
}

set report [open $::env(REPORTS_DIR)/${stage}_classes.txt w]
puts $report [format "%-26s %8s %6s %9s %9s %7s %9s  %s" class slack cells cell_ps wire_ps failing tns_ps "start -> end"]
foreach {name options} $classes {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack {*}$options] 0]
    if {$path eq ""} {
        puts $report [format "%-26s %8s" $name "no path"]
        continue
    }
    lassign [path_shape $path] cells cell_delay wire_delay
    lassign [class_failures $options] failing total
    puts $report [format "%-26s %8.1f %6d %9.1f %9.1f %7d %9.1f  %s -> %s" $name [get_property $path slack] $cells \
        $cell_delay $wire_delay $failing $total [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0]
    puts $report [format "%-26s %8.1f %6s %9s %9s  %s -> %s" hold_$scene [get_property $path slack] "" "" "" \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

set paths $::env(REPORTS_DIR)/${stage}_classes.rpt
file delete $paths
foreach {name options} $classes {
    if {$name eq "all"} {
        continue
    }
    with_output_to_variable text { report_checks -path_delay max -scenes slow {*}$options -fields {fanout cap slew} }
    set out [open $paths a]
    puts $out "class $name"
    puts $out $text
    close $out
}
puts [exec cat $::env(REPORTS_DIR)/${stage}_classes.txt]
