# SRAM row along the north edge
source [file dirname [info script]]/settings.tcl
set input $build_dir/2_floorplan.odb
set timing 0
source $flow_dir/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# macros in bank order
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        utl::error FLW 10 "macro [$inst getName] has no bank index"
    }
    lappend macros [list $bank $inst]
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != 8} {
    utl::error FLW 11 "found [llength $macros] $macro_master instances, expected 8"
}

# Each port's pair faces a pin channel, and the channels share out the core
# width that the macros and the east strip leave.
set master [[lindex $macros 0 1] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set pin_channel [expr {($core_ux - $core_lx - $east_strip - 8 * $macro_width) / 4}]
puts [format "pin channel %.2f um, east strip %.2f um" $pin_channel $east_strip]

# The row's pins sit on M4 tracks (pitch 0.048 um, pins 0.06 um above the
# macro edge), flush with the core top. Each macro starts on the site grid,
# which leaves a gap under one site between the backs of two pairs.
set track_y 0.048
set site_width 0.054
set macro_y [expr {floor(($core_uy - $macro_height) / $track_y) * $track_y}]

set x $core_lx
foreach entry $macros {
    lassign $entry bank inst
    set orient [expr {$bank % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient -exact
    set gap [expr {$bank % 2 ? 0 : $pin_channel}]
    set x [expr {$core_lx + ceil(($x + $macro_width + $gap - $core_lx) / $site_width - 1e-6) * $site_width}]
}

# No rows under the macros, and keep-outs at the pin edges and along the
# south edge of the row. Rows are cut here, ahead of the grid, so no
# followpin runs under a macro.
cut_rows -halo_width_x $pin_keepout -halo_width_y $macro_keepout_south

# legality
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach entry $macros {
    lassign $entry bank inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 12 "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 13 "[$inst getName] is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        utl::error FLW 14 "[$inst getName] has orientation [$inst getOrient]"
    }
    foreach other $macros {
        lassign $other other_bank other_inst
        if {$other_bank <= $bank} continue
        set other_box [$other_inst getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 15 "[$inst getName] overlaps [$other_inst getName]"
        }
    }
    $inst setPlacementStatus FIRM
    puts [format "bank %d %s at %.3f %.3f %s" $bank [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

write_db $build_dir/3_macros.odb
