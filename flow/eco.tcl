# ECO on the routed database, one mode a session
# Extracted parasitics show what routing left. Where setup or hold misses,
# the cells are repaired in place, the global routes follow, and the
# detailed route runs again from them. With nothing to repair the database
# passes on unchanged. The functional pass runs first (ECO_MODE=func,
# 15_routed to 16_eco_func), then scan shift (ECO_MODE=shift, on to
# 16_eco), whose hold the functional repair does not see.
source [file dirname [info script]]/settings.tcl
set mode $::env(ECO_MODE)
lassign [dict get {func {15_routed 16_eco_func} shift {16_eco_func 16_eco}} $mode] source_name result_name
set input $build_dir/$source_name.odb
set timing 1
set ::clock_tree_built 1
if {$mode eq "shift"} {
    set sdc_file $flow_dir/srsa_shift.sdc
}
source $flow_dir/load.tcl
source $flow_dir/groute_end.tcl

set_dont_use [get_lib_cells $dont_use_cells]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7*}]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics from a database on disk, read into this session
proc extract {name} {
    global flow_dir build_dir
    set ::env(EXTRACT_DB) $build_dir/$name.odb
    set ::env(EXTRACT_SPEF) $build_dir/$name.spef
    exec openroad -no_init -exit -threads [ord::thread_count] $flow_dir/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner slow $build_dir/$name.spef
    read_spef -corner fast $build_dir/$name.spef
}

extract $source_name
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set hold_fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
utl::info FLW 140 [format "$mode, routed: setup %.1f ps, hold %.1f ps (%.1f at FF)" [expr {1e12 * $setup}] [expr {1e12 * $hold}] $hold_fast]

# Hold is repaired to 8 ps at either corner. The goal is release 1.0's FF
# hold slack of 5.6 ps, and this stage's extraction read the same worst FF
# hold as sign-off in r10 and c3 (5.6 and 4.0 ps); the 2.4 ps above the
# goal cover a difference between the two that those runs did not show.
# The setup kept is the 13.2 ps of release 1.0 plus the 4.3 ps that r10's
# func setup lost from this stage to sign-off, and the functional repair
# brings every endpoint up to it.
set hold_margin 8
set kept_setup 18

