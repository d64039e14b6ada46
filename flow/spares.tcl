# Spare cell field for metal-only fixes
source [file dirname [info script]]/settings.tcl
set input $build_dir/9_global.odb
set timing 0
source $flow_dir/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# cluster contents
# kind, master, count. The library has no MUX2, so a 2:1 select is the AO22
# with one of the inverters. The tie cells are the R flavour because the
# detailed placement stage splits the fanout of every L tie cell.
set kinds {
    nand2 NAND2xp5_ASAP7_75t_L 2
    nor2 NOR2xp33_ASAP7_75t_L 2
    inv INVx1_ASAP7_75t_L 2
    aoi22 AOI22xp5_ASAP7_75t_L 1
    oai22 OAI22xp5_ASAP7_75t_L 1
    xor2 XOR2xp5_ASAP7_75t_L 1
    xnor2 XNOR2xp5_ASAP7_75t_L 1
    ao22 AO22x1_ASAP7_75t_L 1
    buf BUFx4_ASAP7_75t_L 1
    flop SDFHx1_ASAP7_75t_L 1
}
set delay_master HB4xp67_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_R
set tie_high_master TIEHIx1_ASAP7_75t_R

# Inputs of these kinds go to the high tie, the rest to the low one, so
# that both ties have loads and the idle outputs settle.
set tied_high {nand2 aoi22 xnor2 ao22}

# delay cells and flop clocks by region
# A region shared by the report and the ring node gets a flop on each clock.
set delays_ring 8
set delays_shared 8
set delays_dense 2
set delays_base 2
set clocks_ring {ring}
set clocks_shared {ring core}
set clocks_dense {core}
set clocks_base {core}

# grid
set base_pitch_x 24.0
set base_pitch_y 18.4
set base_origin_y 9.5
set cluster_width 3.0
set keep_macro 2.5
set keep_slice 1.5

# core, macros and pin channels
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($units)}] [expr {[$core yMin] / double($units)}] \
    [expr {[$core xMax] / double($units)}] [expr {[$core yMax] / double($units)}]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
            [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
}
set macros [lsort -real -index 0 $macros]
set band_top [lindex $macros 0 1]
set strip_left [lindex $macros end 2]

# Each port's two macros face each other across a pin channel. The read
# registers stand in its lower part, level with the read-data pins.
set channels {}
for {set index 0} {$index < [llength $macros] - 1} {incr index 2} {
    lappend channels [list [lindex $macros $index 2] [lindex $macros [expr {$index + 1}] 0]]
}

# row grid
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($units)}]
set row_height [expr {[[$row getSite] getHeight] / double($units)}]
proc snap {value origin pitch} {
    expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# slice columns
set slices {}
set sites [open $slice_sites]
gets $sites
while {[gets $sites line] >= 0} {
    lassign [split $line \t] name bank bit x y
    set key [format %.3f $x]
    if {![dict exists $slices $key]} {
        dict set slices $key [list $y $y]
    }
    lassign [dict get $slices $key] low high
    dict set slices $key [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
}
close $sites
set flop_width [expr {[[$db findMaster SDFHx1_ASAP7_75t_L] getWidth] / double($units)}]

# A cluster box is free if it lies in the core, clear of the macros and
# their keep-out and of every slice column, the channels' read registers
# among them.
set taken {}
proc box_free {x0 y0 x1 y1} {
    global core_box macros slices keep_macro keep_slice flop_width taken
    lassign $core_box cx0 cy0 cx1 cy1
    foreach box $taken {
        lassign $box tx0 ty0 tx1 ty1
        if {$x1 > $tx0 - 0.5 && $x0 < $tx1 + 0.5 && $y1 > $ty0 - 0.5 && $y0 < $ty1 + 0.5} {
            return 0
        }
    }
    if {$x0 < $cx0 + 1.0 || $y0 < $cy0 + 1.0 || $x1 > $cx1 - 1.0 || $y1 > $cy1 - 1.0} {
        return 0
    }
    foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x1 > $mx0 - $keep_macro && $x0 < $mx1 + $keep_macro && $y1 > $my0 - $keep_macro && $y0 < $my1 + $keep_macro} {
            return 0
        }
    }
    dict for {sx range} $slices {
        lassign $range sy0 sy1
        if {$x1 > $sx - $keep_slice && $x0 < $sx + $flop_width + $keep_slice && \
                $y1 > $sy0 - $keep_slice && $y0 < $sy1 + 0.27 + $keep_slice} {
            return 0
        }
    }
    return 1
}

