# Hold cells that the final timing no longer needs
# REPORT_DB names the database, the final one by default, REPORT_SPEF its
# parasitics, the SPEF beside it, and REPORT_DIR the report folder. Hold
# cells and their classes are those of report_hold_cells.tcl.
source [file dirname [info script]]/settings.tcl
set input [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build_dir/17_final.odb"}]
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "[file rootname $input].spef"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/report"}]
set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
set_thread_count 4

set sdc_file $flow_dir/srsa_$mode.sdc
set timing 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]

# hold cells
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]] && ![string match HB* [[$inst getMaster] getName]]} continue
    if {[string match clock_pad_* [$inst getName]]} continue
    lappend held $inst
}
if {![llength $held]} {
    utl::error FLW 180 "no hold cells in $input"
}

read_spef -corner fast $spef
sta::find_requireds

# room of each cell at the fast corner
# The room is the worst of hold slack at the output less the delay of the
# arc that ends in the same transition. The delay is taken before the early
# derate, which errs on the safe side. Slack is read from the paths of the
# fast scene only, since the slow one has no parasitics here.
set fast [sta::find_scene fast]
set unconstrained 1e6
set timings {}
foreach inst $held {
    set name [$inst getName]
    set in_pin ""
    set out_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set in_pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
        } elseif {[$iterm isOutputSignal]} {
            set out_pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
        }
    }
    set out_vertex [lindex [$out_pin vertices] 0]

    set timed 0
    foreach transition {rise fall} {
        set slack($transition) $unconstrained
        set paths [$out_vertex path_iterator $transition min]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] ne "fast"} continue
            set timed 1
            set slack($transition) [expr {min($slack($transition), [sta::time_sta_ui [$path slack]])}]
        }
        $paths finish
    }

    set room $unconstrained
    set delay 0.0
    set edges [[lindex [$in_pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge to_pin] ne $out_pin} continue
        foreach arc [$edge timing_arcs] {
            set arc_delay [sta::time_sta_ui [$edge arc_delay $arc $fast min]]
            set delay [expr {max($delay, $arc_delay)}]
            set room [expr {min($room, $slack([$arc to_edge_name]) - $arc_delay)}]
        }
    }
    $edges finish
    if {$delay == 0.0} {
        utl::error FLW 181 "$name has no delay at the fast corner"
    }
    lappend timings [list $name $room $delay $timed]
}

# The port budgets of each mode refer to a register's clock pin, and
# OpenSTA crashes some time after such a delay is removed. So the shift mode
# is timed in a session of its own, which hands its rooms back in a table.
if {$mode eq "shift"} {
    set table [open $::env(REPORT_TABLE) w]
    puts $table [join $timings \n]
    close $table
    exit
}
utl::info FLW 182 "timed [llength $held] hold cells in func"

file mkdir $report_dir
set db_name [file rootname [file tail $input]]
set table_file $report_dir/hold_surplus_${db_name}_shift.tsv
file delete $table_file
set ::env(REPORT_MODE) shift
set ::env(REPORT_TABLE) $table_file
if {[catch {exec openroad -no_init -exit -threads [ord::thread_count] $flow_dir/report_hold_surplus.tcl >@ stdout 2>@ stderr}] ||
    ![file exists $table_file]} {
    utl::error FLW 183 "the shift mode session failed"
}
unset ::env(REPORT_MODE) ::env(REPORT_TABLE)

# rooms of both modes
# A cell may have no hold path in one mode, as the reset delay cells in
# func, but it must have one in the other.
set untimed(func) 0
set untimed(shift) 0
foreach entry $timings {
    lassign $entry name room delay timed
    set room_of(func,$name) $room
    set delay_of($name) $delay
    set timed_in($name) $timed
    incr untimed(func) [expr {!$timed}]
}
set table [open $table_file]
foreach line [split [string trim [read $table]] \n] {
    lassign $line name room delay timed
    set room_of(shift,$name) $room
    set delay_of($name) [expr {max($delay_of($name), $delay)}]
    incr timed_in($name) $timed
    incr untimed(shift) [expr {!$timed}]
}
close $table
file delete $table_file
foreach entry $timings {
    set name [lindex $entry 0]
    if {![info exists room_of(shift,$name)]} {
        utl::error FLW 184 "$name is missing from the shift mode's table"
    }
    if {!$timed_in($name)} {
        utl::error FLW 185 "$name has no hold path at the fast corner in either mode"
    }
    set room_of($name) [expr {min($room_of(func,$name), $room_of(shift,$name))}]
}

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

