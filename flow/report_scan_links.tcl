# Scan links by the clock leaf nets of the flops they join
# REPORT_DB names the database, the final one by default, REPORT_SPEF its
# parasitics, the SPEF beside it, REPORT_TREE_DB the clock-tree stage's
# database and REPORT_DIR the report folder.
source [file dirname [info script]]/settings.tcl
set input [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build_dir/17_final.odb"}]
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : "[file rootname $input].spef"}]
set tree_input [expr {[info exists ::env(REPORT_TREE_DB)] ? $::env(REPORT_TREE_DB) : "$build_dir/12_cts.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/report"}]
set run [expr {[info exists ::env(RUN)] && $::env(RUN) ne "" ? $::env(RUN) : "local"}]
set_thread_count 4

set timing 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]
source $flow_dir/scan_trace.tcl
set block [ord::get_db_block]

# chains from the scan_in ports, as the final check walks them
proc chains_of {block file} {
    global scan_chains
    set chains {}
    set on_chain [dict create]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port_in [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port_in eq "NULL" ? "NULL" : [$port_in getNet]}]
        set flops {}
        while {$net ne "NULL"} {
            set stops [next_stops $net "scan_out\[$chain\]"]
            if {[llength $stops] != 1} {
                set after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]
                if {![llength $stops] && ![llength $flops]} break
                utl::error FLW 191 "chain $chain in $file: [llength $stops] scan stops after $after"
            }
            lassign [lindex $stops 0] kind target
            if {$kind eq "port"} break
            if {[dict exists $on_chain [$target getName]]} {
                utl::error FLW 192 "chain $chain in $file: [$target getName] is on a chain twice"
            }
            dict set on_chain [$target getName] $chain
            lappend flops $target
            set net [[$target findITerm QN] getNet]
        }
        if {[llength $flops]} {
            lappend chains $flops
        }
    }
    if {![llength $chains]} {
        utl::error FLW 190 "no scan chain in $file: no scan_in port reaches a scan flop"
    }
    if {[llength $chains] != $scan_chains} {
        utl::error FLW 193 "[llength $chains] scan chains in $file, $scan_chains expected"
    }
    return $chains
}

# cells between a flop's SI and the QN of the flop before it, or the
# scan_in port
proc link_cells {launch capture} {
    set cells {}
    set net [[$capture findITerm SI] getNet]
    while 1 {
        if {$net ne "NULL" && $launch in [$net getBTerms]} {
            return $cells
        }
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            utl::error FLW 194 "cannot trace the scan link into [$capture getName]: no driver"
        }
        set inst [$driver getInst]
        if {$inst eq $launch && [[$driver getMTerm] getName] eq "QN"} {
            return $cells
        }
        set kind [chain_cell $inst]
        if {$kind eq "link"} {
            set net [[$inst findITerm A] getNet]
        } elseif {$kind in {buffer inverter} && [single_input $inst]} {
            set net [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}] 0]
        } else {
            utl::error FLW 195 "cannot trace the scan link into [$capture getName]: [$inst getName] ([[$inst getMaster] getName]) is no chain cell"
        }
        lappend cells $inst
    }
}

# hold cells as report_hold_cells.tcl counts them
proc is_hold {inst} {
    if {[string match clock_pad_* [$inst getName]]} {
        return 0
    }
    return [expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

# Clock path of a leaf net, up through buffers and clock gates to the clk
# port or the ring clock mux: the domain, the nearest clock gate and the
# nets from the leaf up.
proc clock_branch {leaf} {
    global ring_clock_mux
    set nets {}
    set gate ""
    set net $leaf
    while 1 {
        lappend nets $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate $nets]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 196 "clock net [$leaf getName] has no driver above [$net getName]"
        }
        set source [$driver getInst]
        set cell [[$source getMaster] getName]
        if {[string match $ring_clock_mux [$source getName]]} {
            return [list ring_clk $gate $nets]
        } elseif {[string match ICG* $cell]} {
            if {$gate eq ""} {
                set gate [$source getName]
            }
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set net [[$source findITerm A] getNet]
        } else {
            utl::error FLW 197 "clock net [$leaf getName] passes [$source getName] ($cell)"
        }
    }
}

