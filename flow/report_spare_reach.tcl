# Setup slack at SS of the search, report and ring node registers, and how
# far a fix through two spare gates can detour on it.
# REPORT_DB names the database, the final one by default, REPORT_SPEF its
# slow parasitics, sign-off's by default, and REPORT_FILE the report.
# REACH_LIST_BELOW lists the endpoints under that slack in ps.
source [file dirname [info script]]/settings.tcl
set input [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build_dir/17_final.odb"}]
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "$root_dir/build/signoff/srsa/parasitics/SS.spef"}]
set report_file [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "$build_dir/report/spare_reach.txt"}]
set list_below [expr {[info exists ::env(REACH_LIST_BELOW)] ? $::env(REACH_LIST_BELOW) : 150.0}]
set_thread_count 4

# units and the detour
set units {u_search u_report u_ring}
set detour_gates {NAND2xp5_ASAP7_75t_L NAND2xp5_ASAP7_75t_L}
set detour_sink SDFHx1_ASAP7_75t_L
set detour_driver BUFx4_ASAP7_75t_R
set reach_step 1.0

foreach file [list $input $spef] {
    if {![file exists $file]} {
        utl::error FLW 190 "no file $file"
    }
}
set timing 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
sta::find_requireds

set block [ord::get_db_block]
set db [ord::get_db]
set slow [sta::find_scene slow]
set lines [list "database [file normalize $input]" "parasitics [file normalize $spef]" \
    "setup slack at SS in func, ps, propagated clocks, with the OCV derates of the constraints"]

proc note {line} {
    global lines
    puts $line
    lappend lines $line
}

# Worst setup slack of a pin over the paths of the slow scene, since the
# fast one has no parasitics here.
proc slow_slack {pin} {
    set worst ""
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[lindex [$path tag] 1] ne "slow"} continue
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            $paths finish
        }
    }
    return $worst
}

# nearest rank
proc rank {sorted fraction} {
    set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
    return [lindex $sorted $index]
}

# endpoints
set endpoints [dict create]
foreach unit $units {
    dict set endpoints $unit {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $units} continue
    set pin [sta::find_pin "[$inst getName]/D"]
    if {$pin eq "" || $pin eq "NULL"} continue
    set slack [slow_slack $pin]
    if {$slack eq "" || $slack >= 1e6} {
        utl::error FLW 191 "[$inst getName]/D has no setup check at SS"
    }
    dict lappend endpoints $unit [list [$inst getName] $slack]
}
set statistics [dict create]
foreach unit $units {
    set slacks [lsort -real [lmap endpoint [dict get $endpoints $unit] {lindex $endpoint 1}]]
    if {![llength $slacks]} {
        utl::error FLW 192 "no register D pins in $unit"
    }
    dict set statistics $unit [list [llength $slacks] [lindex $slacks 0] [rank $slacks 0.1] [rank $slacks 0.5]]
}

# Detour delay. Two spare gates in one cluster, each driving a wire of the
# detour's one-way length: the first into the second, the second back to a
# register's D pin. Gate delays come from OpenSTA at SS with the wire's
# capacitance as load; the wires add their Elmore delay with the platform's
# signal RC and the late net derate. The chain is made after the slacks are
# read and the database is not written.
set resistance [expr {[est::wire_signal_resistance [sta::cmd_scene]] * 1e-6 / 1e3}]
set capacitance [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e-6 * 1e15}]
set net_derate 1.05

set in_net [odb::dbNet_create $block reach_probe_in]
set port [odb::dbBTerm_create $in_net reach_probe_in]
$port setIoType INPUT
set net $in_net
set gates {}
foreach master_name $detour_gates {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 193 "no master $master_name"
    }
    set gate [odb::dbInst_create $block $master reach_probe_[llength $gates]]
    [$gate findITerm A] connect $net
    set net [odb::dbNet_create $block reach_probe_net_[llength $gates]]
    [$gate findITerm Y] connect $net
    lappend gates $gate
}
set sink [odb::dbInst_create $block [$db findMaster $detour_sink] reach_probe_sink]
[$sink findITerm D] connect $net
set_driving_cell -lib_cell $detour_driver -pin Y [get_ports reach_probe_in]
set_input_delay 0 -clock clk [get_ports reach_probe_in]

