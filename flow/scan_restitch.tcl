# Scan chains stitched again by clock leaf net
# Sourced by cts.tcl once the tree, its pads, the SRAM feeds and the ring
# clock mux are in place, and before any hold repair. The chains keep their
# ports, port buffers and test_mode gates between the clock domains.
source $flow_dir/scan_trace.tcl

set scan_en [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
set link_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

# leaf net, clock gate and domain of each scan flop
set flops {}
set leaf_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    lassign [clock_source $leaf] gate domain
    if {$gate eq ""} {
        set gate [$leaf getName]
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$leaf getName] $gate $domain]
    dict set leaf_of [$inst getName] [$leaf getName]
}
set total [llength $flops]

# chains as they stand
proc trace_chain {chain} {
    global block
    set order {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set stops [next_stops $net "scan_out\[$chain\]"]
        if {[llength $stops] != 1} {
            utl::error FLW 203 "chain $chain forks or breaks after [llength $order] flops"
        }
        lassign [lindex $stops 0] kind item
        if {$kind eq "port"} {
            return $order
        }
        lappend order $item
        set net [[$item findITerm QN] getNet]
    }
}

set crossings_before 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous ""
    foreach inst [trace_chain $chain] {
        if {$previous ne "" && [dict get $leaf_of [$previous getName]] ne [dict get $leaf_of [$inst getName]]} {
            incr crossings_before
        }
        set previous $inst
    }
}

# leaf groups, west to east
set ring [lsearch -all -inline -index 5 $flops ring_clk]
set groups {}
foreach entry [lsearch -all -inline -index 5 $flops clk] {
    dict lappend groups [lindex $entry 3] $entry
}
set centres {}
dict for {leaf members} $groups {
    set sum 0.0
    foreach entry $members {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    lappend centres [list $leaf [expr {$sum / [llength $members]}]]
}
set ordered {}
set boundaries {0}
foreach centre [lsort -real -index 1 $centres] {
    lappend ordered {*}[dict get $groups [lindex $centre 0]]
    lappend boundaries [llength $ordered]
}

# The ring node's registers go into the chain whose share of the core
# flops lies around their centre, as one stretch.
set ring_x 0.0
foreach entry $ring {
    set ring_x [expr {$ring_x + [lindex $entry 1]}]
}
set ring_x [expr {$ring_x / max(1, [llength $ring])}]
set west 0
foreach entry $ordered {
    if {[lindex $entry 1] < $ring_x} {
        incr west
    }
}
set ring_chain [expr {min($scan_chains - 1, int(double($west) * $scan_chains / [llength $ordered]))}]

# Cuts fall on leaf group boundaries where one lies within 3 flops of an
# equal share, and inside a group otherwise, so that chains differ by 7 at
# most.
set cuts {0}
set share [expr {double($total) / $scan_chains}]
set goal 0.0
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    set goal [expr {$goal + $share - ($chain == $ring_chain ? [llength $ring] : 0)}]
    set cut [expr {round($goal)}]
    set best ""
    foreach boundary $boundaries {
        if {abs($boundary - $goal) <= 3 && ($best eq "" || abs($boundary - $goal) < abs($best - $goal))} {
            set best $boundary
        }
    }
    if {$best ne "" && $best > [lindex $cuts end]} {
        set cut $best
    }
    lappend cuts $cut
}
lappend cuts [llength $ordered]

# Chain order: the clock gates of the chain's west half run north and
# those of its east half back south, each gate's leaves and flops together.
proc centre_of {entries index} {
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry $index]}]
    }
    return [expr {$sum / [llength $entries]}]
}

proc run_of {entries direction} {
    set units {}
    foreach entry $entries {
        dict lappend units [lindex $entry 4] $entry
    }
    set keyed {}
    dict for {gate members} $units {
        lappend keyed [list [centre_of $members 2] $members]
    }
    set order {}
    foreach unit [lsort -real -$direction -index 0 $keyed] {
        set leaves {}
        foreach entry [lindex $unit 1] {
            dict lappend leaves [lindex $entry 3] $entry
        }
        set keyed_leaves {}
        dict for {leaf members} $leaves {
            lappend keyed_leaves [list [centre_of $members 2] $members]
        }
        foreach leaf [lsort -real -$direction -index 0 $keyed_leaves] {
            lappend order {*}[lsort -integer -$direction -index 2 [lindex $leaf 1]]
        }
    }
    return $order
}

