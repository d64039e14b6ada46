# Clock trees, the SRAM clocks on the register tree, repair after the tree
source [file dirname [info script]]/settings.tcl
set input $build_dir/11_placed.odb
set timing 1
source $flow_dir/load.tcl

set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]
set sram_clock_pin clk
set ring_clock_mux_cell u_clock_mux_ring.u_mux

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, balanced
# apart from the registers. We take their clock pins out, build the register
# tree, and hang them back on it where the clock comes early enough.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set pin [$inst findITerm $sram_clock_pin]
    dict set srams [$inst getName] [$pin getNet]
    $pin disconnect
}

# Spare flops off the tree
# The spare stage hangs each spare flop's clock pin on its domain's root net.
# Left there, the tree builder draws branches out to the clusters, and in
# r17 those made the latest leaf group 475 ps against 427 without them, so
# the balancing delayed every other group to match (more pads and clock
# power). They come off before the tree and go on the nearest leaf net of
# their domain once it is built (below).
set spare_clocks {}
foreach inst [$block getInsts] {
    if {![string match spare_c*_flop_* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 220 "spare flop [$inst getName] has no clock"
    }
    lappend spare_clocks [list $inst [$net getName]]
    $pin disconnect
}
utl::info FLW 221 "[llength $spare_clocks] spare flop clocks off the root nets"

# clock gates split by location
# A gate whose registers spread along the band reached the far ones through
# a string of long-wire buffers, up to 60 ps after the rest of the tree
# (r06). Such a gate gets a copy for each group of its registers, placed
# among them, with the same clock, enable and test enable.
proc split_groups {points parts} {
    set points [lsort -real -index 1 $points]
    set centres {}
    for {set part 0} {$part < $parts} {incr part} {
        set point [lindex $points [expr {int(($part + 0.5) * [llength $points] / $parts)}]]
        lappend centres [lrange $point 1 2]
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat $parts {}]
        foreach point $points {
            lassign $point item x y
            set nearest 0
            set best 1e18
            for {set part 0} {$part < $parts} {incr part} {
                lassign [lindex $centres $part] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $part
                }
            }
            lset groups $nearest [concat [lindex $groups $nearest] [list $point]]
        }
        set centres [lmap group $groups {
            if {![llength $group]} continue
            set sx 0.0
            set sy 0.0
            foreach point $group {
                set sx [expr {$sx + [lindex $point 1]}]
                set sy [expr {$sy + [lindex $point 2]}]
            }
            list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        }]
        set parts [llength $centres]
    }
    return [lmap group $groups {if {![llength $group]} continue; set group}]
}

set units [$block getDbUnitsPerMicron]
set split_reach [expr {30 * $units}]
set split_count 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output [$gate findITerm GCLK]
    set gated_net [$output getNet]
    set points {}
    foreach iterm [$gated_net getITerms] {
        if {$iterm eq $output} continue
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < 16} continue
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {min(4, int(ceil(double($span) / (2 * $split_reach))))}]
    if {$parts < 2} continue

    set groups [split_groups $points $parts]
    set part 0
    foreach group [lrange $groups 1 end] {
        incr part
        set copy [odb::dbInst_create $block $master "[$gate getName]_part$part"]
        set net [odb::dbNet_create $block "[$gated_net getName]_part$part"]
        foreach term {CLK ENA SE} {
            [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
        }
        [$copy findITerm GCLK] connect $net
        set sx 0.0
        set sy 0.0
        foreach point $group {
            lassign $point iterm x y
            $iterm disconnect
            $iterm connect $net
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        $copy setLocation [expr {int($sx / [llength $group])}] [expr {int($sy / [llength $group])}]
        $copy setPlacementStatus PLACED
        incr split_count
    }

    # the original gate moves among its remaining registers
    set sx 0.0
    set sy 0.0
    foreach point [lindex $groups 0] {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
    }
    $gate setLocation [expr {int($sx / [llength [lindex $groups 0]])}] [expr {int($sy / [llength [lindex $groups 0]])}]
    utl::info FLW 104 [format "%s split in %d over %.0f um" [$gate getName] [llength $groups] [expr {double($span) / $units}]]
}
utl::info FLW 105 "$split_count clock gate copies"
detailed_placement

# tree
estimate_parasitics -placement
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 25 \
    -balance_levels \
    -repair_clock_nets

# The builder can leave a leaf buffer far from its cluster, and such a
# wire gave 82 ps of clock slew at TT against the 60 ps limit.
repair_clock_nets -max_wire_length 40

# Spare flops on leaf nets
# Each spare flop goes on the leaf net of its own domain, ahead of no clock
# gate, whose nearest register clock pin is nearest to it, so that a
# metal-only fix that takes the flop into use changes none of the tree's
# cells. A leaf net is one that reaches a register clock pin; it is free
# when the walk up through the tree's buffers meets the domain's root net
# and no clock gate.
proc leaf_root {net} {
    global leaf_root_of
    set name [$net getName]
    if {[info exists leaf_root_of($name)]} {
        return $leaf_root_of($name)
    }
    set leaf_root_of($name) $name
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set input [[$iterm getInst] findITerm A]
            set leaf_root_of($name) [expr {[$input getNet] eq "NULL" ? "" : [leaf_root [$input getNet]]}]
        } else {
            set leaf_root_of($name) [expr {[string match ICG* $master] ? "" : $name}]
        }
    }
    return $leaf_root_of($name)
}

