# Hold cells by the endpoints they serve
# REPORT_DB names the database; the default is the final one. A hold cell is
# an instance that repair_timing -hold named hold<n>, whatever its cell is
# now, or any HB delay cell under another name (the reset delay cells of the
# shift stage) but the clock pads and the spare cells. Each is put in the
# first class its fanout reaches, in this order: the ring node's data inputs
# (registers behind the ring clock mux, ring ports), the ring node's SI
# pins, the SRAM inputs, the other SI pins, other registers and ports.
source [file dirname [info script]]/settings.tcl
set input [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build_dir/17_final.odb"}]
set timing 1
set ::clock_tree_built 1
source $flow_dir/load.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set classes {ring ring_scan sram scan register}
set class_names {ring "ring node, data" ring_scan "ring node, SI" sram "SRAM inputs" scan "scan links (SI)"
    register "register to register"}

# ring node's registers and clock gates
set ring {}
set mux [$block findInst u_clock_mux_ring.u_mux]
set queue [list [[$mux findITerm Y] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            dict set ring [$inst getName] 1
            lappend queue [[$inst findITerm GCLK] getNet]
        } elseif {[$master isSequential] || [$master isBlock]} {
            dict set ring [$inst getName] 1
        } else {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
}

# endpoints reached from a net, through combinational cells
interp recursionlimit {} 100000
proc reach {net} {
    global reach_of ring class_of
    set name [$net getName]
    if {[info exists reach_of($name)]} {
        return $reach_of($name)
    }
    set reach_of($name) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set pin [$bterm getName]
        set class_of($pin) [expr {[string match ring_* $pin] ? "ring" : "register"}]
        lappend found $pin
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            set class_of($pin) sram
            lappend found $pin
        } elseif {[$master isSequential]} {
            set scan [expr {[[$iterm getMTerm] getName] eq "SI"}]
            if {[dict exists $ring [$inst getName]]} {
                set class_of($pin) [expr {$scan ? "ring_scan" : "ring"}]
            } elseif {$scan} {
                set class_of($pin) scan
            } else {
                set class_of($pin) register
            }
            lappend found $pin
        } else {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[reach [$out getNet]]
                }
            }
        }
    }
    set reach_of($name) [lsort -unique $found]
    return $reach_of($name)
}

# hold cells
foreach class [concat $classes none] {
    set count($class) 0
    set area($class) 0.0
    set leak(slow,$class) 0.0
    set leak(fast,$class) 0.0
}
foreach class $classes {
    set serving($class) 0
}
set scan_and_register 0
set register_only 0
set mixed 0
set held {}
set standard 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        incr standard
    }
    if {![regexp {^hold[0-9]+$} [$inst getName]] && ![string match HB* $cell]} continue
    if {[string match clock_pad_* [$inst getName]] || [string match spare_* [$inst getName]]} continue
    dict incr masters $cell
    set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set endpoints [expr {[$out getNet] eq "NULL" ? {} : [reach [$out getNet]]}]
    set found [lsort -unique [lmap pin $endpoints {set class_of($pin)}]]
    set class none
    foreach candidate $classes {
        if {$candidate in $found} {
            set class $candidate
            break
        }
    }
    if {[llength $found] > 1} {
        incr mixed
    }
    incr count($class)
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    lappend held [list [$inst getName] $class]

    foreach candidate $found {
        incr serving($candidate)
    }
    if {"scan" in $found && "register" in $found} {
        incr scan_and_register
    }
    if {$found eq "register"} {
        incr register_only
    }
    foreach pin $endpoints {
        lappend cells_on($pin) [$inst getName]
        incr first_match($pin,$class)
    }
}

# leakage from the Liberty of each corner
# The power engine starts over whenever the corner changes, so each corner
# takes its own pass.
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach entry $held {
        lassign $entry name class
        set power [sta::instance_power [sta::find_instance $name] $scene]
        set leak($corner,$class) [expr {$leak($corner,$class) + [lindex $power 2]}]
    }
}