proc west_east {entries} {
    set units {}
    foreach entry $entries {
        dict lappend units [lindex $entry 4] $entry
    }
    set xs [lsort -real [lmap entry $entries {lindex $entry 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    dict for {gate members} $units {
        if {[centre_of $members 1] < $middle} {
            lappend west {*}$members
        } else {
            lappend east {*}$members
        }
    }
    return [list $west $east]
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [west_east [lrange $ordered [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]] west east
    set order [run_of $west increasing]
    if {$chain == $ring_chain} {
        lassign [west_east $ring] ring_west ring_east
        lappend order {*}[run_of $ring_west increasing] {*}[run_of $ring_east decreasing]
    }
    lappend order {*}[run_of $east decreasing]

    # No chain may end on a synchronizer's first stage, which is allowed to
    # go metastable.
    set pick [expr {[llength $order] - 1}]
    while {[string match *sync_first* [[lindex $order $pick 0] getName]]} {
        incr pick -1
    }
    lappend chains [concat [lreplace $order $pick $pick] [list [lindex $order $pick]]]
}

# old links off
# The chain's head net is the scan_in port buffer's output, and its tail
# the scan_out port buffer's input.
proc port_buffer_pin {port} {
    global block
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set pins [$net getITerms]
    if {[llength $pins] != 1} {
        utl::error FLW 204 "$port has no single port buffer"
    }
    return [lindex $pins 0]
}

set heads {}
set tails {}
set loose {}
set kept {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input_buffer [[port_buffer_pin "scan_in\[$chain\]"] getInst]
    lappend heads [[$input_buffer findITerm Y] getNet]
    dict set kept [[[$input_buffer findITerm Y] getNet] getName] 1
    set tail [[[port_buffer_pin "scan_out\[$chain\]"] getInst] findITerm A]
    lappend tails $tail
    lappend loose [[$tail getNet] getName]
    $tail disconnect
}
foreach entry $flops {
    set si [[lindex $entry 0] findITerm SI]
    if {[$si getNet] ne "NULL"} {
        lappend loose [[$si getNet] getName]
        $si disconnect
    }
}

# Buffers and link gates that served only the old links go with their
# nets. A flop's output net without loads is dropped too.
set removed_buffers 0
set removed_links 0
while {[llength $loose]} {
    set loose [lassign $loose name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $kept $name] || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set kind [chain_cell $inst]
        if {$kind eq "link" || ($kind eq "buffer" && [single_input $inst])} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $test_mode} {
                    lappend loose [[$iterm getNet] getName]
                }
            }
            odb::dbInst_destroy $inst
            incr [expr {$kind eq "link" ? "removed_links" : "removed_buffers"}]
        } elseif {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
    }
    odb::dbNet_destroy $net
}

# new links
proc output_net {inst} {
    global block
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
    }
    return $net
}

set table [open $build_dir/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tdomain"
set crossings_after 0
set domain_links 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    lappend lengths [llength $order]
    set previous ""
    set position 0
    foreach entry $order {
        lassign $entry inst x y leaf gate domain
        set si [$inst findITerm SI]
        if {$previous eq ""} {
            $si connect [lindex $heads $chain]
        } elseif {[lindex $previous 5] ne $domain} {
            # In functional use the link carries a constant, so no path
            # runs between clk and ring_clk.
            set name "scan_link_${chain}_$position"
            if {[$block findInst $name] ne "NULL"} {
                utl::error FLW 205 "$name is left from the old links"
            }
            set link [odb::dbInst_create $block $link_master $name]
            [$link findITerm A] connect [output_net [lindex $previous 0]]
            [$link findITerm B] connect $test_mode
            set linked [odb::dbNet_create $block "scan_linked_${chain}_$position"]
            [$link findITerm Y] connect $linked
            $si connect $linked
            $link setLocation [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
            $link setPlacementStatus PLACED
            incr domain_links
        } else {
            $si connect [output_net [lindex $previous 0]]
        }
        if {$previous ne "" && [lindex $previous 3] ne $leaf} {
            incr crossings_after
        }
        set se [$inst findITerm SE]
        if {[$se getNet] ne $scan_en} {
            $se disconnect
            $se connect $scan_en
        }
        puts $table "$chain\t$position\t[$inst getName]\t$domain"
        set previous $entry
        incr position
    }
    [lindex $tails $chain] connect [output_net [lindex $previous 0]]
}
close $table

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 200 [format "scan chains by leaf net: %d chains of %d to %d flops, ring node in chain %d, links across leaf nets %d before and %d after, %d domain links, %d buffers and %d link gates of the old links removed" \
    $scan_chains $shortest $longest $ring_chain $crossings_before $crossings_after $domain_links $removed_buffers $removed_links]
if {$longest - $shortest > 10} {
    utl::error FLW 206 "scan chains differ by [expr {$longest - $shortest}] flops"
}
