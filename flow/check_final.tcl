# Holds the routed and filled database to the block's own targets.
# CHECK_DB names another database, CHECK_REPORT another report file.
source [file dirname [info script]]/settings.tcl
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/17_final.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/report/final_checks.txt"}]
file delete $report_file
if {![file exists $input]} {
    utl::error FLW 100 "no database at $input"
}
set timing 0
source $flow_dir/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set lines [list "database [file normalize $input]"]
puts [lindex $lines 0]

proc verdict {name ok detail} {
    global failures lines
    set line [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    puts $line
    lappend lines $line
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc listed {items} {
    return [expr {[llength $items] ? [lrange $items 0 4] : "none"}]
}

proc is_fill {master} {
    return [expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

proc is_tap {master} {
    return [string match TAPCELL* [$master getName]]
}

# utilization
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[is_fill $master]} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[is_tap $master]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set um2 [expr {double($dbu) * $dbu}]
verdict utilization [expr {$utilization >= 55.0 && $utilization <= 57.0}] \
    [format "%.1f%% (55.0 to 57.0): cells %.1f, taps %.1f, macros %.1f over core %.1f um2, fill and decap %.1f um2 left out" \
        $utilization [expr {$cell_area / $um2}] [expr {$tap_area / $um2}] [expr {$macro_area / $um2}] \
        [expr {$core_area / $um2}] [expr {$fill_area / $um2}]]

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
set rectangle [[$block getDieAreaPolygon] isRect]
set width_ok [expr {[$die dx] == round($die_width * $dbu)}]
set height_ok [expr {[$die dy] == round($die_height * $dbu)}]
verdict outline [expr {$rectangle && $width_ok && $height_ok && abs($ratio / 1.6 - 1.0) <= 0.005}] \
    [format "%s %.3f x %.3f um (settings %.3f x %.3f), %.4f to 1 (1.6 within 0.5%%)" \
        [expr {$rectangle ? "rectangle" : "polygon"}] [um [$die dx]] [um [$die dy]] $die_width $die_height $ratio]

# pin sides, and the supplies on M9
set off_edge {}
set unplaced {}
set supply_off {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {![llength $boxes]} {
            lappend supply_off $name
        }
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "M9"} {
                lappend supply_off $name
            }
            incr supply_pins
        }
        continue
    }
    switch -glob $name {
        s_axis_* { set side west }
        m_axis_* - ring_in_* - ring_out_* { set side east }
        clk - ring_clk - rst_n - ring_rst_n - scan_* - test_mode { set side south }
        default { set side none }
    }
    if {![llength $boxes]} {
        lappend unplaced $name
    }
    foreach box $boxes {
        switch $side {
            west { set ok [expr {[$box xMin] == [$die xMin]}] }
            east { set ok [expr {[$box xMax] == [$die xMax]}] }
            south { set ok [expr {[$box yMin] == [$die yMin]}] }
            none { set ok 0 }
        }
        if {!$ok} {
            lappend off_edge $name
        }
    }
}
set off_edge [lsort -unique $off_edge]
set supply_off [lsort -unique $supply_off]
verdict pin_sides [expr {![llength $off_edge] && ![llength $unplaced] && ![llength $supply_off] && $supply_pins}] \
    "ports off their edge [llength $off_edge] ([listed $off_edge]), without a pin [llength $unplaced] ([listed $unplaced]),\
 supply pins on M9 $supply_pins, supplies elsewhere [llength $supply_off] ([listed $supply_off])"

# SLVT share
set counted 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master] || [is_tap $master]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 100.0}]
verdict slvt_share [expr {$counted && $share <= 25.0}] \
    [format "%.1f%% (at most 25): %d SL of %d standard cells, which are every instance but macros, taps, fill and decap" \
        $share $slvt $counted]

# scan chains
source $flow_dir/scan_trace.tcl

