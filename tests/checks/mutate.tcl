# Bad copies of a database for the negative tests of our own final and
# spare checks, and a spare field for a database from before the spares.
# MUTATION names the fault, SOURCE_DB and TARGET_DB the databases.
source [file dirname [info script]]/../../flow/settings.tcl
set input $::env(SOURCE_DB)
set timing 0
source $flow_dir/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mutation $::env(MUTATION)

proc counted_area {} {
    global block
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# Unconnected LVT buffers raise the counted area to the given utilization.
# They are left unplaced, so no other check sees them.
proc pad_to {percent} {
    global block db
    set core [$block getCoreArea]
    set wanted [expr {$percent / 100.0 * [$core dx] * double([$core dy]) - [counted_area]}]
    set master [$db findMaster BUFx24_ASAP7_75t_L]
    set count [expr {max(0, int(ceil($wanted / ([$master getWidth] * double([$master getHeight])))))}]
    for {set index 0} {$index < $count} {incr index} {
        odb::dbInst_create $block $master "negative_pad_$index"
    }
    return $count
}

proc find_master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 120 "no master $name"
    }
    return $master
}

proc sram_of_bank {bank} {
    global block macro_master
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master && [regexp "bank\\\\?\\\[$bank\\\\?\\\]" [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 122 "no SRAM of bank $bank"
}

# standard cells but spares, taps, fill and decap
proc logic_area {} {
    global block
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [string match spare_* [$inst getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# spares by cluster, in the order of their names
proc spare_clusters {} {
    global block
    set clusters [dict create]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {[regexp {^spare_c(\d\d)_} [$inst getName] -> cluster]} {
            dict lappend clusters $cluster $inst
        }
    }
    if {![dict size $clusters]} {
        utl::error FLW 125 "no spare cells"
    }
    return $clusters
}

proc spare_kind {inst} {
    regexp {^spare_c\d\d_([a-z0-9]+)} [$inst getName] -> kind
    return $kind
}

proc delay_count {members} {
    return [llength [lsearch -all -inline -regexp [lmap inst $members {$inst getName}] {_delay_}]]
}

proc centroid {members} {
    set x 0.0
    set y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {round($x / [llength $members])}] [expr {round($y / [llength $members])}]]
}

# A spare cell at x y with its inputs on a tie net of the cluster
proc add_spare {cluster name master_name x y} {
    global block
    set inst [odb::dbInst_create $block [find_master $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set low [$block findNet spare_c${cluster}_low]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $low
        }
    }
    return $inst
}

# Spare clusters for a database without spares, each cluster's cells
# stacked on one spot, which is all the spare checks read: a cluster at
# each register that no earlier cluster has within 24 um, taken from south
# to north and west to east, with six delay cells in the east strip and
# one elsewhere.
proc spare_field {} {
    global block dbu east_strip
    set kinds {
        nand2 NAND2xp5_ASAP7_75t_L 2 nor2 NOR2xp33_ASAP7_75t_L 2 inv INVx1_ASAP7_75t_L 2
        aoi22 AOI22xp5_ASAP7_75t_L 1 oai22 OAI22xp5_ASAP7_75t_L 1 xor2 XOR2xp5_ASAP7_75t_L 1
        xnor2 XNOR2xp5_ASAP7_75t_L 1 ao22 AO22x1_ASAP7_75t_L 1 buf BUFx4_ASAP7_75t_L 1
    }
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set seeds {}
    foreach register [lsort -integer -index 1 [lsort -integer -index 0 $registers]] {
        lassign $register x y
        set covered 0
        foreach seed $seeds {
            if {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1]) <= 24 * $dbu} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend seeds $register
        }
    }
    set die [$block getDieArea]
    set clock [[$block findBTerm clk] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach seed $seeds {
        set cluster [format %02d $count]
        incr count
        lassign $seed x y
        set low [odb::dbNet_create $block spare_c${cluster}_low]
        set high [odb::dbNet_create $block spare_c${cluster}_high]
        set tie [add_spare $cluster spare_c${cluster}_tielo TIELOx1_ASAP7_75t_R $x $y]
        [$tie findITerm L] connect $low
        set tie [add_spare $cluster spare_c${cluster}_tiehi TIEHIx1_ASAP7_75t_R $x $y]
        [$tie findITerm H] connect $high
        set delays [expr {$x > [$die xMax] - $east_strip * $dbu ? 6 : 1}]
        foreach {kind master number} [concat $kinds [list delay HB4xp67_ASAP7_75t_L $delays]] {
            for {set index 0} {$index < $number} {incr index} {
                add_spare $cluster spare_c${cluster}_${kind}_$index $master $x $y
            }
        }
        set flop [add_spare $cluster spare_c${cluster}_flop_0 SDFHx1_ASAP7_75t_L $x $y]
        foreach {pin net} [list CLK $clock SE $scan_enable SI [odb::dbNet_create $block spare_c${cluster}_scan_in] \
                               QN [odb::dbNet_create $block spare_c${cluster}_scan_out]] {
            [$flop findITerm $pin] disconnect
            [$flop findITerm $pin] connect $net
        }
    }
    return $count
}

# The flow holds the spares (dont_touch) and fixes their places (FIRM),
# and odb enforces both on every edit, so a copy's spares are released
# first.
if {[string match spare* $mutation]} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 0
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
}

