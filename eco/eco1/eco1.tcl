# Functional ECO 1: spread-limited flag in report beat 0 bit 47
# The routed release 1.1 database gets the three registers of the RTL
# difference and their few gates, on nets found by query. Only the new
# cells move. The global routes of the nets that they touch are redone
# here, and eco1_route.tcl routes them in detail.
source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
set input $::env(RELEASE_DB)
set timing 1
set ::clock_tree_built 1
source $flow_dir/load.tcl

set_dont_use [get_lib_cells $dont_use_cells]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/report

# queries
proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 301 "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 302 "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 303 "net [$net getName] has no driving cell"
}

proc expect_master {inst pattern what} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        utl::error FLW 304 "$what: [$inst getName] is $master, not $pattern"
    }
}

proc insts_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The flop behind a net through buffers, for checking what a net carries
proc flop_behind {net} {
    for {set depth 0} {$depth < 6} {incr depth} {
        set inst [driver_of $net]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [$inst getName]
        }
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return ""
        }
        set net [pin_net $inst A]
    }
    return ""
}

# Registers of the search and the report
set fail_flop [lindex [insts_matching {u_search.fail$*}] 0]
set rank_flops [list [inst_named {u_search.rank\[0\]$_SDFFE_PP1P_}] [inst_named {u_search.rank\[1\]$_SDFFE_PP1P_}]]
set ranking_flop [inst_named {u_search.ranking$_SDFFE_PP0P_}]
set valid_flop [inst_named {u_search.result_valid$_DFF_P_}]
set spread_bit [inst_named {u_report.m_axis_tdata\[46\]$_SDFF_PN0_}]
set seq_bit [inst_named {u_report.m_axis_tdata\[48\]$_SDFF_PN0_}]
set result_gate [inst_named u_search.u_cg_result.u_icg]
set step_gate [inst_named u_search.u_cg_step.u_icg]

# report = decide & (~fail | last_rank) is the result gate's enable. Its
# driver is one OA21 whose B input is decide.
set report_net [pin_net $result_gate ENA]
set report_driver [driver_of $report_net]
expect_master $report_driver OA21x* "report driver"
if {[pin_net $report_driver A1] ne [pin_net $fail_flop QN]} {
    utl::error FLW 305 "report driver's A1 is not ~fail"
}
set decide_net [pin_net $report_driver B]
set not_report_net ""
foreach iterm [$report_net getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A]} {
        set not_report_net [pin_net $inst Y]
    }
}
if {$not_report_net eq ""} {
    utl::error FLW 306 "no inverter of report"
}

# The step gate's enable is NAND(~ranking, ~search_last).
set step_enable_driver [driver_of [pin_net $step_gate ENA]]
expect_master $step_enable_driver NAND2x* "step gate enable"
set not_search_last_net ""
foreach pin {A B} {
    set net [pin_net $step_enable_driver $pin]
    if {$net ne [pin_net $ranking_flop QN]} {
        set not_search_last_net $net
    }
}

# Bit 46 loads NOR2(~spread, ~result_valid). The input behind the
# result_valid flop is ~result_valid.
set spread_next [driver_of [pin_net $spread_bit D]]
expect_master $spread_next NOR2x* "bit 46 data"
set not_valid_net ""
foreach pin {A B} {
    set net [pin_net $spread_next $pin]
    if {[flop_behind $net] eq [$valid_flop getName]} {
        set not_valid_net $net
    }
}
if {$not_valid_net eq ""} {
    utl::error FLW 307 "no ~result_valid on bit 46's data gate"
}

# Bit 47 is tied low through the output buffer
set port_net [[$block findBTerm {m_axis_tdata[47]}] getNet]
set port_buffer [driver_of $port_net]
set tie_net [pin_net $port_buffer A]
set tie [driver_of $tie_net]
expect_master $tie TIELO* "bit 47 source"
set tie_name [$tie getName]
utl::info FLW 310 "decide [$decide_net getName], ~report [$not_report_net getName], ~search_last [$not_search_last_net getName], ~result_valid [$not_valid_net getName], tie $tie_name on [$tie_net getName]"

# Wire signatures before the change, to count the nets that the detailed
# route changes
set signature_file [open $build_dir/eco1_wires_before.tsv w]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        puts $signature_file "[$net getName]\t[$wire length]\t[$wire count]"
    }
}
close $signature_file

# Cells and places before the change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Fill is taken out, so that the new cells find free sites. The final
# stage fills the rows again, as in the release flow.
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
utl::info FLW 311 "$fill fill cells taken out"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# New cells
proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

proc new_cell {master name connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 312 "cannot create $name ($master)"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::added $inst
    return $inst
}

set added {}
set limited_n [new_net eco1_limited_n]
set limited [new_net u_search.limited]
set limited_set [new_net eco1_limited_set]
set limited_next [new_net eco1_limited_next]
set result_limited_n [new_net eco1_result_limited_n]
set bit47_next [new_net eco1_tdata47_next]
set bit47_n [new_net eco1_tdata47_n]

# limited <= ~search_last & (limited | decide & ~report)
new_cell INVx1_ASAP7_75t_R eco1_limited_inv [list A $limited_n Y $limited]
new_cell AND2x2_ASAP7_75t_R eco1_set_and [list A $decide_net B $not_report_net Y $limited_set]
new_cell OA21x2_ASAP7_75t_R eco1_next_oa21 [list A1 $limited A2 $limited_set B $not_search_last_net Y $limited_next]
set limited_flop [new_cell SDFHx1_ASAP7_75t_L {u_search.limited$_SDFFE_PP0P_} [list D $limited_next QN $limited_n]]

# result_limited <= limited on the result clock
set result_flop [new_cell SDFHx1_ASAP7_75t_L {u_search.result_limited$_DFF_P_} [list D $limited QN $result_limited_n]]