# The nearest free box to a point, by Manhattan distance in steps of two
# sites and one row
proc free_spot {x y width height} {
    global site_width row_height
    set step_x [expr {2 * $site_width}]
    for {set ring 0} {$ring <= 48} {incr ring} {
        for {set rows 0} {$rows <= $ring} {incr rows} {
            set sites [expr {$ring - $rows}]
            foreach dx [lsort -unique [list $sites [expr {-$sites}]]] {
                foreach dy [lsort -unique [list $rows [expr {-$rows}]]] {
                    set x0 [expr {$x + $dx * $step_x - $width / 2.0}]
                    set y0 [expr {$y + $dy * $row_height - $height / 2.0}]
                    if {[box_free $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]} {
                        return [list $x0 $y0]
                    }
                }
            }
        }
    }
    return {}
}

# Units that a fix is most likely to touch, by the spread of their placed
# registers (5th to 95th percentile)
proc unit_box {prefix} {
    global block units
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match ${prefix}* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend xs [expr {$x / double($units)}]
            lappend ys [expr {$y / double($units)}]
        }
    }
    set count [llength $xs]
    if {$count < 20} {
        utl::error FLW 125 "$prefix has $count registers"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low [expr {$count / 20}]
    set high [expr {$count - 1 - $count / 20}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

set ring_box [unit_box u_ring.]
set dense_boxes [list [unit_box u_search.] [unit_box u_report.]]
puts "ring node [lmap v $ring_box {format %.1f $v}], search and report [lmap box $dense_boxes {lmap v $box {format %.1f $v}}]"

proc inside {x y box {margin 0.0}} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}
}

# A point within half a base pitch of the ring node's registers is a ring
# cluster, whose delay cells serve the ring clock's hold uncertainty.
proc dense_region {x y} {
    global ring_box dense_boxes base_pitch_y
    set dense 0
    foreach box $dense_boxes {
        if {[inside $x $y $box]} {
            set dense 1
        }
    }
    if {[inside $x $y $ring_box [expr {$base_pitch_y / 2.0}]]} {
        return [expr {$dense ? "shared" : "ring"}]
    }
    return [expr {$dense ? "dense" : ""}]
}

# cluster points
# The base grid covers the logic band. Inside the search, the report and
# the ring node the pitch halves both ways, up to the strip's west edge,
# where the strip's own column takes over.
lassign $core_box cx0 cy0 cx1 cy1
set points {}
for {set y [expr {$cy0 + $base_origin_y}]} {$y < $band_top} {set y [expr {$y + $base_pitch_y}]} {
    for {set x [expr {$cx0 + $base_pitch_x / 2.0}]} {$x < $strip_left + $cluster_width} {set x [expr {$x + $base_pitch_x}]} {
        set region [dense_region $x $y]
        if {$x < $strip_left} {
            lappend points [list $x $y [expr {$region eq "" ? "base" : $region}]]
        } elseif {$region ne ""} {
            lappend points [list $x $y $region]
        }
        foreach {dx dy} {0.5 0.0 0.0 0.5 0.5 0.5} {
            set mid_x [expr {$x + $dx * $base_pitch_x}]
            set mid_y [expr {$y + $dy * $base_pitch_y}]
            if {$mid_x > $strip_left + $cluster_width || $mid_y > $band_top} continue
            set region [dense_region $mid_x $mid_y]
            if {$region ne ""} {
                lappend points [list $mid_x $mid_y $region]
            }
        }
    }
}

# the east strip, one column at its centre
set strip_x [expr {($strip_left + $cx1) / 2.0}]
set step 0
for {set y [expr {$cy0 + $base_origin_y}]} {$y < $cy1} {set y [expr {$y + $base_pitch_y / 2.0}]} {
    set region [dense_region $strip_x $y]
    if {$region ne ""} {
        lappend points [list $strip_x $y $region]
    } elseif {$step % 2 == 0} {
        lappend points [list $strip_x $y base]
    }
    incr step
}

