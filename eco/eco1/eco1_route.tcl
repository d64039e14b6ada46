# Detailed route after ECO 1
# Only the touched nets lose their wires. Loaded again, the tree's root nets
# read spacing violations at their own M1 pin access under their
# non-default rule, which their routing session accepted, and the router
# then works across the whole die (trials e1a to e1c). So the rule comes off
# the untouched root nets for the route, and their stored wires, which the
# router writes back at the default width, are put back as they were.
# ECO_ROUTE_NDR=keep, with ECO_ROUTE_ITERATIONS and ECO_ROUTE_ROUNDS,
# repeats the trials, and ECO_ROUTE_SCOPE=all routes every signal wire again
# from the guides (e1d).
source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
set input $build_dir/eco1_placed.odb
set timing 0
source $flow_dir/load.tcl
set block [ord::get_db_block]

set touched {}
set touched_file [open $build_dir/eco1_touched.txt]
foreach name [split [string trim [read $touched_file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 350 "no net $name"
    }
    dict set touched $name $net
}
close $touched_file

set scope [expr {[info exists ::env(ECO_ROUTE_SCOPE)] ? $::env(ECO_ROUTE_SCOPE) : "touched"}]
if {$scope eq "all"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
} else {
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Centre lines, vias and pins of a wire, without widths
proc wire_shape {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            0 - 1 - 2 - 3 {lappend items [list path [[$decoder getLayer] getName]]}
            4 - 5 {lappend items [$decoder getPoint]}
            6 {lappend items [[$decoder getVia] getName]}
            7 {lappend items [[$decoder getTechVia] getName]}
            8 {lappend items rect}
            9 {lappend items [list iterm [[$decoder getITerm] getId]]}
        }
    }
    return $items
}

# Root nets off their rule
set ndr_scope [expr {[info exists ::env(ECO_ROUTE_NDR)] ? $::env(ECO_ROUTE_NDR) : "untouched"}]
set suspended {}
if {$scope eq "touched" && $ndr_scope eq "untouched"} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
        set kept [odb::dbWire_create $net 1]
        $kept append [$net getWire]
        lappend suspended $net $rule [wire_shape [$net getWire]]
        $net setNonDefaultRule NULL
    }
    utl::info FLW 357 "non-default rule off [expr {[llength $suspended] / 3}] untouched nets for the route"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set last_iteration [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : -1}]
set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 1}]

proc route_once {} {
    global build_dir last_iteration block touched
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set options [list -output_drc $build_dir/report/eco1_drc.rpt -verbose 1]
        if {$last_iteration >= 0} {
            lappend options -droute_end_iter $last_iteration
        }
        set failed [catch {detailed_route {*}$options} message]
        set routing_log [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt > 5 || ![regexp {Pin (\S+) does not have access point} $routing_log -> pin_name]} {
            utl::error FLW 351 "ECO routing failed: $message"
        }
        regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
        set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
        utl::warn FLW 352 "no access point on $pin_name, net [$net getName] routed again"
        dict set touched [$net getName] $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Violations that involve a touched net
proc own_violations {} {
    global build_dir touched scope
    set drc_file [open $build_dir/report/eco1_drc.rpt]
    set entries [regexp -all -inline {violation type: [^\n]*\n\s*srcs:[^\n]*} [read $drc_file]]
    close $drc_file
    set own {}
    foreach entry $entries {
        set nets [lmap source [regexp -all -inline {net:\S+} $entry] {string range $source 4 end}]
        foreach name $nets {
            if {$scope eq "all" || [dict exists $touched $name]} {
                lappend own [list [regsub -all {\s+} $entry { }] $nets]
                break
            }
        }
    }
    return [list [llength $entries] $own]
}

# Each round routes again every net of a violation on a touched net
for {set round 1} {1} {incr round} {
    route_once
    lassign [own_violations] count own
    utl::info FLW 354 "round $round: $count violations in the router's report, [llength $own] of them on touched nets"
    if {![llength $own] || $round >= $rounds} break
    foreach entry $own {
        foreach name [lindex $entry 1] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched $name $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
foreach entry $own {
    utl::warn FLW 353 "violation on a touched net: [lindex $entry 0]"
}
if {[llength $own]} {
    utl::error FLW 355 "[llength $own] violations on touched nets"
}
if {$count} {
    utl::error FLW 359 "$count violations left on nets that the ECO did not touch"
}

# Root nets back as they were
# A root net that the router moved would keep wires without its spacing.
foreach {net rule shape} $suspended {
    $net setNonDefaultRule $rule
    set kept [$net getGlobalWire]
    if {[wire_shape [$net getWire]] ne $shape} {
        utl::error FLW 358 "root net [$net getName] was routed again without its rule"
    }
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $kept
    odb::dbWire_destroy $kept
}

# Nets whose wires changed
set before {}
set signature_file [open $build_dir/eco1_wires_before.tsv]
foreach line [split [string trim [read $signature_file]] "\n"] {
    lassign [split $line "\t"] name length entries
    dict set before $name "$length $entries"
}
close $signature_file
set changed 0
set untouched_changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set name [$net getName]
    set now [expr {$wire eq "NULL" ? "" : "[$wire length] [$wire count]"}]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        incr changed
        if {![dict exists $touched $name]} {
            lappend untouched_changed $name
        }
    }
}
utl::info FLW 356 "$changed nets with changed wires, [llength $untouched_changed] of them not touched by the ECO"
set summary [open $build_dir/report/eco1_route.txt w]
puts $summary "violations_in_report $count"
puts $summary "violations_on_touched_nets [llength $own]"
puts $summary "nets_changed $changed"
puts $summary "untouched_nets_changed [llength $untouched_changed] [lrange $untouched_changed 0 49]"
close $summary

write_db $build_dir/15_routed.odb
