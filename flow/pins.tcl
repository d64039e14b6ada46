# Block pins on their edges: input stream west, report and ring east, clocks,
# resets and scan south
source [file dirname [info script]]/settings.tcl
set input $build_dir/3_macros.odb
set timing 0
source $flow_dir/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]

# lowest macro edge, less its keep-out
set band_top $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set band_top [expr {min($band_top, [ord::dbu_to_microns [[$inst getBBox] yMin]] - $macro_keepout_south)}]
    }
}

# Pins are spread evenly over a stretch of one edge and put on the layer's
# tracks (both M4 and M5 have a 0.048 um pitch at 0.012 um offset).
proc spread_pins {names edge layer from to} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / max(1, $count - 1)}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# west: input stream, bit 0 at the bottom and the handshake in the middle
set west [concat [lrange [bus s_axis_tdata 128] 0 63] \
    {s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast} \
    [lrange [bus s_axis_tdata 128] 64 127]]
spread_pins $west west $pin_layer_side 2.0 [expr {$band_top - 2.0}]

# east: report stream below the macro row, ring beside it
set report [concat [bus m_axis_tdata 64] {m_axis_tvalid m_axis_tready m_axis_tlast}]
spread_pins $report east $pin_layer_side 2.0 [expr {$band_top - 2.0}]
set ring [concat ring_in_valid [bus ring_in_data 48] ring_out_valid [bus ring_out_data 48]]
spread_pins $ring east $pin_layer_side [expr {$band_top + 2.0}] [expr {$die_height - 2.0}]

# south: one scan column per chain, the core clock and test pins in the
# middle, the ring clock and reset under the east strip
set column [expr {($core_ux - $core_lx) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x [expr {$core_lx + ($chain + 0.5) * $column}]
    spread_pins "scan_in\[$chain\]" south $pin_layer_south [expr {$x - 0.6}] [expr {$x - 0.6}]
    spread_pins "scan_out\[$chain\]" south $pin_layer_south [expr {$x + 0.6}] [expr {$x + 0.6}]
}
set middle [expr {$die_width / 2}]
spread_pins {rst_n clk test_mode scan_en} south $pin_layer_south [expr {$middle - 1.2}] [expr {$middle + 2.4}]
spread_pins {ring_clk ring_rst_n} south $pin_layer_south [expr {$core_ux - 12.0}] [expr {$core_ux - 10.8}]

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 20 "port [$bterm getName] has no pin"
    }
}

write_db $build_dir/4_pins.odb
