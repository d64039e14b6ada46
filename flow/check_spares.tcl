# Holds the field of spare cells to the block's targets.
# CHECK_DB names another database, CHECK_REPORT another report file; the
# bounds below take their SPARES_* environment variable when it is set.
source [file dirname [info script]]/settings.tcl
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/17_final.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/report/spare_checks.txt"}]
file delete $report_file
if {![file exists $input]} {
    utl::error FLW 200 "no database at $input"
}

# spare kinds: name, master, needed for a complete cluster
set spare_kinds {
    nand2 NAND2xp5_ASAP7_75t_L 1
    nor2  NOR2xp33_ASAP7_75t_L 1
    inv   INVx1_ASAP7_75t_L    1
    aoi22 AOI22xp5_ASAP7_75t_L 1
    oai22 OAI22xp5_ASAP7_75t_L 1
    xor2  XOR2xp5_ASAP7_75t_L  1
    xnor2 XNOR2xp5_ASAP7_75t_L 1
    ao22  AO22x1_ASAP7_75t_L   1
    buf   BUFx4_ASAP7_75t_L    1
    flop  SDFHx1_ASAP7_75t_L   1
    delay HB4xp67_ASAP7_75t_L  0
    tielo TIELOx1_ASAP7_75t_R  1
    tiehi TIEHIx1_ASAP7_75t_R  1
}

# bounds
proc bound {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set area_share_max [bound SPARES_AREA_SHARE_MAX 1.5]
set logic_area_max [bound SPARES_LOGIC_AREA_MAX 6050.0]
set register_reach_max [bound SPARES_REGISTER_REACH_MAX 60.0]
set unit_reach_max [bound SPARES_UNIT_REACH_MAX 20.0]
set ring_reach_max [bound SPARES_RING_REACH_MAX 20.0]
set ring_delay_min [bound SPARES_RING_DELAY_MIN 8]
set delay_min [bound SPARES_DELAY_MIN 2]

# The ring node's registers and the spare flops' clocks are found by
# timing, so the constraints are read.
set timing 1
source $flow_dir/load.tcl
set ::clock_tree_built 1
set ring_names [dict create]
foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring_names [get_full_name $cell] 1
}
set core_names [dict create]
foreach cell [all_registers -clock clk -cells] {
    dict set core_names [get_full_name $cell] 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
set failures 0
set lines [list "database [file normalize $input]"]
puts [lindex $lines 0]

proc note {line} {
    global lines
    puts $line
    lappend lines $line
}

proc verdict {name ok detail} {
    global failures
    note [format "%-5s %-15s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc listed {items} {
    return [expr {[llength $items] ? [lrange $items 0 4] : "none"}]
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc area {master} {
    global um2
    return [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
}

# spares by cluster and kind
set masters [dict create]
set needed [dict create]
foreach {kind master count} $spare_kinds {
    dict set masters $kind $master
    dict set needed $kind $count
}
set clusters [dict create]
set kind_count [dict create]
set kind_area [dict create]
set bad_names {}
set wrong_masters {}
set unplaced {}
set spare_area 0.0
set logic_area 0.0
set spare_count 0
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![string match spare_* $name]} {
        if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            set logic_area [expr {$logic_area + [area $master]}]
        }
        continue
    }
    incr spare_count
    set spare_area [expr {$spare_area + [area $master]}]
    if {![regexp {^spare_c(\d\d)_(\w+?)(?:_(\d+))?$} $name -> cluster kind index]
        || ![dict exists $masters $kind] || (($index eq "") != ($kind in {tielo tiehi}))} {
        lappend bad_names $name
        continue
    }
    if {[$master getName] ne [dict get $masters $kind]} {
        lappend wrong_masters "$name ([$master getName])"
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced $name
    }
    dict lappend clusters $cluster [list $inst $kind]
    dict incr kind_count $kind
    dict set kind_area $kind [expr {([dict exists $kind_area $kind] ? [dict get $kind_area $kind] : 0.0) + [area $master]}]
    lappend spares [list $inst $cluster $kind]
}
verdict spares [expr {$spare_count && ![llength $bad_names] && ![llength $wrong_masters] && ![llength $unplaced]}] \
    "$spare_count spare instances in [dict size $clusters] clusters, names off the pattern [llength $bad_names]\
 ([listed $bad_names]), masters off the kind table [llength $wrong_masters] ([listed $wrong_masters]),\
 unplaced [llength $unplaced] ([listed $unplaced])"

# Ties. Gate inputs sit on their cluster's tie nets and outputs drive
# nothing; the flop has D tied and clock and scan pins connected.
proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

set untied {}
foreach spare $spares {
    lassign $spare inst cluster kind
    set ties [list spare_c${cluster}_low spare_c${cluster}_high]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [net_name $iterm]
        switch -glob -- $kind,[expr {[$iterm isOutputSignal] ? "out" : "in"}],$pin {
            tielo,out,* { set ok [expr {$net eq "spare_c${cluster}_low"}] }
            tiehi,out,* { set ok [expr {$net eq "spare_c${cluster}_high"}] }
            flop,in,D { set ok [expr {$net in $ties}] }
            flop,* { set ok [expr {$net ne "" && $net ni $ties}] }
            *,in,* { set ok [expr {$net in $ties}] }
            *,out,* {
                set ok [expr {$net eq "" || [llength [[$iterm getNet] getITerms]] == 1 && ![llength [[$iterm getNet] getBTerms]]}]
            }
        }
        if {!$ok} {
            lappend untied "[$inst getName]/$pin ([expr {$net eq "" ? "open" : $net}])"
        }
    }
}
verdict spare_ties [expr {$spare_count && ![llength $untied]}] \
    "pins off the convention [llength $untied] ([listed $untied])"