# bit 47 <= result_valid & result_limited on the data clock, as bit 46
new_cell NOR2x1_ASAP7_75t_R eco1_tdata47_nor [list A $result_limited_n B $not_valid_net Y $bit47_next]
set bit47_flop [new_cell SDFHx1_ASAP7_75t_L {u_report.m_axis_tdata\[47\]$_SDFF_PN0_} [list D $bit47_next QN $bit47_n]]
odb::dbInst_destroy $tie
new_cell INVx1_ASAP7_75t_R eco1_tdata47_inv [list A $bit47_n Y $tie_net]

# Clock leaves: each new flop joins the leaf net of the nearest flop of its
# bank, the flops that share its clock gate.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc bank_flops {pattern} {
    set flops {}
    foreach inst [insts_matching $pattern] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Places: the bank neighbour of each flop first, then every new cell at the
# middle of the pins it connects, a few rounds over the new cells
set anchors [dict create \
    [$limited_flop getName] [centre $fail_flop] \
    [$result_flop getName] [centre [inst_named {u_search.result_rank\[2\]$_DFF_P_}]] \
    [$bit47_flop getName] [lmap a [centre $spread_bit] b [centre $seq_bit] {expr {($a + $b) / 2}}]]
foreach inst $added {
    if {[dict exists $anchors [$inst getName]]} {
        set place [dict get $anchors [$inst getName]]
    } else {
        set place [centre $port_buffer]
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [centre [$other getInst]] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[dict exists $anchors [$inst getName]]} {
            lassign [dict get $anchors [$inst getName]] x y
            foreach weight {1 2 3} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        }
    }
}

# The flag flop sits by fail on the free-running clock. The other two take
# the nearest flop of their banks, the flops behind their clock gates.
proc nearest_of {flop candidates} {
    set nearest ""
    foreach mate $candidates {
        if {$mate eq $flop} continue
        set span [distance [centre $mate] [centre $flop]]
        if {$nearest eq "" || $span < $best} {
            set nearest $mate
            set best $span
        }
    }
    return $nearest
}

set result_bank {}
foreach field {rank mask slot beam sum} {
    lappend result_bank {*}[bank_flops "u_search.result_$field*"]
}
set neighbour [dict create \
    [$limited_flop getName] $fail_flop \
    [$result_flop getName] [nearest_of $result_flop $result_bank] \
    [$bit47_flop getName] [nearest_of $bit47_flop [bank_flops {u_report.m_axis_tdata*}]]]
foreach flop [list $limited_flop $result_flop $bit47_flop] {
    set mate [dict get $neighbour [$flop getName]]
    [$flop findITerm CLK] connect [pin_net $mate CLK]
    [$flop findITerm SE] connect [pin_net $mate SE]
    utl::info FLW 313 "[$flop getName]: clock [[pin_net $mate CLK] getName] and scan enable as [$mate getName]"
}

# Only the new cells move
foreach inst [$block getInsts] {
    if {$inst ni $added} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 3]
    }
}
foreach inst $added {
    lassign [centre $inst] x y
    utl::info FLW 314 [format "%s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Scan: each new flop follows its neighbour in that flop's chain, so no
# chain end moves. The successor's SI moves to the new flop's QN.
set table [open $::env(RELEASE_CHAINS)]
set chains {}
foreach line [split [string trim [read $table]] "\n"] {
    lassign [split $line "\t"] chain position name domain
    if {![string is integer -strict $chain]} continue
    dict lappend chains $chain [list $name $domain]
}
close $table

foreach flop [list $limited_flop $result_flop $bit47_flop] {
    set mate [[dict get $neighbour [$flop getName]] getName]
    set placed 0
    dict for {chain order} $chains {
        set index [lsearch -exact -index 0 $order $mate]
        if {$index < 0} continue
        if {$index == [llength $order] - 1} {
            utl::error FLW 315 "$mate ends chain $chain"
        }
        set successor [inst_named [lindex $order [expr {$index + 1}] 0]]
        set link [pin_net $successor SI]
        [$successor findITerm SI] disconnect
        [$flop findITerm SI] connect $link
        [$successor findITerm SI] connect [pin_net $flop QN]
        dict set chains $chain [linsert $order [expr {$index + 1}] [list [$flop getName] clk]]
        utl::info FLW 316 "chain $chain: [$flop getName] after $mate, before [$successor getName]"
        set placed 1
        break
    }
    if {!$placed} {
        utl::error FLW 317 "$mate is in no chain"
    }
}

set lengths [lmap {chain order} $chains {llength $order}]
utl::info FLW 318 "chain lengths [join $lengths { }]"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 10} {
    utl::error FLW 319 "chains differ by more than 10 flops"
}
set table [open $build_dir/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tdomain"
dict for {chain order} $chains {
    set position 0
    foreach entry $order {
        puts $table [join [list $chain $position {*}$entry] "\t"]
        incr position
    }
}
close $table

# Nets whose pins changed
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
utl::info FLW 320 "[dict size $touched] nets touched: [join [lsort [dict keys $touched]] { }]"
global_route -end_incremental -congestion_report_file $build_dir/report/eco1_congestion.rpt
global_connect

# The touched nets, for the detailed route
set touched_file [open $build_dir/eco1_touched.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file

utl::info FLW 324 "[llength $added] cells added, 1 removed ($tie_name), [dict size $touched] nets to route again"

set summary [open $build_dir/report/eco1_summary.txt w]
puts $summary "cells added [llength $added], removed 1 ($tie_name), nets touched [dict size $touched]"
foreach inst $added {
    lassign [centre $inst] x y
    puts $summary [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $summary
write_db $build_dir/eco1_placed.odb
