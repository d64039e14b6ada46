# Timing on extracted parasitics and a picture of the final block
source [file dirname [info script]]/settings.tcl
set input $build_dir/17_final.odb
set timing 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]

set report_dir $build_dir/report
file mkdir $report_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/17_final.spef
read_spef -corner slow $build_dir/17_final.spef
read_spef -corner fast $build_dir/17_final.spef

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $report_dir/final_hold.rpt

set summary [open $report_dir/final_summary.txt w]
puts $summary "# [file tail $input], OpenRCX parasitics, flow constraints (func)"
foreach {label value} [list \
    "setup WNS, slow (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]] \
    "setup TNS, slow (ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]] \
    "hold WNS, slow (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]] \
    "hold WNS, fast (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]] \
    "hold TNS, fast (ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]]] {
    puts [format "%-26s %s" $label $value]
    puts $summary [format "%-26s %s" $label $value]
}
close $summary

# picture without the power grid, drawn off screen
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/final.png