# pin channels, just above the read registers
foreach channel $channels {
    lassign $channel chx0 chx1
    set read_top $band_top
    dict for {sx range} $slices {
        if {$sx > $chx0 && $sx < $chx1} {
            set read_top [expr {max($read_top, [lindex $range 1])}]
        }
    }
    lappend points [list [expr {($chx0 + $chx1) / 2.0}] [expr {$read_top + $keep_slice + 3 * $row_height}] base]
}

# A point that falls on a slice column or a keep-out moves along x to the
# nearest free box. Points that find none are left out.
set clusters {}
set dropped 0
foreach point $points {
    lassign $point x y region
    set height [expr {($region in {ring shared} ? 5 : 4) * $row_height}]
    set spot [free_spot $x $y $cluster_width $height]
    if {$spot eq ""} {
        incr dropped
        continue
    }
    lassign $spot x0 y0
    lappend taken [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $height}]]
    lappend clusters [list $x0 $y0 $region]
}

# cells of each cluster, row by row from the box's lower left corner
set tie_low_cell [$db findMaster $tie_low_master]
set tie_high_cell [$db findMaster $tie_high_master]
set clock_core [[$block findBTerm clk] getNet]
set clock_ring [[[$block findInst [string map {* u_mux} $ring_clock_mux]] findITerm Y] getNet]
set spare_gates {}
set spare_flops {}
set table [open $build_dir/spare_clusters.tsv w]
puts $table "cluster\tregion\tx_um\ty_um\tcells\tdelay_cells"

set number 0
foreach cluster $clusters {
    lassign $cluster x0 y0 region
    set name [format spare_c%02d $number]
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    set cells {}
    set tie [odb::dbInst_create $block $tie_low_cell ${name}_tielo]
    [$tie findITerm L] connect $low
    lappend cells $tie
    set tie [odb::dbInst_create $block $tie_high_cell ${name}_tiehi]
    [$tie findITerm H] connect $high
    lappend cells $tie

    set delays [set delays_$region]
    set clocks [set clocks_$region]
    foreach {kind master count} [concat $kinds [list delay $delay_master $delays]] {
        set cell [$db findMaster $master]
        if {$kind eq "flop"} {
            set count [llength $clocks]
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $cell ${name}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "flop"} {
                    switch $pin {
                        D { $iterm connect $low }
                        CLK { $iterm connect [set clock_[lindex $clocks $index]] }
                    }
                } elseif {$kind in $tied_high} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            }
            if {$kind eq "flop"} {
                lappend spare_flops $inst
            }
            lappend cells $inst
        }
    }

    # placement: rows of at most the box width
    set x [snap $x0 [expr {[$core xMin] / double($units)}] $site_width]
    set y [snap $y0 [expr {[$core yMin] / double($units)}] $row_height]
    set used 0.0
    foreach inst $cells {
        set width [expr {[[$inst getMaster] getWidth] / double($units)}]
        if {$used > 0 && $used + $width > $cluster_width} {
            set used 0.0
            set y [expr {$y + $row_height}]
        }
        $inst setLocation [expr {round(($x + $used) * $units)}] [expr {round($y * $units)}]
        $inst setPlacementStatus PLACED
        set used [expr {$used + $width}]
        if {$inst ni $spare_flops} {
            lappend spare_gates $inst
        }
    }
    puts $table "$name\t$region\t[format %.2f $x0]\t[format %.2f $y0]\t[llength $cells]\t$delays"
    incr number
}
close $table

if {$number == 0} {
    utl::error FLW 126 "no spare cluster found room"
}

# Supplies first, since global_connect passes over a held cell. The flops
# stay free until the clock tree and the scan restitch stand, because the
# tree builder and the stitch cannot connect a held instance.
global_connect
foreach inst $spare_gates {
    $inst setDoNotTouch 1
}
for {set index 0} {$index < $number} {incr index} {
    foreach side {low high} {
        [$block findNet [format spare_c%02d_%s $index $side]] setDoNotTouch 1
    }
}

set area 0.0
foreach inst [concat $spare_gates $spare_flops] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
puts "spare clusters: $number placed, $dropped points without room, [llength $spare_gates] gates and ties, [llength $spare_flops] flops, [format %.2f $area] um2"

write_db $build_dir/10_spares.odb