# report
file mkdir $build_dir/report
set out [open $build_dir/report/hold_cells_[file rootname [file tail $input]].txt w]
puts $out "# hold cells by the endpoints they serve, [file tail $input]"
puts $out [format "%-22s %7s %10s %16s %16s" class cells "area um2" "leakage SS nW" "leakage FF nW"]
set total 0
set total_area 0.0
set total_slow 0.0
set total_fast 0.0
foreach class [concat $classes none] {
    if {$class eq "none" && !$count(none)} continue
    set name [expr {$class eq "none" ? "no endpoint" : [dict get $class_names $class]}]
    puts $out [format "%-22s %7d %10.2f %16.2f %16.2f" $name $count($class) $area($class) \
        [expr {$leak(slow,$class) * 1e9}] [expr {$leak(fast,$class) * 1e9}]]
    incr total $count($class)
    set total_area [expr {$total_area + $area($class)}]
    set total_slow [expr {$total_slow + $leak(slow,$class)}]
    set total_fast [expr {$total_fast + $leak(fast,$class)}]
}
puts $out [format "%-22s %7d %10.2f %16.2f %16.2f" total $total $total_area [expr {$total_slow * 1e9}] [expr {$total_fast * 1e9}]]
puts $out [format "%.1f%% of %d standard cells; %d cells reach more than one class" [expr {100.0 * $total / $standard}] $standard $mixed]
puts $out "cells: [join [lmap {cell n} $masters {list $cell $n}] {, }]"

# A cell that also serves an SI pin stays in the scan class above, whatever
# else it drives. This table counts it under each class it reaches.
puts $out ""
puts $out "# hold cells counted under every class they reach"
puts $out [format "%-36s %7s" class cells]
foreach class $classes {
    puts $out [format "%-36s %7d" [dict get $class_names $class] $serving($class)]
}
puts $out [format "%-36s %7d" "scan links and register to register" $scan_and_register]
puts $out [format "%-36s %7d" "register to register only" $register_only]
close $out
puts [exec cat $build_dir/report/hold_cells_[file rootname [file tail $input]].txt]

# endpoints behind hold cells
set endpoint_file $build_dir/report/hold_endpoints_[file rootname [file tail $input]].txt
set out [open $endpoint_file w]
puts $out "# endpoints with hold cells in their fan-in, [file tail $input]"
puts $out "# cells: hold cells through which the endpoint's data passes; then those cells by their class in the"
puts $out "# first table (ring, ring_scan, sram, scan, register), and their names"
puts $out [format "%-60s %-9s %5s %5s %5s %5s %5s %5s  %s" endpoint class cells ring r_scan sram scan reg names]
set endpoint_order {}
foreach pin [array names cells_on] {
    lappend endpoint_order [list [lsearch $classes $class_of($pin)] $pin]
}
foreach entry [lsort -integer -index 0 [lsort -index 1 $endpoint_order]] {
    set pin [lindex $entry 1]
    set row [format "%-60s %-9s %5d" $pin $class_of($pin) [llength $cells_on($pin)]]
    foreach class $classes {
        append row [format " %5d" [expr {[info exists first_match($pin,$class)] ? $first_match($pin,$class) : 0}]]
    }
    puts $out "$row  [join $cells_on($pin) ,]"
}
close $out
puts "[array size cells_on] endpoints written to $endpoint_file"

# limits from the environment
# The report is written first, so a failed check still leaves it to read.
set over {}
foreach {variable figure label} [list HOLD_CELLS_MAX_TOTAL $total "hold cells" HOLD_CELLS_MAX_SCAN $count(scan) "hold cells on scan links (SI)"] {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} continue
    set limit $::env($variable)
    if {![string is integer -strict $limit]} {
        utl::error FLW 210 "$variable is $limit, not a cell count"
    }
    if {$figure > $limit} {
        lappend over "$figure $label, limit $limit"
    } else {
        puts "$label: $figure, limit $limit"
    }
}
if {[llength $over]} {
    utl::error FLW 211 "[file tail $input]: [join $over {; }]"
}