set spare_roots [lsort -unique [lmap entry $spare_clocks {lindex $entry 1}]]
set leaf_sinks [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set root [leaf_root $net]
    if {$root ni $spare_roots} continue
    lassign [[$inst findITerm CLK] getAvgXY] ok x y
    dict lappend leaf_sinks $root [list $net $x $y]
}
set spare_wire 0
foreach entry $spare_clocks {
    lassign $entry inst root
    if {![dict exists $leaf_sinks $root]} {
        utl::error FLW 222 "no free leaf net below $root for [$inst getName]"
    }
    set box [$inst getBBox]
    set fx [expr {([$box xMin] + [$box xMax]) / 2}]
    set fy [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach sink [dict get $leaf_sinks $root] {
        lassign $sink net x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$inst findITerm CLK] connect $best
    set spare_wire [expr {max($spare_wire, $best_distance)}]
}
utl::info FLW 223 [format "%d spare flops on free leaf nets, the farthest %.1f um from the nearest register on its net" \
    [llength $spare_clocks] [expr {double($spare_wire) / [$block getDbUnitsPerMicron]}]]

# Free-running registers are few where the datapath is clock-gated, so
# several clusters can share one distant leaf net, whose long wire would
# break the clock slew limit. Such wires get buffers as the tree's own did.
repair_clock_nets -max_wire_length 40

set_propagated_clock [all_clocks]

# leaf balancing
source $flow_dir/clock_balance.tcl
set clock_root [[$block findBTerm clk] getNet]
estimate_parasitics -placement
utl::info FLW 170 "clk leaf groups before balancing: [clock_leaf_spread $clock_root]"
set clock_target ""
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    lassign [clock_balance_pass $clock_root $clock_pad_table 3 $clock_target] clock_target sinks padded cells
    utl::info FLW 171 [format "balancing pass %d: target %.1f ps over %d registers, %d pad cells at %d nodes" $pass $clock_target $sinks $cells $padded]
}
estimate_parasitics -placement
utl::info FLW 172 "clk leaf groups after balancing: [clock_leaf_spread $clock_root]"

estimate_parasitics -placement
write_db $build_dir/12_tree.odb

# clock arrival at a pin, rising edge, slow corner
proc arrival {pin_name side {clock clk}} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
            lappend found [$path arrival]
        }
    }
    $paths finish
    if {![llength $found]} {
        return ""
    }
    return [expr {1e12 * [tcl::mathfunc::$side {*}$found]}]
}

# mean arrival at a clock's registers
proc mean_arrival {clock} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} continue
        set late [arrival [get_full_name $pin] max $clock]
        if {$late eq ""} continue
        set total [expr {$total + $late}]
        incr count
    }
    utl::info FLW 100 [format "%s mean arrival %.1f ps over %d registers" $clock [expr {$total / $count}] $count]
    return [expr {$total / $count}]
}

