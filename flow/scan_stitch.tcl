# Scan chains stitched by location after global placement
source [file dirname [info script]]/settings.tcl
set input $build_dir/10_spares.odb
set timing 0
source $flow_dir/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# The clock domain of a register: follow its clock back through clock
# gates and buffers to the core clock port or to the ring clock mux.
proc clock_domain {inst} {
    global ring_clock_mux
    set iterm [$inst findITerm CLK]
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 70 "[$inst getName] has no clock"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 71 "clock of [$inst getName] has no driver"
        }
        set source [$driver getInst]
        set cell [[$source getMaster] getName]
        if {[string match $ring_clock_mux [$source getName]]} {
            return ring_clk
        } elseif {[string match ICG* $cell]} {
            set iterm [$source findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set iterm [$source findITerm A]
        } else {
            utl::error FLW 72 "clock of [$inst getName] passes [$source getName] ($cell)"
        }
    }
}

proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# scan flops with their places and domains
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [clock_domain $inst]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

set scan_en [port_net scan_en]
set test_mode [port_net test_mode]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set report [open $build_dir/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tdomain"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # equal shares of the flops, west to east
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set column [lrange $flops $first $last]

    # The chain runs north along the west half of the column and back south
    # along the east half, so it starts and ends near the south edge. The
    # ring node's registers form one detour in the middle, so both chain
    # ends stay on clk with the scan ports.
    set core [lsearch -all -inline -index 3 $column clk]
    set ring [lsearch -all -inline -index 3 $column ring_clk]
    set core_half [expr {[llength $core] / 2}]
    set ring_half [expr {[llength $ring] / 2}]
    set order [concat \
        [lsort -integer -index 2 [lrange $core 0 [expr {$core_half - 1}]]] \
        [lsort -integer -index 2 [lrange $ring 0 [expr {$ring_half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $ring $ring_half end]] \
        [lsort -integer -decreasing -index 2 [lrange $core $core_half end]]]
    if {[llength $order] != [llength $column]} {
        utl::error FLW 73 "chain $chain has registers of an unknown clock domain"
    }

    # No chain may end on a synchronizer's first stage, which is allowed to
    # go metastable.
    set pick [expr {[llength $order] - 1}]
    while {[string match *sync_first* [[lindex $order $pick 0] getName]]} {
        incr pick -1
    }
    set order [concat [lreplace $order $pick $pick] [list [lindex $order $pick]]]

    set previous ""
    set position 0
    foreach entry $order {
        lassign $entry inst x y domain
        if {$previous eq ""} {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect [port_net "scan_in\[$chain\]"]
        } elseif {[lindex $previous 3] ne $domain} {
            # A link between the domains passes an AND with test_mode. In
            # functional use it then carries a constant, so no path runs
            # between clk and ring_clk, and in scan test both sit on clk.
            set gate [odb::dbInst_create $block $gate_master "scan_link_${chain}_$position"]
            [$gate findITerm A] connect [net_of [[lindex $previous 0] findITerm QN] "[[lindex $previous 0] getName]_scan"]
            [$gate findITerm B] connect $test_mode
            set gated [odb::dbNet_create $block "scan_linked_${chain}_$position"]
            [$gate findITerm Y] connect $gated
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $gated
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
        } else {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect [net_of [[lindex $previous 0] findITerm QN] "[[lindex $previous 0] getName]_scan"]
        }

        set se [$inst findITerm SE]
        if {[$se getNet] ne $scan_en} {
            $se disconnect
            $se connect $scan_en
        }
        puts $report "$chain\t$position\t[$inst getName]\t$domain"
        set previous $entry
        incr position
    }

    # The chain's last register drives scan_out, in place of the RTL's tie.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect [net_of [[lindex $previous 0] findITerm QN] "[[lindex $previous 0] getName]_scan"]

    # Synthesis buffered the tie to the port. The buffer would keep driving
    # a net of the port's name, so it goes with the tie behind it.
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set driver "NULL"
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "NULL" || $loads > 0} break
        set upstream "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set upstream [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $upstream
    }
    puts "chain $chain: [llength $order] flops"
}
close $report

# ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

write_db $build_dir/10_stitched.odb