proc leaf_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

# kind of a link, from the clock branches of its flops
proc link_kind {launch capture} {
    global branch_of
    if {[string match scan_in* [$launch getName]]} {
        return port
    }
    lassign $branch_of([leaf_of $launch]) launch_domain launch_gate launch_nets
    lassign $branch_of([leaf_of $capture]) capture_domain capture_gate capture_nets
    if {$capture_domain eq "ring_clk"} {
        return ring
    } elseif {$launch_domain ne $capture_domain} {
        return across
    } elseif {[lindex $launch_nets 0] eq [lindex $capture_nets 0]} {
        return same_leaf
    } elseif {$launch_gate eq $capture_gate} {
        return [expr {$launch_gate eq "" ? "ungated" : "same_gate"}]
    }
    return other_gate
}

# chains and links
set chains [chains_of $block [file tail $input]]
set flops [concat {*}$chains]
foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {![info exists branch_of([$leaf getName])]} {
        set branch_of([$leaf getName]) [clock_branch $leaf]
    }
}

set kinds {same_leaf same_gate ungated other_gate across port ring}
set kind_names {same_leaf "same leaf net" same_gate "other leaf, same gate" ungated "other leaf, both ungated"
    other_gate "other gated branch" across "ring node to core" port "scan_in port" ring "into the ring node"}
set links {}
set chain 0
foreach flops_of_chain $chains {
    set launches [concat [list [$block findBTerm "scan_in\[$chain\]"]] [lrange $flops_of_chain 0 end-1]]
    foreach launch $launches capture $flops_of_chain {
        set cells [link_cells $launch $capture]
        set held [lmap inst $cells {expr {[is_hold $inst] ? $inst : [continue]}}]
        lappend links [list $launch $capture [link_kind $launch $capture] $held]
    }
    incr chain
}

# hold cells at the tree stage
# Each link keeps the kind it has in the later database. The report counts
# the flops whose leaf net has changed since.
set tree_db [odb::dbDatabase_create]
odb::read_db $tree_db $tree_input
set tree_block [[$tree_db getChip] getBlock]
set tree_chains [chains_of $tree_block [file tail $tree_input]]
set moved 0
foreach inst [concat {*}$tree_chains] {
    set final_inst [$block findInst [$inst getName]]
    if {$final_inst eq "NULL" || [leaf_of $final_inst] ne [leaf_of $inst]} {
        incr moved
    }
}
set chain 0
foreach flops_of_chain $tree_chains {
    set launches [concat [list [$tree_block findBTerm "scan_in\[$chain\]"]] [lrange $flops_of_chain 0 end-1]]
    foreach launch $launches capture $flops_of_chain {
        set cells [link_cells $launch $capture]
        set tree_held([$capture getName]) [llength [lmap inst $cells {expr {[is_hold $inst] ? $inst : [continue]}}]]
        set tree_launch([$capture getName]) [$launch getName]
    }
    incr chain
}
foreach link $links {
    lassign $link launch capture
    set name [$capture getName]
    if {![info exists tree_launch($name)] || $tree_launch($name) ne [$launch getName]} {
        utl::error FLW 198 "the scan link into $name differs between [file tail $tree_input] and [file tail $input]"
    }
}
odb::dbDatabase_destroy $tree_db

# timing at the fast corner
read_spef -corner fast $spef
sta::find_requireds

