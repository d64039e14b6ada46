# Holds a placed database and the flow's settings to the floorplan and scan
# targets. CHECK_DB names another database than the detail-placed one.
source [file dirname [info script]]/settings.tcl
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/11_placed.odb"}]
set timing 0
source $flow_dir/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
    global failures
    puts [format "%-5s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 1.6) <= 0.02 && [um [$die dx]] == $die_width && [um [$die dy]] == $die_height}] \
    [format "%.3f x %.3f um, %.3f to 1" [um [$die dx]] [um [$die dy]] $ratio]

# Utilization as the specification counts it: cells and taps plus macros,
# over the core. The 56% target holds for the routed block, which grows by
# the tree, hold buffers and repair, so a placed block must stay below it.
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {$utilization >= 40 && $utilization <= 56}] [format "%.1f%% (placed, at most 56)" $utilization]

# macros: one row flush with the core top, even banks mirrored
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
        lappend macros [list $bank $inst]
    }
}
set macros [lsort -integer -index 0 $macros]
set row_ok [expr {[llength $macros] == 8}]
set orient_ok $row_ok
set last_x -1
foreach entry $macros {
    lassign $entry bank inst
    set box [$inst getBBox]
    set expected [expr {$bank % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
        set orient_ok 0
    }
    if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] > $dbu || [$box xMin] <= $last_x} {
        set row_ok 0
    }
    set last_x [$box xMin]
}
verdict macro_orient $orient_ok "banks 0 to 7 alternate MY and R0"
verdict macro_row $row_ok "one row, west to east by bank, within 1 um of the core top"

# keep-outs: no cell within the pin-edge and south keep-outs of a macro
set intruders 0
foreach entry $macros {
    set box [[lindex $entry 1] getBBox]
    set keep_x [expr {round($pin_keepout * $dbu)}]
    set keep_y [expr {round($macro_keepout_south * $dbu)}]
    set zone [list [expr {[$box xMin] - $keep_x}] [expr {[$box yMin] - $keep_y}] [expr {[$box xMax] + $keep_x}] [$box yMax]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [lindex $zone 2] && [$cell xMax] > [lindex $zone 0] && [$cell yMin] < [lindex $zone 3] && [$cell yMax] > [lindex $zone 1]} {
            incr intruders
        }
    }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells in the macro keep-outs"

# pin sides and layers; the supplies have their pins on the M9 straps
set wrong {}
set high {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "M9"} {
                    lappend wrong $name
                }
                incr supply_pins
            }
        }
        continue
    }
    switch -glob $name {
        s_axis_*  { set side west }
        m_axis_*  { set side east }
        ring_in_* - ring_out_* { set side east }
        default   { set side south }
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            switch $side {
                west  { set ok [expr {[$shape xMin] == [$die xMin]}] }
                east  { set ok [expr {[$shape xMax] == [$die xMax]}] }
                south { set ok [expr {[$shape yMin] == [$die yMin]}] }
            }
            if {!$ok} {
                lappend wrong $name
            }
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                lappend high $name
            }
        }
    }
}
verdict pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? "off their edge: [lrange $wrong 0 9]" : "every port on its edge"}]

# routing layers: signals on M1 to M7, supplies alone above
verdict layers [expr {$max_routing_layer eq "M7" && ![llength $high] && $supply_pins}] \
    "top signal layer $max_routing_layer, signal pins above M7: [llength $high], supply pins on M9: $supply_pins"

# scan chains, traced from scan_in to scan_out
source $flow_dir/scan_trace.tcl
set lengths {}
set chain_ok 1
set on_chains 0
set on_chain [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL"} {
        set stops [next_stops $net "scan_out\[$chain\]"]
        if {[llength $stops] != 1} break
        lassign [lindex $stops 0] kind target
        if {$kind eq "port"} {
            set ended 1
            break
        }
        incr length
        set last [$target getName]
        dict set on_chain $last 1
        set net [[$target findITerm QN] getNet]
        if {$length > 100000} break
    }
    if {!$ended || [string match *sync_first* $last]} {
        set chain_ok 0
    }
    lappend lengths $length
    incr on_chains $length
}
# Spare flops stand on the chains like the functional ones, so that a fix
# that takes one into use needs no new scan links.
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
verdict chains [expr {$chain_ok && $functional_on == $functional && $spares_on == $spares && \
    $on_chains == $functional + $spares}] \
    "16 chains of $on_chains flops, $functional_on of $functional functional and $spares_on of $spares spare scan flops"
verdict chain_balance [expr {$longest - $shortest <= 10}] "lengths $shortest to $longest"

if {$failures} {
    utl::error FLW 90 "$failures floorplan or scan checks failed"
}