# Buffers and delay buffers of the clk tree ahead of every clock gate,
# within reach of a point, with their arrival; the count nearest the aim
proc tree_drivers {x y reach low high aim {count 5}} {
    set found {}
    foreach buffer [[ord::get_db_block] getInsts] {
        if {![regexp {^(clkbuf|delaybuf)_.*_clk(_regs)?$} [$buffer getName]]} continue
        lassign [$buffer getLocation] bx by
        if {abs($bx - $x) + abs($by - $y) > $reach} continue
        set time [arrival "[$buffer getName]/Y" max]
        if {$time eq "" || $time < $low || $time > $high} continue
        lappend found [list [[$buffer findITerm Y] getNet] $time $buffer [expr {abs($time - $aim)}]]
    }

    # Trials are slow, so only those nearest the aim are tried.
    return [lrange [lsort -real -index 3 $found] 0 [expr {$count - 1}]]
}

# Hang a pin on the candidate net that brings its own arrival nearest the
# target. Each candidate is tried, since the pin's load and wire count. The
# wires of a net changed by odb get no parasitics until they are estimated
# again, and the r06 trials without that came out 60 to 90 ps early.
proc hang {iterm pin_name candidates target} {
    set best ""
    set best_error 1e9
    foreach candidate $candidates {
        set net [lindex $candidate 0]
        $iterm connect $net
        estimate_parasitics -placement
        set time [arrival $pin_name max]
        $iterm disconnect
        if {$time eq ""} continue
        set error [expr {abs($time - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
            set best_time $time
        }
    }
    if {$best eq ""} {
        utl::error FLW 101 "no clock net of the tree serves $pin_name among [llength $candidates] candidates"
    }
    $iterm connect $best
    utl::info FLW 102 [format "%s on %s, arrival %.1f ps against %.1f" $pin_name [$best getName] $best_time $target]
}

set clk_mean [mean_arrival clk]

# SRAM clocks on the register tree, ahead of their input registers
# The SRAM clock pins face each other in pairs at the top of the channels,
# far above the tree's upper levels. Each pair gets a buffer between its two
# pins, and a BUFx12 beside a tree buffer drives the long wire up to it, so
# that the tree net carries only one more input pin. The feed is tried on
# tree nets near the aim and hung where the pins come nearest the target.
# Routed, these feeds come out faster than the placement estimate: in r08 a
# lead of 50 ps here read 40 to 73 at global route and 63 to 91 at sign-off.
# The hold repair below still wants the lead, since the SRAM inputs need
# about 50 ps of hold (with 10 ps it took 1,492 hold buffers, against 895),
# so the global route stage pads each pair down to the plan's lead once
# its routed estimate shows how far each came out early.
source $flow_dir/sram_inputs.tcl
set sram_lead 35
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed_steps {BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set reach [expr {150 * [$block getDbUnitsPerMicron]}]
set names [lsort -dictionary [dict keys $srams]]
foreach {even odd} $names {
    regexp {bank\\?\[(\d+)\\?\]} $even -> bank
    set pair [expr {$bank / 2}]

    # target from the pair's input registers
    set total 0.0
    set count 0
    foreach register [lsort -unique [concat [input_registers [$block findInst $even]] [input_registers [$block findInst $odd]]]] {
        set late [arrival "$register/CLK" max]
        if {$late eq ""} continue
        set total [expr {$total + $late}]
        incr count
    }
    if {!$count} {
        utl::error FLW 106 "no clocked input register found for $even and $odd"
    }
    set target [expr {$total / $count - $sram_lead}]

    set pins [list [[$block findInst $even] findITerm $sram_clock_pin] [[$block findInst $odd] findITerm $sram_clock_pin]]
    set x 0
    set y 0
    foreach pin $pins {
        set box [$pin getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 4}]
        incr y [expr {([$box yMin] + [$box yMax]) / 4}]
    }
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$pair]
    $buffer setLocation $x [expr {$y - [$sram_buffer_master getHeight]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$pair]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }

    set feed [odb::dbInst_create $block $feed_master sram_clock_feed_$pair]
    set feed_net [odb::dbNet_create $block sram_clock_fed_$pair]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    [$buffer findITerm A] connect $feed_net
    $feed setPlacementStatus PLACED

    # Each trial moves the aim by its own error, so that the next tree net
    # tried is one whose arrival makes up for it.
    set candidates [tree_drivers $x $y $reach [expr {$target - 300}] $target $target 1000]
    set aim [expr {$target - 80}]
    set tried {}
    set early_taps {}
    set best ""
    set best_error 1e9
    for {set trial 0} {$trial < 6} {incr trial} {
        set candidate ""
        set distance 1e9
        foreach entry $candidates {
            if {[lindex $entry 2] in $tried} continue
            if {abs([lindex $entry 1] - $aim) < $distance} {
                set candidate $entry
                set distance [expr {abs([lindex $entry 1] - $aim)}]
            }
        }
        if {$candidate eq ""} break
        lassign $candidate tree_net tap_time driver
        lappend tried $driver
        $feed setLocation {*}[$driver getLocation]
        [$feed findITerm A] connect $tree_net
        estimate_parasitics -placement
        set time [arrival "$even/$sram_clock_pin" max]
        [$feed findITerm A] disconnect
        if {$time eq ""} continue
        utl::info FLW 107 [format "SRAM pair %d trial on %s: tap %.1f ps, SRAM clock %.1f ps" $pair [$tree_net getName] $tap_time $time]
        if {$time <= $target} {
            lappend early_taps $candidate $time
        }
        set error [expr {abs($time - $target)}]
        if {$error < $best_error} {
            lassign [list $candidate $error $time] best best_error best_time
        }
        set aim [expr {$tap_time + $target - $time}]
    }
    if {$best eq ""} {
        utl::error FLW 101 "no clock net of the tree serves SRAM pair $pair"
    }

    # The tree's levels are some 30 ps apart. Between them, a weaker feed on
    # the latest tap that still comes early fills the step.
    set best_master $feed_master
    if {[info exists early]} {
        unset early
    }
    foreach {candidate time} $early_taps {
        if {![info exists early] || $time > [lindex $early 1]} {
            set early [list $candidate $time]
        }
    }
    if {[info exists early]} {
        lassign [lindex $early 0] tree_net tap_time driver
        $feed setLocation {*}[$driver getLocation]
        [$feed findITerm A] connect $tree_net
        foreach name $feed_steps {
            set master [[ord::get_db] findMaster $name]
            $feed swapMaster $master
            estimate_parasitics -placement
            set time [arrival "$even/$sram_clock_pin" max]
            if {$time eq ""} continue
            utl::info FLW 107 [format "SRAM pair %d trial on %s with %s: SRAM clock %.1f ps" $pair [$tree_net getName] $name $time]
            set error [expr {abs($time - $target)}]
            if {$error < $best_error} {
                lassign [list [lindex $early 0] $error $time $master] best best_error best_time best_master
            }
        }
        [$feed findITerm A] disconnect
    }

    lassign $best tree_net time driver
    $feed swapMaster $best_master
    $feed setLocation {*}[$driver getLocation]
    [$feed findITerm A] connect $tree_net
    utl::info FLW 102 [format "SRAM pair %d on %s through %s, arrival %.1f ps against %.1f" \
        $pair [$tree_net getName] [$best_master getName] $best_time $target]
}

# Ring node's clock in test mode
# The clock mux takes clk for scan test. Fed from the port, the ring node's
# short tree would run some 250 ps ahead of the core's, and every path
# between the two would need hold delay that the functional crossings
# cannot afford. It is fed from the clk tree where the two trees end level.
set ring_mean [mean_arrival ring_clk]
set mux [$block findInst $ring_clock_mux_cell]
set mux_input [$mux findITerm A1]
lassign [$mux getLocation] x y
$mux_input disconnect
set mux_target [expr {$clk_mean - $ring_mean}]
hang $mux_input "$ring_clock_mux_cell/A1" [tree_drivers $x $y [expr {250 * [$block getDbUnitsPerMicron]}] [expr {$mux_target - 80}] [expr {$mux_target + 40}] $mux_target] $mux_target

# Scan chains by leaf net
# Stitched by location before the tree, consecutive flops often hang on
# different leaf nets, and such links took most of the hold cells (r10:
# 2,200 of 4,362).
source $flow_dir/scan_restitch.tcl


# Port budgets follow the tree
# The SDC measures the mean arrival at the registers once the tree is
# built, so it is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

# repair after the tree
# HB delay cells carry the hold repair. The platform bars them with the
# rest of the weak cells.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7*}]
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 30
detailed_placement
optimize_mirroring
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

utl::teeStringBegin
check_placement -verbose
set placement [utl::teeStringEnd]
if {[regexp {DPL-0[0-9]+.*(violation|overlap|not placed)} $placement]} {
    utl::error FLW 103 "placement is not legal"
}

write_db $build_dir/12_cts.odb