set gate_input [sta::find_pin reach_probe_0/A]
set gate_output [sta::find_pin reach_probe_[expr {[llength $gates] - 1}]/Y]
set sink_pin [sta::find_pin reach_probe_sink/D]
set gate_pin_cap [get_property [get_lib_pins *_SS_*/[lindex $detour_gates end]/A] capacitance]
set sink_pin_cap [get_property [get_lib_pins *_SS_*/$detour_sink/D] capacitance]

proc arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc detour {length} {
    global gates resistance capacitance net_derate gate_input gate_output gate_pin_cap sink_pin_cap
    set wire_cap [expr {$capacitance * $length}]
    foreach gate $gates {
        set_load $wire_cap [get_nets [[[$gate findITerm Y] getNet] getName]]
    }
    set gate_delay [expr {[arrival $gate_output] - [arrival $gate_input]}]
    set wire_delay 0.0
    foreach load [lrepeat [expr {[llength $gates] - 1}] $gate_pin_cap] {
        set wire_delay [expr {$wire_delay + $resistance * $length * ($wire_cap / 2.0 + $load)}]
    }
    set wire_delay [expr {$wire_delay + $resistance * $length * ($wire_cap / 2.0 + $sink_pin_cap)}]
    return [list [expr {$gate_delay + $net_derate * $wire_delay}] $gate_delay [expr {$net_derate * $wire_delay}]]
}

proc reach {slack} {
    global reach_step longest
    if {[lindex [detour 0.0] 0] > $slack} {
        return none
    }
    set length 0.0
    while {$length + $reach_step <= $longest && [lindex [detour [expr {$length + $reach_step}]] 0] <= $slack} {
        set length [expr {$length + $reach_step}]
    }
    return [expr {$length + $reach_step > $longest ? "die" : [format %.0f $length]}]
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set longest [expr {double([$die dx] + [$die dy]) / $dbu}]
set threshold [lindex [detour 0.0] 0]
if {$threshold <= 0.0} {
    utl::error FLW 194 "no delay through the spare gates"
}

note ""
note [format "detour through %s, input from %s, into %s D; wire %.4f kohm/um, %.4f fF/um" \
    [join $detour_gates " then "] $detour_driver $detour_sink $resistance $capacitance]
note [format "%8s %8s %8s %8s" one_way_um gates_ps wires_ps total_ps]
foreach length {0 10 20 30 40 50 75 100 150 200} {
    lassign [detour $length] total gate_delay wire_delay
    note [format "%8d %8.1f %8.1f %8.1f" $length $gate_delay $wire_delay $total]
}

note ""
note [format "without detour the two gates need %.1f ps of slack" $threshold]
note [format "%-9s %6s %8s %8s %8s %10s %10s %12s" unit count min p10 median reach_p10 reach_median below_gates]
foreach unit $units {
    lassign [dict get $statistics $unit] count minimum tenth median
    set below 0
    foreach endpoint [dict get $endpoints $unit] {
        if {[lindex $endpoint 1] < $threshold} {
            incr below
        }
    }
    note [format "%-9s %6d %8.1f %8.1f %8.1f %10s %10s %12d" \
        $unit $count $minimum $tenth $median [reach $tenth] [reach $median] $below]
}
note "reach: longest one-way distance to the spare cluster in um (the wire is twice that), die when the whole die"

note ""
note [format "endpoints under %.0f ps" $list_below]
foreach unit $units {
    foreach endpoint [lsort -real -index 1 [dict get $endpoints $unit]] {
        lassign $endpoint name slack
        if {$slack >= $list_below} break
        note [format "%-9s %8.1f %s%s" $unit $slack $name [expr {$slack < $threshold ? "  (under the two gates)" : ""}]]
    }
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