# One round: the repair on the extracted parasitics, the placement of the
# new and resized cells, and the route of the nets that they touch. It
# returns the number of nets with new guides.
proc eco_round {round} {
    global block mode hold_margin kept_setup min_routing_layer max_routing_layer build_dir
    # cells and their places before the repair
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    # Hold is timed on the extracted parasitics before the incremental
    # route puts estimates in their place. On those estimates repair_timing
    # read trial t1's one miss, an SRAM input at -0.1 ps, as +9.4 ps and
    # added nothing, so each endpoint under the margin gets a delay cell of
    # its own at the pin.
    set short {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
        lappend short [list [$path pin] [expr {1e12 * [$path slack]}]]
    }
    set short [lmap entry $short {
        set setup_path [lindex [find_timing_paths -path_delay max -to [lindex $entry 0]] 0]
        lappend entry [expr {$setup_path eq "" ? 1e6 : 1e12 * [$setup_path slack]}]
    }]

    # The repair estimates new wires from the global routes, while the
    # extracted parasitics stay on the nets that it does not touch. The
    # layers are those of the first route. Left at their defaults, the
    # incremental route put clock nets on M2, and the detailed route that
    # followed ended with 365 spacing violations to the rails.
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
    # Setup in shift has the whole 10 ns period, so only hold is repaired.
    set setup_short [expr {$mode eq "func" && [sta::worst_slack_cmd max] < 1e-12 * $kept_setup}]
    global_route -start_incremental
    if {$setup_short} {
        repair_timing -setup -setup_margin $kept_setup -repair_tns 100
    }

    # The delay cell's FF delay at a light load covers one and a half times
    # the shortfall. Its SS delay, about three times that, must leave the
    # kept setup.
    set delay_cells {HB1xp67_ASAP7_75t_L 10 HB2xp67_ASAP7_75t_L 15 HB3xp67_ASAP7_75t_L 21 HB4xp67_ASAP7_75t_L 28}
    foreach entry $short {
        lassign $entry pin slack setup_slack
        set pin_name [get_full_name $pin]
        set need [expr {1.5 * ($hold_margin - $slack)}]
        set cell ""
        foreach {master delay} $delay_cells {
            if {$delay >= $need} {
                set cell $master
                break
            }
        }
        if {$cell eq "" || $setup_slack < $kept_setup + 3 * $delay || [catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} {
            utl::warn FLW 147 [format "%s: hold %.1f ps, setup %.1f ps, no delay cell fits" $pin_name $slack $setup_slack]
            continue
        }
        set box [$db_pin getBBox]
        set name eco_hold_${mode}_$round
        for {set index 0} {[$block findInst ${name}_$index] ne "NULL"} {incr index} {}
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${name}_$index \
            -net_name eco_hold_net_${mode}_${round}_$index \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
        utl::info FLW 148 [format "round %d, %s: hold %.1f ps, setup %.1f ps, %s added" $round $pin_name $slack $setup_slack $cell]
    }

    # Only new and resized cells move. A resized cell kept locked in place
    # would overlap its neighbour.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && ![[$inst getMaster] isBlock]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # wires of every net whose pins changed or moved
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    utl::info FLW 141 "round $round: [dict size $touched] nets with new guides"
    end_incremental_route
    global_connect
    if {![dict size $touched]} {
        return 0
    }

    # Only the touched nets are routed again, so the wires of every other
    # net, and the hold and setup read on them, stay as the extraction saw
    # them. In b5 the route of every signal net again from its guides left
    # the worst FF hold at -1.1 ps on u_membank.bank[0].we_q's SI, an
    # endpoint that had read above the 6 ps margin before it and got no
    # cell.
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Loaded again, the tree's root nets read spacing violations at their
    # own M1 pin access under their non-default rule, which their routing
    # session accepted, and the router then works across the whole die
    # (trials e1a to e1c; here 587 violations in iteration 0 on b5's routed
    # database, with 20 nets touched). So the rule comes off the untouched
    # nets that carry one for the route, and their stored wires, which the
    # router writes back at the default width, are put back afterwards
    # (trial e1f, release 1.2's ECO route).
    set suspended {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
        set kept [odb::dbWire_create $net 1]
        $kept append [$net getWire]
        lappend suspended $net $rule [wire_shape [$net getWire]]
        $net setNonDefaultRule NULL
    }
    utl::info FLW 152 "round $round: non-default rule off [expr {[llength $suspended] / 3}] untouched nets for the route"
    set violations [eco_route $round]

    # The rules and the kept wires go back. A net that the router moved
    # would keep wires without its spacing, so that route is not used.
    set moved {}
    foreach {net rule shape} $suspended {
        $net setNonDefaultRule $rule
        set kept [$net getGlobalWire]
        if {[$net getWire] eq "NULL" || [wire_shape [$net getWire]] ne $shape} {
            lappend moved [$net getName]
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        [odb::dbWire_create $net] append $kept
        odb::dbWire_destroy $kept
    }
    if {[llength $moved]} {
        utl::warn FLW 153 "round $round: the route moved [llength $moved] nets with a non-default rule ([lrange $moved 0 4])"
        incr violations [llength $moved]
    }

    # Should that leave violations, every signal wire goes and the route
    # starts from the guides as the first one did. On the r06 database, a
    # route of the touched nets alone ended with 365 spacing violations
    # between clock nets and the rails, on layers that the incremental
    # route then chose by default.
    if {$violations} {
        utl::warn FLW 149 "round $round: the route of the touched nets left $violations violations or moved nets, every signal net is routed again"
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set violations [eco_route $round]
    }
    if {$violations} {
        return -$violations
    }
    return [dict size $touched]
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

# Detailed route of whatever has no wire. The router can stop on a pin with
# no access point, on a net that the ECO did not touch (DRT-1231, seen in
# r06). That net's wires go too and the route is run again. It returns the
# number of violations left.
proc eco_route {round} {
    global block build_dir mode
    set drc_report $build_dir/report/eco_drc_${mode}_$round.rpt
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
        set routing_log [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt > 5 || ![regexp {Pin (\S+) does not have access point} $routing_log -> pin_name]} {
            utl::error FLW 143 "ECO routing failed: $message"
        }
        regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            utl::error FLW 145 "no instance $inst_name for the pin without access"
        }
        set net [[$inst findITerm $term_name] getNet]
        utl::warn FLW 144 "no access point on $pin_name, net [$net getName] routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {![file exists $drc_report]} {
        utl::error FLW 150 "the ECO route wrote no violation report ($drc_report)"
    }
    set drc_file [open $drc_report]
    set violations [regexp -all {violation type:} [read $drc_file]]
    close $drc_file
    return $violations
}

# Rounds go on while a miss is left, up to three. A route with violations
# left is not used: the database of the last clean round goes on, and the
# stage says so in its log and its status file.
set outcome ""
set current $source_name
set rounds 0
for {set round 1} {$round <= 3} {incr round} {
    set now_setup [sta::worst_slack_cmd max]
    set now_hold [sta::worst_slack_cmd min]
    if {!(($mode eq "func" && $now_setup < 1e-12 * $kept_setup) || $now_hold < 1e-12 * $hold_margin)} break
    set result [eco_round $round]
    if {$result < 0} {
        utl::warn FLW 146 "ECO round $round left [expr {-$result}] violations, the database of [expr {$round == 1 ? "the route" : "round [expr {$round - 1}]"}] goes on"
        lappend outcome "round $round dropped, its detailed route left [expr {-$result}] violations (report/eco_drc_${mode}_$round.rpt)"
        break
    }
    if {$result == 0} {
        utl::warn FLW 151 "ECO round $round changed no net, the misses that are left stay"
        lappend outcome "round $round changed no net"
        break
    }
    set current ${result_name}_round$round
    write_db $build_dir/$current.odb
    extract $current
    set rounds $round
    set line [format "round %d applied, then setup %.1f ps, hold %.1f ps (%.1f at FF)" $round \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
    lappend outcome $line
    utl::info FLW 142 "after the ECO: $line"
}
if {![llength $outcome]} {
    set outcome "not needed"
} else {
    set outcome [join $outcome "; "]
}
file copy -force $build_dir/$current.odb $build_dir/$result_name.odb
for {set round 1} {$round <= $rounds} {incr round} {
    file delete $build_dir/${result_name}_round$round.odb $build_dir/${result_name}_round$round.spef
}

set status [open $build_dir/report/eco_status_$mode.txt w]
puts $status [format "$mode: setup %.1f ps, hold %.1f ps (%.1f at FF); ECO %s" [expr {1e12 * $setup}] [expr {1e12 * $hold}] $hold_fast $outcome]
close $status