switch $mutation {
    utilization_control {
        set core [$block getCoreArea]
        set utilization [expr {100.0 * [counted_area] / ([$core dx] * double([$core dy]))}]
        set added [expr {$utilization < 56.0 ? [pad_to 56.0] : 0}]
        puts "padded to 56.0% with $added buffers"
    }
    utilization {
        set core [$block getCoreArea]
        set utilization [expr {100.0 * [counted_area] / ([$core dx] * double([$core dy]))}]
        set target [expr {max(58.5, $utilization + 2.0)}]
        puts "padded to $target% with [pad_to $target] buffers"
    }
    outline {
        # five microns more to the north, where no pin sits
        set die [$block getDieArea]
        set top [expr {[$die yMax] + 5 * $dbu}]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $top]
    }
    pin_sides {
        # one input stream pin onto the east edge
        set bterm [$block findBTerm "s_axis_tdata\[5\]"]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set die [$block getDieArea]
        set shift [expr {[$die xMax] - [$box xMax]}]
        set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$corners
        $bpin setPlacementStatus PLACED
    }
    slvt_share {
        # LVT and RVT cells onto their SLVT twins until 26% are SLVT
        set cells {}
        set slvt 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
            lappend cells $inst
            if {[string match *_ASAP7_75t_SL $name]} {
                incr slvt
            }
        }
        set needed [expr {int(ceil(0.26 * [llength $cells])) - $slvt}]
        foreach inst $cells {
            if {$needed <= 0} break
            if {[$inst isDoNotTouch]} continue
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
            set twin [$db findMaster ${stem}SL]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr needed -1
            }
        }
        if {$needed > 0} {
            utl::error FLW 121 "$needed cells short of 26% SLVT"
        }
    }
    scan {
        # the SI of a flop in the middle of a chain left open
        set flops {}
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                set si [$inst findITerm SI]
                if {[$si getNet] ne "NULL" && ![llength [[$si getNet] getBTerms]]} {
                    lappend flops $inst
                }
            }
        }
        set victim [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] [expr {[llength $flops] / 2}]]
        [$victim findITerm SI] disconnect
        puts "SI of [$victim getName] disconnected"
    }
    layers {
        # an M8 segment on the net of an input stream port
        set net [[$block findBTerm "s_axis_tdata\[5\]"] getNet]
        set layer [[$db getTech] findLayer M8]
        set wire [$net getWire]
        set encoder [odb::dbWireEncoder]
        if {$wire eq "NULL"} {
            set wire [odb::dbWire_create $net]
            $encoder begin $wire
        } else {
            $encoder append $wire
        }
        set die [$block getDieArea]
        set y [expr {[$die yMin] + 20 * $dbu}]
        $encoder newPath $layer ROUTED
        $encoder addPoint [expr {[$die xMin] + 10 * $dbu}] $y
        $encoder addPoint [expr {[$die xMin] + 20 * $dbu}] $y
        $encoder end
        puts "M8 segment on [$net getName]"
    }
    bit_slices {
        # a tenth of the slice registers five microns east
        set sites [open $slice_sites]
        gets $sites
        set names {}
        while {[gets $sites line] >= 0} {
            lappend names [lindex [split $line \t] 0]
        }
        close $sites
        set moved 0
        foreach name [lrange $names 0 [expr {[llength $names] / 10}]] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 5 * $dbu}] $y
            incr moved
        }
        puts "$moved slice registers moved 5 um"
    }
    sram_open {
        [[sram_of_bank 3] findITerm clk] disconnect
    }
    sram_clock {
        # four delay cells between one SRAM and its clock net
        set sram [sram_of_bank 3]
        set pin [$sram findITerm clk]
        set net [$pin getNet]
        set box [$pin getBBox]
        set x [expr {[$box xMin] - 2 * $dbu}]
        set y [expr {[$box yMin] - 2 * $dbu}]
        set master [find_master HB4xp67_ASAP7_75t_L]
        $pin disconnect
        for {set stage 0} {$stage < 4} {incr stage} {
            set cell [odb::dbInst_create $block $master "negative_delay_$stage"]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            set net [odb::dbNet_create $block "negative_delay_net_$stage"]
            [$cell findITerm Y] connect $net
        }
        $pin connect $net
        puts "four delay cells ahead of [$sram getName]"
    }
    clk_skew {
        # The clock pad ahead of the report count's clock gate becomes a
        # delay cell. Its nets stay as they are, so the sign-off parasitics
        # still annotate every net; new cells on the tree left nets
        # without them and moved every SRAM's clock lead as well.
        set gate [$block findInst u_report.u_cg_reports.u_icg]
        if {$gate eq "NULL"} {
            utl::error FLW 124 "no clock gate u_report.u_cg_reports.u_icg"
        }
        set pad [[[$gate findITerm CLK] getNet] getFirstOutput]
        if {$pad eq "NULL" || ![[$pad getInst] swapMaster [find_master HB4xp67_ASAP7_75t_R]]} {
            utl::error FLW 126 "the clock pad ahead of [$gate getName] cannot become a delay cell"
        }
        puts "[[$pad getInst] getName] ahead of [$gate getName] is now a delay cell"
    }
    spare_field {
        puts "[spare_field] spare clusters added"
    }
    spares_removed {
        foreach inst [concat {*}[dict values [spare_clusters]]] {
            odb::dbInst_destroy $inst
        }
        puts "every spare cell removed"
    }
    spare_name {
        # a kind that the table does not know
        set cluster [lindex [dict keys [spare_clusters]] 0]
        lassign [centroid [dict get [spare_clusters] $cluster]] x y
        add_spare $cluster spare_c${cluster}_mux2_0 AO22x1_ASAP7_75t_L $x $y
        puts "spare_c${cluster}_mux2_0 added"
    }
    spare_ties {
        set cluster [lindex [dict keys [spare_clusters]] 0]
        set inst [lsearch -inline -glob [lmap inst [dict get [spare_clusters] $cluster] {$inst getName}] *_nand2_0]
        [[$block findInst $inst] findITerm B] disconnect
        puts "$inst/B left open"
    }
    spare_area {
        # spare NAND gates of 3% of the logic area at one cluster's centroid
        set cluster [lindex [dict keys [spare_clusters]] 0]
        lassign [centroid [dict get [spare_clusters] $cluster]] x y
        set master [find_master NAND2xp5_ASAP7_75t_L]
        set count [expr {int(ceil(0.03 * [logic_area] / ([$master getWidth] * double([$master getHeight]))))}]
        for {set index 0} {$index < $count} {incr index} {
            add_spare $cluster spare_c${cluster}_nand2_[expr {100 + $index}] NAND2xp5_ASAP7_75t_L $x $y
        }
        puts "$count spare NAND gates added to cluster $cluster"
    }
    logic_area {
        # unplaced logic buffers to 100 um2 over the bound
        set master [find_master BUFx24_ASAP7_75t_L]
        set count [expr {max(0, int(ceil((6150.0 * $dbu * $dbu - [logic_area]) / ([$master getWidth] * double([$master getHeight])))))}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $master "negative_pad_$index"
        }
        puts "$count logic buffers added"
    }
    spare_flop {
        set cluster [lindex [dict keys [spare_clusters]] 0]
        foreach inst [dict get [spare_clusters] $cluster] {
            if {[spare_kind $inst] eq "flop"} {
                odb::dbInst_destroy $inst
            }
        }
        puts "flop of cluster $cluster removed"
    }
    spare_delay {
        # the delay cells of the first cluster with fewer than eight
        dict for {cluster members} [spare_clusters] {
            if {[delay_count $members] >= 8} continue
            foreach inst $members {
                if {[spare_kind $inst] eq "delay"} {
                    odb::dbInst_destroy $inst
                }
            }
            puts "delay cells of cluster $cluster removed"
            break
        }
    }
    spare_ring_delay {
        # every cluster with eight delay cells or more keeps seven
        dict for {cluster members} [spare_clusters] {
            set delays [lsearch -all -inline -regexp [lmap inst $members {$inst getName}] {_delay_}]
            foreach name [lrange $delays 7 end] {
                odb::dbInst_destroy [$block findInst $name]
            }
        }
        puts "delay cells cut to seven a cluster"
    }
    spare_far {
        # Every cluster with fewer than eight delay cells goes to the die's
        # far corner from the cluster nearest to most registers.
        set clusters [spare_clusters]
        set centres [dict create]
        dict for {cluster members} $clusters {
            if {[delay_count $members] < 8} {
                dict set centres $cluster [centroid $members]
            }
        }
        set served [dict create]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
            lassign [centroid [list $inst]] x y
            set best ""
            set distance 0
            dict for {cluster centre} $centres {
                set here [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$best eq "" || $here < $distance} {
                    set best $cluster
                    set distance $here
                }
            }
            dict incr served $best
        }
        set busiest [lindex [lsort -stride 2 -index 1 -integer -decreasing $served] 0]
        lassign [dict get $centres $busiest] busy_x busy_y
        set die [$block getDieArea]
        set far_x [expr {$busy_x - [$die xMin] > [$die xMax] - $busy_x ? [$die xMin] : [$die xMax] - 2 * $dbu}]
        set far_y [expr {$busy_y - [$die yMin] > [$die yMax] - $busy_y ? [$die yMin] : [$die yMax] - $dbu}]
        dict for {cluster centre} $centres {
            foreach inst [dict get $clusters $cluster] {
                $inst setLocation $far_x $far_y
            }
        }
        puts "[dict size $centres] clusters moved to [expr {$far_x / $dbu}] [expr {$far_y / $dbu}]"
    }
    spare_unit_far {
        # Every cluster within 25 um of a search or report register goes to
        # the die's north-west corner.
        set points {}
        foreach inst [$block getInsts] {
            if {[regexp {^u_(search|report)\.} [$inst getName]] && [[$inst getMaster] isSequential]} {
                lappend points [centroid [list $inst]]
            }
        }
        set die [$block getDieArea]
        set moved {}
        dict for {cluster members} [spare_clusters] {
            lassign [centroid $members] x y
            foreach point $points {
                if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= 25 * $dbu} {
                    foreach inst $members {
                        $inst setLocation [expr {[$die xMin] + 2 * $dbu}] [expr {[$die yMax] - 2 * $dbu}]
                    }
                    lappend moved $cluster
                    break
                }
            }
        }
        puts "clusters $moved moved to the north-west corner"
    }
    default {
        utl::error FLW 123 "unknown mutation $mutation"
    }
}

write_db $::env(TARGET_DB)
