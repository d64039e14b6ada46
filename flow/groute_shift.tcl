# Scan shift on the global routes: hold repair after the functional repair
# The global route stage repairs the functional mode only, where scan_en
# and test_mode are held by case analysis. Its buffers and resized cells can
# break hold on the shift paths (r08: the reset delay cell swapped for a
# BUFx2, -6.0 ps at FF), so shift is timed here on the same routes, and its
# misses are repaired before detailed routing.
source [file dirname [info script]]/settings.tcl
set input $build_dir/14_groute_func.odb
set timing 1
set ::clock_tree_built 1
set sdc_file $flow_dir/srsa_shift.sdc
source $flow_dir/load.tcl
source $flow_dir/groute_end.tcl

if {![grt::have_routes]} {
    utl::error FLW 121 "the database has no global routes"
}
set_dont_use [get_lib_cells $dont_use_cells]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7*}]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc shift_slack {when} {
    set line "shift $when:"
    foreach corner {slow fast} {
        append line [format " setup %.1f ps, hold %.1f ps at %s;" \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] $corner]
    }
    utl::info FLW 122 $line
    return $line
}
set lines [list [shift_slack "after the functional repair"]]

# Setup in shift has the whole 10 ns period, so only hold is repaired. The
# margin is the functional one at this stage.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 5
detailed_placement
end_incremental_route -congestion_report_file $build_dir/report/congestion_shift.rpt

global_connect
estimate_parasitics -global_routing
lappend lines [shift_slack "after its own hold repair"]

utl::teeStringBegin
check_placement -verbose
set placement [utl::teeStringEnd]
if {[regexp {DPL-0[0-9]+.*(violation|overlap|not placed)} $placement]} {
    utl::error FLW 123 "placement is not legal"
}

file mkdir $build_dir/report
set report [open $build_dir/report/groute_shift.txt w]
puts $report [join $lines \n]
close $report
write_db $build_dir/14_groute.odb