# area
note ""
note [format "%-6s %-22s %6s %9s" kind master count area_um2]
foreach {kind master count} $spare_kinds {
    note [format "%-6s %-22s %6d %9.2f" $kind $master \
        [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}] \
        [expr {[dict exists $kind_area $kind] ? [dict get $kind_area $kind] : 0.0}]]
}
note [format "%-6s %-22s %6d %9.2f" total "with any off the table" $spare_count $spare_area]
note ""
set share [expr {$logic_area > 0.0 ? 100.0 * $spare_area / $logic_area : 100.0}]
verdict spare_area [expr {$spare_count && $share <= $area_share_max}] \
    [format "%.2f um2, %.2f%% of the logic (at most %.2f%%)" $spare_area $share $area_share_max]
verdict logic_area [expr {$logic_area > 0.0 && $logic_area <= $logic_area_max}] \
    [format "%.1f um2 (at most %.1f): standard cells but spares, taps, fill and decap" $logic_area $logic_area_max]

# clusters
note ""
note [format "%-7s %8s %8s %6s %6s %-13s %s" cluster x_um y_um cells delay flop_clocks missing]
set complete {}
set incomplete {}
set short_delay {}
set ring_clusters {}
set core_clusters {}
foreach cluster [lsort [dict keys $clusters]] {
    set members [dict get $clusters $cluster]
    set x 0.0
    set y 0.0
    set have [dict create]
    set ring_flop 0
    set core_flop 0
    foreach member $members {
        lassign $member inst kind
        lassign [centre $inst] cell_x cell_y
        set x [expr {$x + $cell_x}]
        set y [expr {$y + $cell_y}]
        dict incr have $kind
        if {$kind eq "flop"} {
            incr ring_flop [dict exists $ring_names [$inst getName]]
            incr core_flop [dict exists $core_names [$inst getName]]
        }
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set missing {}
    dict for {kind count} $needed {
        if {$count && (![dict exists $have $kind] || [dict get $have $kind] < $count)} {
            lappend missing $kind
        }
    }
    set delays [expr {[dict exists $have delay] ? [dict get $have delay] : 0}]
    if {[llength $missing]} {
        lappend incomplete c$cluster
    } else {
        lappend complete [list $cluster $x $y $delays]
        if {$ring_flop && $delays >= $ring_delay_min} {
            lappend ring_clusters [list $cluster $x $y $delays]
        }
        if {$core_flop} {
            lappend core_clusters [list $cluster $x $y $delays]
        }
    }
    if {$delays < $delay_min || ($ring_flop && $delays < $ring_delay_min)} {
        lappend short_delay c$cluster
    }
    set clocks [concat [expr {$core_flop ? "clk" : ""}] [expr {$ring_flop ? "ring_clk" : ""}]]
    note [format "c%-6s %8.2f %8.2f %6d %6d %-13s %s" $cluster $x $y [llength $members] $delays \
        [expr {[llength $clocks] ? [join $clocks ,] : "none"}] [listed $missing]]
}
note ""
verdict complete [expr {[dict size $clusters] && ![llength $incomplete]}] \
    "[llength $complete] of [dict size $clusters] clusters hold every kind but delay, incomplete: [listed $incomplete]"
verdict delay_cells [expr {[dict size $clusters] && ![llength $short_delay]}] \
    "clusters with fewer than $delay_min delay cells, or fewer than $ring_delay_min beside a ring_clk flop:\
 [llength $short_delay] ([listed $short_delay]), [llength $ring_clusters] complete clusters with a ring_clk flop\
 and at least $ring_delay_min, [llength $core_clusters] with a clk flop"

# registers
proc nearest {point candidates} {
    lassign $point x y
    set best ""
    set distance 1e9
    foreach candidate $candidates {
        lassign $candidate cluster cluster_x cluster_y
        set here [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
        if {$here < $distance} {
            set distance $here
            set best c$cluster
        }
    }
    return [list $distance $best]
}

# Every register against the nearest complete cluster, the search's and
# the report's against one with a clk flop, and the ring node's against one
# with a ring_clk flop and the ring's delay cells
proc reach_verdict {name registers clusters bound what} {
    set worst -1.0
    set worst_name ""
    set worst_cluster ""
    set far 0
    foreach inst $registers {
        lassign [nearest [centre $inst] $clusters] distance cluster
        if {$distance > $worst} {
            set worst $distance
            set worst_name [$inst getName]
            set worst_cluster $cluster
        }
        if {$distance > $bound} {
            incr far
        }
    }
    if {[llength $clusters] && [llength $registers]} {
        set detail [format "%.1f um (at most %.1f) from %s to %s, %d of %d registers farther" \
            $worst $bound $worst_name $worst_cluster $far [llength $registers]]
    } else {
        set detail "[llength $registers] registers, [llength $clusters] clusters with $what"
    }
    verdict $name [expr {[llength $registers] && [llength $clusters] && $worst <= $bound}] "$detail, nearest $what"
}

set registers {}
set unit_registers {}
set ring_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
    lappend registers $inst
    if {[string match u_ring.* [$inst getName]] || [dict exists $ring_names [$inst getName]]} {
        lappend ring_registers $inst
    } elseif {[regexp {^u_(search|report)\.} [$inst getName]]} {
        lappend unit_registers $inst
    }
}
reach_verdict register_reach $registers $complete $register_reach_max "complete cluster"
reach_verdict unit_reach $unit_registers $core_clusters $unit_reach_max "complete cluster with a clk flop"
reach_verdict ring_reach $ring_registers $ring_clusters $ring_reach_max \
    "complete cluster with a ring_clk flop and $ring_delay_min delay cells"

note [expr {$failures ? "spare checks FAIL, $failures failed" : "spare checks PASS"}]

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report

if {$failures} {
    utl::error FLW 201 "$failures spare checks failed"
}
