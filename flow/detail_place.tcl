# Repair, legal placement and setup repair at the slow corner
source [file dirname [info script]]/settings.tcl
set input $build_dir/10_stitched.odb
set timing 1
source $flow_dir/load.tcl

set_dont_use [get_lib_cells $dont_use_cells]

# The slices were fixed for global placement. Placed again, they can give
# way by a site where a repair buffer needs it.
set block [ord::get_db_block]
set sites [open $slice_sites]
gets $sites
while {[gets $sites line] >= 0} {
    [$block findInst [lindex [split $line \t] 0]] setPlacementStatus PLACED
}
close $sites

# port buffers
# Every port that switches gets a buffer of its own next to its pin.
# buffer_ports leaves out the inputs held by case analysis, scan_en and
# test_mode, so those get theirs by name.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# test_mode is held by case analysis in both modes, and the repair passes
# over a constant net. Its wire to the clock mux and the chain links still
# reached 406 ps of slew at sign-off (r07), so it is repaired with the case
# lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_tie_fanout -separation 0.5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0.5 [lindex $tie_high 0]/[lindex $tie_high 1]

detailed_placement
optimize_mirroring

# Spares stay where the first legalization put them, so that later
# placement passes cannot pull a cluster apart.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement

global_connect

utl::teeStringBegin
check_placement -verbose
set placement [utl::teeStringEnd]
if {[regexp {DPL-0[0-9]+.*(violation|overlap|not placed)} $placement]} {
    utl::error FLW 80 "placement is not legal"
}

write_db $build_dir/11_placed.odb
