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

# tree
# The platform's clock wire estimate is the average of every layer. The
# tree is routed on M5 and above, so we estimate with M5.
estimate_parasitics -placement
set_wire_rc -clock -layer M5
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

set_propagated_clock [all_clocks]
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

# Buffers of the clk tree ahead of every clock gate, within reach of a
# point, with their arrival
proc tree_drivers {x y reach low high aim} {
    set found {}
    foreach buffer [[ord::get_db_block] getInsts] {
        if {![regexp {^clkbuf_.*_clk(_regs)?$} [$buffer getName]]} continue
        lassign [$buffer getLocation] bx by
        if {abs($bx - $x) + abs($by - $y) > $reach} continue
        set time [arrival "[$buffer getName]/Y" max]
        if {$time eq "" || $time < $low || $time > $high} continue
        lappend found [list [[$buffer findITerm Y] getNet] $time]
    }

    # Trials are slow, so only the five nearest the aim are tried.
    set ranked [lsort -real -index 2 [lmap entry $found {list {*}$entry [expr {abs([lindex $entry 1] - $aim)}]}]]
    return [lrange $ranked 0 4]
}

# Hang a pin on the candidate net that brings its own arrival nearest the
# target. Each candidate is tried, since the pin's load and wire count.
proc hang {iterm pin_name candidates target} {
    set best ""
    set best_error 1e9
    foreach candidate $candidates {
        set net [lindex $candidate 0]
        $iterm connect $net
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
set target [expr {$clk_mean - 35}]

# SRAM clocks on the register tree, 35 ps ahead of the registers
# The SRAM clock pins face each other in pairs at the top of the channels,
# far above the tree's upper levels. Each pair gets a buffer of its own
# between the two pins, fed from the tree net that brings the pins nearest
# the target.
set sram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reach [expr {150 * [$block getDbUnitsPerMicron]}]
set names [lsort -dictionary [dict keys $srams]]
foreach {even odd} $names {
    regexp {bank\\?\[(\d+)\\?\]} $even -> bank
    set pair [expr {$bank / 2}]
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
    hang [$buffer findITerm A] "$even/$sram_clock_pin" [tree_drivers $x $y $reach [expr {$target - 150}] $target [expr {$target - 30}]] $target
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