# classes reached from a net, through combinational cells
interp recursionlimit {} 100000
proc reach {net} {
    global reach_of ring
    set name [$net getName]
    if {[info exists reach_of($name)]} {
        return $reach_of($name)
    }
    set reach_of($name) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        lappend found [expr {[string match ring_* [$bterm getName]] ? "ring" : "register"}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend found sram
        } elseif {[$master isSequential]} {
            set scan [expr {[[$iterm getMTerm] getName] eq "SI"}]
            if {[dict exists $ring [$inst getName]]} {
                lappend found [expr {$scan ? "ring_scan" : "ring"}]
            } elseif {$scan} {
                lappend found scan
            } else {
                lappend found register
            }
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

# hold cells behind a net, through combinational cells
proc behind {net} {
    global behind_of room_of
    set name [$net getName]
    if {[info exists behind_of($name)]} {
        return $behind_of($name)
    }
    set behind_of($name) {}
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        if {[info exists room_of([$inst getName])]} {
            lappend found [$inst getName]
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[behind [$out getNet]]
            }
        }
    }
    set behind_of($name) [lsort -unique $found]
    return $behind_of($name)
}

# class and neighbours of each cell
set units [$block getDbUnitsPerMicron]
set classes {ring ring_scan sram scan register}
foreach class [concat $classes none] {
    foreach count {cells surplus greedy} {
        set number($count,$class) 0
        set area($count,$class) 0.0
    }
}
foreach inst $held {
    set name [$inst getName]
    set master [$inst getMaster]
    set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set found [expr {[$out getNet] eq "NULL" ? {} : [reach [$out getNet]]}]
    set class_of($name) none
    foreach candidate $classes {
        if {$candidate in $found} {
            set class_of($name) $candidate
            break
        }
    }
    set area_of($name) [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set neighbours($name) [expr {[$out getNet] eq "NULL" ? {} : [behind [$out getNet]]}]
    foreach other $neighbours($name) {
        lappend neighbours($other) $name
    }
}

# surplus cells, each alone
# The margin is the one that the global route stages repair hold to.
set margin 15.0
set func_alone 0
set shift_alone 0
foreach name [array names class_of] {
    set class $class_of($name)
    incr number(cells,$class)
    set area(cells,$class) [expr {$area(cells,$class) + $area_of($name)}]
    if {$room_of(func,$name) >= $margin} {
        incr func_alone
    }
    if {$room_of(shift,$name) >= $margin} {
        incr shift_alone
    }
    if {$room_of($name) >= $margin} {
        incr number(surplus,$class)
        set area(surplus,$class) [expr {$area(surplus,$class) + $area_of($name)}]
    }
}

# surplus cells, taken together
# Cells are taken by room, largest first. A cell taken costs every hold cell
# before or behind it on a path its delay, even where that cell's worst path
# runs elsewhere, so the count errs low.
set ranked [lsort -real -decreasing -index 1 [lmap name [lsort [array names class_of]] {list $name $room_of($name)}]]
foreach name [array names class_of] {
    set lost($name) 0.0
}
foreach entry $ranked {
    lassign $entry name room
    if {$room - $lost($name) < $margin} continue
    set class $class_of($name)
    incr number(greedy,$class)
    set area(greedy,$class) [expr {$area(greedy,$class) + $area_of($name)}]
    foreach other [lsort -unique $neighbours($name)] {
        set lost($other) [expr {$lost($other) + $delay_of($name)}]
    }
}

# report
set class_names {ring "ring node, data" ring_scan "ring node, SI" sram "SRAM inputs" scan "scan links (SI)"
    register "register to register"}
set report_file $report_dir/hold_surplus_$db_name.txt
set out [open $report_file w]
puts $out "# hold cells that keep $margin ps of hold slack without their own delay, fast corner, func and shift, [file tail $input], [file tail $spef]"
puts $out [format "%-22s %7s %10s %8s %10s %8s %10s" class cells "area um2" surplus "area um2" greedy "area um2"]
foreach count {cells surplus greedy} {
    set total_number($count) 0
    set total_area($count) 0.0
}
foreach class [concat $classes none] {
    if {$class eq "none" && !$number(cells,none)} continue
    set row [list [expr {$class eq "none" ? "no endpoint" : [dict get $class_names $class]}]]
    foreach count {cells surplus greedy} {
        lappend row $number($count,$class) $area($count,$class)
        incr total_number($count) $number($count,$class)
        set total_area($count) [expr {$total_area($count) + $area($count,$class)}]
    }
    puts $out [format "%-22s %7d %10.2f %8d %10.2f %8d %10.2f" {*}$row]
}
puts $out [format "%-22s %7d %10.2f %8d %10.2f %8d %10.2f" total \
    $total_number(cells) $total_area(cells) $total_number(surplus) $total_area(surplus) \
    $total_number(greedy) $total_area(greedy)]
puts $out "own delay: the input to output arc at FF before the early derate; the greedy count takes the larger of rise and fall"
puts $out "surplus: each cell alone; $func_alone would be surplus in func alone, $shift_alone in shift alone"
puts $out "no hold path: $untimed(func) cells in func, $untimed(shift) in shift"
puts $out "greedy: cells taken by room, largest first; each one taken costs every hold cell before or behind it on a path its delay"
close $out
puts [exec cat $report_file]