proc fast_path_value {pin_name transitions min_max what} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        utl::error FLW 199 "no timing pin $pin_name"
    }
    set values {}
    foreach transition $transitions {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition $min_max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] ne "fast"} continue
            lappend values [sta::time_sta_ui [$path $what]]
        }
        $paths finish
    }
    if {![llength $values]} {
        return ""
    }
    return [expr {$min_max eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

proc driver_pin {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [[lindex [$net getBTerms] 0] getName]
    }
    return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

proc cell_delay {inst} {
    set in_pin ""
    set out_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set in_pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[$iterm isOutputSignal]} {
            set out_pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    set delay 0.0
    set edges [[lindex [$in_pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge to_pin] ne $out_pin} continue
        foreach arc [$edge timing_arcs] {
            set delay [expr {max($delay, [sta::time_sta_ui [$edge arc_delay $arc [sta::find_scene fast] min]])}]
        }
    }
    $edges finish
    return $delay
}

# A link's clock arrival difference is the capture pin's late arrival less
# the launch pin's early one. The common path's own late-early spread is
# taken off, as the reconvergence credit does, at the driver of the lowest
# net both clock paths share.
foreach link $links {
    lassign $link launch capture kind
    if {$kind in {across port ring}} continue
    set name [$capture getName]
    set late [fast_path_value $name/CLK rise max arrival]
    set early [fast_path_value [$launch getName]/CLK rise min arrival]
    set difference($name) [expr {$late - $early}]
    set launch_nets [lindex $branch_of([leaf_of $launch]) 2]
    set capture_nets [lindex $branch_of([leaf_of $capture]) 2]
    set level 0
    foreach net $capture_nets {
        if {$net in $launch_nets} break
        incr level
    }
    set common [driver_pin [lindex $capture_nets $level]]
    set credit [expr {[fast_path_value $common rise max arrival] - [fast_path_value $common rise min arrival]}]
    set skew($name) [expr {$difference($name) - $credit}]
    set common_level($name) $level
}

# links by kind, now
foreach kind $kinds {
    set count($kind) 0
    set with_cells($kind) 0
    set held_cells($kind) 0
    set tree_cells($kind) 0
    set shared($kind) 0
    set differences($kind) {}
    set skews($kind) {}
    set levels($kind) {}
}
foreach link $links {
    lassign $link launch capture kind held
    set name [$capture getName]
    incr count($kind)
    incr with_cells($kind) [expr {[llength $held] > 0}]
    incr held_cells($kind) [llength $held]
    incr tree_cells($kind) $tree_held($name)
    foreach inst $held {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set loads [llength [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        incr shared($kind) [expr {$loads + [llength [[$output getNet] getBTerms]] > 1}]
    }
    if {[info exists difference($name)]} {
        lappend differences($kind) $difference($name)
        lappend skews($kind) $skew($name)
        lappend levels($kind) $common_level($name)
    }
}

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

# same-leaf links and their hold slack
# Without its hold cells a link's slack is taken as today's less their
# delays, with the wire and load left as they are.
set same_held {}
set same_free {}
foreach link $links {
    lassign $link launch capture kind held
    if {$kind ne "same_leaf"} continue
    set name [$capture getName]
    set slack($name) [fast_path_value $name/SI {rise fall} min slack]
    set hold_delay($name) 0.0
    foreach inst $held {
        set hold_delay($name) [expr {$hold_delay($name) + [cell_delay $inst]}]
    }
    if {[llength $held]} {
        lappend same_held $name
    } else {
        lappend same_free $name
    }
}
set margins {0 10 15}
foreach margin $margins {
    set below($margin) 0
}
foreach name $same_held {
    set bare [expr {$slack($name) - $hold_delay($name)}]
    foreach margin $margins {
        incr below($margin) [expr {$bare < $margin}]
    }
}
set free_below 0
foreach name $same_free {
    incr free_below [expr {$slack($name) < 15}]
}

# chains re-stitched by leaf net (estimate)
# Leaf groups are taken west to east by their mean x and cut into equal
# chains, each cut moved to a group boundary if one lies within two flops.
# In a chain the groups run by clock gate, gates and the groups of each
# south to north, with the ring node's groups as one detour in the middle, and the chain may not end
# on a synchronizer's first stage. Placement, wire length and the port
# sides are left out.
foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend members [leaf_of $inst] [list $inst $x $y]
}
set groups {}
dict for {leaf entries} $members {
    set xs [lmap entry $entries {lindex $entry 1}]
    lappend groups [list $leaf [mean $xs] [lsort -integer -index 2 $entries]]
}
set groups [lsort -real -index 1 $groups]
set sequence {}
set boundaries {0}
foreach group $groups {
    lappend sequence {*}[lmap entry [lindex $group 2] {list [lindex $entry 0] [lindex $group 0]}]
    lappend boundaries [llength $sequence]
}
set flop_count [llength $sequence]
set cuts {0}
for {set chain 1} {$chain < $scan_chains} {incr chain} {
    set ideal [expr {$chain * $flop_count / $scan_chains}]
    set cut $ideal
    set nearest 3
    foreach boundary $boundaries {
        if {abs($boundary - $ideal) < $nearest} {
            set cut $boundary
            set nearest [expr {abs($boundary - $ideal)}]
        }
    }
    lappend cuts $cut
}
lappend cuts $flop_count

foreach kind $kinds {
    set new_count($kind) 0
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set part [lrange $sequence [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
    lappend lengths [llength $part]

    # groups of the chain, by gate and place
    set chain_groups [dict create]
    foreach entry $part {
        lassign $entry inst leaf
        dict lappend chain_groups $leaf $inst
    }
    set core {}
    set ring {}
    dict for {leaf insts} $chain_groups {
        lassign $branch_of($leaf) domain gate
        set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
        set entry [list $leaf $gate [mean $ys] $insts]
        if {$domain eq "ring_clk"} {
            lappend ring $entry
        } else {
            lappend core $entry
        }
    }
    foreach side {core ring} {
        set gate_y [dict create]
        foreach entry [set $side] {
            dict lappend gate_y [lindex $entry 1] [lindex $entry 2]
        }
        set keyed [lmap entry [lsort -real -index 2 [set $side]] {
            linsert $entry end [mean [dict get $gate_y [lindex $entry 1]]]
        }]
        set $side [lsort -real -index 4 $keyed]
    }
    set first_half {}
    set second_half {}
    set placed 0
    set core_flops [tcl::mathop::+ 0 {*}[lmap entry $core {llength [lindex $entry 3]}]]
    foreach entry $core {
        if {$placed < $core_flops / 2} {
            lappend first_half {*}[lindex $entry 3]
        } else {
            lappend second_half {*}[lindex $entry 3]
        }
        incr placed [llength [lindex $entry 3]]
    }
    set order [concat $first_half [concat {*}[lmap entry $ring {lindex $entry 3}]] $second_half]

    set pick [expr {[llength $order] - 1}]
    while {[string match *sync_first* [[lindex $order $pick] getName]]} {
        incr pick -1
    }
    set order [concat [lreplace $order $pick $pick] [list [lindex $order $pick]]]

    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
        incr new_count([link_kind $launch $capture])
    }
}

# hold cells expected at today's cells per link of each kind
set new_count(port) $scan_chains
set scan_kinds [lsearch -all -inline -not $kinds ring]
foreach stage {final tree} {
    set now($stage) 0
    set expected($stage) 0.0
}
foreach kind $scan_kinds {
    set now(final) [expr {$now(final) + $held_cells($kind)}]
    set now(tree) [expr {$now(tree) + $tree_cells($kind)}]
    if {!$new_count($kind)} continue
    set expected(final) [expr {$expected(final) + $new_count($kind) * double($held_cells($kind)) / $count($kind)}]
    set expected(tree) [expr {$expected(tree) + $new_count($kind) * double($tree_cells($kind)) / $count($kind)}]
}

proc total {array_name names} {
    upvar $array_name values
    return [tcl::mathop::+ 0 {*}[lmap name $names {set values($name)}]]
}

# report
file mkdir $report_dir
set report_file $report_dir/scan_links_[file rootname [file tail $input]].txt
set out [open $report_file w]
puts $out "# written by flow/report_scan_links.tcl on run $run's [file tail $input] with [file tail $spef] at FF (functional constraints), and [file tail $tree_input] for the tree stage's hold cells"
puts $out [format "%d chains of %d to %d flops, %d links from flop to flop and %d from the scan_in ports, %d clock leaf nets" \
    [llength $chains] [tcl::mathfunc::min {*}[lmap flops_of_chain $chains {llength $flops_of_chain}]] \
    [tcl::mathfunc::max {*}[lmap flops_of_chain $chains {llength $flops_of_chain}]] \
    [expr {[llength $links] - $count(port)}] $count(port) [array size branch_of]]
puts $out "flops on another leaf net than at the tree stage: $moved"
puts $out ""
puts $out "scan links by the clock branches of their flops"
puts $out [format "%-25s %5s %5s %5s %6s %6s  %-13s  %-13s  %5s" "" "" "" hold "" hold "difference" "less CRPR" ""]
puts $out [format "%-25s %5s %5s %5s %6s %6s  %6s %6s  %6s %6s  %5s" kind links held cells shared 12_cts mean worst mean worst level]
foreach kind $kinds {
    set row [format "%-25s %5d %5d %5d %6d %6d" [dict get $kind_names $kind] $count($kind) $with_cells($kind) \
        $held_cells($kind) $shared($kind) $tree_cells($kind)]
    if {[llength $differences($kind)]} {
        append row [format "  %6.1f %6.1f  %6.1f %6.1f  %5.1f" [mean $differences($kind)] [tcl::mathfunc::max {*}$differences($kind)] \
            [mean $skews($kind)] [tcl::mathfunc::max {*}$skews($kind)] [mean $levels($kind)]]
    }
    puts $out $row
}
puts $out [format "%-25s %5d %5d %5d %6d %6d" total [llength $links] [total with_cells $kinds] [total held_cells $kinds] \
    [total shared $kinds] [total tree_cells $kinds]]
puts $out [format "%-25s %5d %5d %5d %6d %6d" "all but into the ring node" [total count $scan_kinds] [total with_cells $scan_kinds] \
    [total held_cells $scan_kinds] [total shared $scan_kinds] [total tree_cells $scan_kinds]]
puts $out "held: links with hold cells; hold cells: on the link in [file tail $input]; shared: of those, cells that also drive"
puts $out "loads off the chain; hold 12_cts: on the link at the tree stage; difference: capture clock pin's late"
puts $out "arrival less the launch pin's early one at FF, ps; less CRPR: less the late-early spread at the driver of"
puts $out "the lowest clock net both share; level: clock stages from the capture leaf up to that net"
puts $out ""
set same_slacks [lmap name $same_free {set slack($name)}]
puts $out "same-leaf links, hold slack at SI at FF"
puts $out [format "  without hold cells: %d links, slack mean %.1f ps, least %.1f ps, %d under 15 ps" \
    [llength $same_free] [mean $same_slacks] [tcl::mathfunc::min {*}$same_slacks] $free_below]
puts $out [format "  with hold cells: %d links, %d cells, %.1f ps of cell delay per link, slack mean %.1f ps" \
    [llength $same_held] $held_cells(same_leaf) [mean [lmap name $same_held {set hold_delay($name)}]] \
    [mean [lmap name $same_held {set slack($name)}]]]
puts $out [format "  their slack less the cells' delay: mean %.1f ps; under 0 ps %d, under 10 ps %d, under 15 ps %d" \
    [mean [lmap name $same_held {expr {$slack($name) - $hold_delay($name)}}]] $below(0) $below(10) $below(15)]
puts $out ""
puts $out "chains re-stitched by leaf net (estimate)"
puts $out [format "  %d chains of %d to %d flops" $scan_chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
puts $out [format "  %-25s %6s %11s" kind now re-stitched]
foreach kind $kinds {
    puts $out [format "  %-25s %6d %11d" [dict get $kind_names $kind] $count($kind) $new_count($kind)]
}
set flop_kinds [lsearch -all -inline -not $kinds port]
puts $out [format "  flop-to-flop links across leaf nets: %d now, %d re-stitched" \
    [expr {[total count $flop_kinds] - $count(same_leaf)}] [expr {[total new_count $flop_kinds] - $new_count(same_leaf)}]]
puts $out "  hold cells on links but into the ring node, at today's cells per link of each kind:"
puts $out [format "    %s: %d now, %.0f re-stitched, %.0f fewer" [file tail $input] $now(final) $expected(final) [expr {$now(final) - $expected(final)}]]
puts $out [format "    %s: %d now, %.0f re-stitched, %.0f fewer" [file tail $tree_input] $now(tree) $expected(tree) [expr {$now(tree) - $expected(tree)}]]
puts $out "  The estimate takes the leaf groups west to east and cuts them into equal chains at group boundaries;"
puts $out "  each re-stitched link gets today's hold cells per link of its kind. Placement and wire are left out."
close $out
puts [exec cat $report_file]
