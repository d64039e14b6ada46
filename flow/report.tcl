# Placed timing, area and a picture of the detail-placed block
source [file dirname [info script]]/settings.tcl
set input $build_dir/11_placed.odb
set timing 1
source $flow_dir/load.tcl

set report_dir $build_dir/report
file mkdir $report_dir
estimate_parasitics -placement

# setup at the slow corner, hold at both, with both corners loaded
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/placed_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
    -format end -digits 1 > $report_dir/placed_setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $report_dir/placed_hold.rpt

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}

# slice registers within two rows and 2 um of their scripted sites
set dbu [$block getDbUnitsPerMicron]
set sites [open $slice_sites]
gets $sites
set scripted 0
set on_site 0
while {[gets $sites line] >= 0} {
    lassign [split $line \t] name bank bit x y
    lassign [[$block findInst $name] getLocation] placed_x placed_y
    incr scripted
    if {abs($placed_x / double($dbu) - $x) <= 2.0 && abs($placed_y / double($dbu) - $y) <= 0.541} {
        incr on_site
    }
}
close $sites

set summary [open $report_dir/placed_summary.txt w]
foreach {label value} [list \
    "setup WNS, slow (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]] \
    "setup TNS, slow (ps)" [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]] \
    "hold WNS, slow (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]] \
    "hold WNS, fast (ps)" [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]] \
    "placed cells (no taps)" $cells \
    "SLVT share (%)" [format %.1f [expr {100.0 * $slvt / $cells}]] \
    "cell area (um2)" [format %.1f $cell_area] \
    "tap area (um2)" [format %.1f $tap_area] \
    "macro area (um2)" [format %.1f $macro_area] \
    "core area (um2)" [format %.1f $core_area] \
    "utilization (%)" [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    "slices on site (%)" [format "%.1f of %d" [expr {100.0 * $on_site / $scripted}] $scripted]] {
    puts [format "%-26s %s" $label $value]
    puts $summary [format "%-26s %s" $label $value]
}
close $summary

# picture without the power grid, drawn off screen
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/placed.png