set lengths {}
set broken {}
set on_chain [dict create]
set twice 0
set chain_inverters 0
set chain_buffers 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out "scan_out\[$chain\]"
    set net [expr {$port_in eq "NULL" ? "NULL" : [$port_in getNet]}]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && !$ended} {
        set stops [next_stops $net $port_out]
        if {[llength $stops] != 1} {
            break
        }
        lassign [lindex $stops 0] kind target inverters buffers
        incr chain_inverters $inverters
        incr chain_buffers $buffers
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {[dict exists $on_chain [$target getName]]} {
            incr twice
            break
        }
        dict set on_chain [$target getName] $chain
        incr length
        set last [$target getName]
        set net [[$target findITerm QN] getNet]
    }
    if {!$ended || [string match *sync_first* $last]} {
        lappend broken "chain $chain"
    }
    lappend lengths $length
}
set functional 0
set functional_on 0
set spares 0
set spares_on 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set on [dict exists $on_chain [$inst getName]]
    if {[string match spare_* [$inst getName]]} {
        incr spares
        incr spares_on $on
    } else {
        incr functional
        incr functional_on $on
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set traced [dict size $on_chain]
verdict scan [expr {![llength $broken] && !$twice && $functional_on == $functional && $spares_on == $spares && \
    $traced == $functional + $spares && $longest - $shortest <= 10}] \
    "$scan_chains chains of $shortest to $longest flops (within 10), $functional_on of $functional functional and\
 $spares_on of $spares spare SDFH flops on a chain,\
 broken or ending on a first synchronizer stage: [listed $broken],\
 flops reached twice $twice, buffers and delay cells passed $chain_buffers, inverters passed $chain_inverters"

# Routing layers. Every shape and via of a signal or clock net must stay on
# M7 or below, and only VDD and VSS may reach M8 and M9.
proc via_top {via} {
    return [[$via getTopLayer] getRoutingLevel]
}

set wired 0
set high_nets {}
set top_nets [dict create]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set top 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {!$supply} {
            incr wired
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_TECH_VIA} {
                set level [via_top [$decoder getTechVia]]
            } elseif {$op == $odb::dbWireDecoder_VIA} {
                set level [via_top [$decoder getVia]]
            } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                                  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
                set level [[$decoder getLayer] getRoutingLevel]
            } else {
                continue
            }
            set top [expr {max($top, $level)}]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set level [via_top $via]
            } else {
                set level [[$box getTechLayer] getRoutingLevel]
            }
            set top [expr {max($top, $level)}]
        }
    }
    if {$top > 7} {
        dict set top_nets [$net getName] $top
        if {!$supply} {
            lappend high_nets [$net getName]
        }
    }
}
set upper_nets [lsort [dict keys $top_nets]]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
# A database without wires passes only before routing. A final database
# must have them, or the check would pass on nothing.
set no_wires [expr {$wired == 0}]
set final [string match *final* [file tail $input]]
set layers_ok [expr {![llength $high_nets] && ![llength $high_pins] && $upper_nets eq {VDD VSS} && !($no_wires && $final)}]
set detail "$wired signal nets with wires, [llength $high_nets] above M7 ([listed $high_nets]),\
 signal pins above M7 [llength $high_pins] ([listed $high_pins]), nets on M8 or M9: [listed $upper_nets]"
if {$no_wires} {
    append detail [expr {$final ? " (a final database without wires)" : " (no wires yet, signal layers checked on pins only)"}]
}
verdict layers $layers_ok $detail

# bit slices near their scripted sites
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr {round(2.0 * $dbu)}]
set reach_y [expr {2 * $row_height}]
set sites [open $slice_sites]
set header [split [gets $sites] \t]
set name_column [lsearch -exact $header instance]
set x_column [lsearch -exact $header x_um]
set y_column [lsearch -exact $header y_um]
if {$name_column < 0 || $x_column < 0 || $y_column < 0} {
    utl::error FLW 101 "$slice_sites lacks an instance, x_um or y_um column"
}
set scripted 0
set on_site 0
set missing 0
while {[gets $sites line] >= 0} {
    set fields [split $line \t]
    incr scripted
    set inst [$block findInst [lindex $fields $name_column]]
    if {$inst eq "NULL"} {
        incr missing
        continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - round([lindex $fields $x_column] * $dbu)) <= $reach_x && abs($y - round([lindex $fields $y_column] * $dbu)) <= $reach_y} {
        incr on_site
    }
}
close $sites
set fraction [expr {$scripted ? 100.0 * $on_site / $scripted : 0.0}]
verdict bit_slices [expr {$scripted && $fraction >= 95.0}] \
    [format "%.1f%% (at least 95): %d of %d slice registers within %.2f um in y and 2 um in x, %d missing" \
        $fraction $on_site $scripted [um $reach_y] $missing]

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report

if {$failures} {
    utl::error FLW 102 "$failures final checks failed"
}
