# Clock arrival at the registers, clock gates and SRAMs after the tree.
# CHECK_DB names another database, CHECK_REPORT another report file, and
# SPEF_SLOW with SPEF_FAST the parasitics of the two corners.
source [file dirname [info script]]/settings.tcl
set input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/17_final.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/report/clock_tree.txt"}]
file delete $report_file
if {![file exists $input]} {
    utl::error FLW 110 "no database at $input"
}

# With the tree built, the constraints propagate every clock and take the
# port budgets from the mean register arrival.
set ::clock_tree_built 1
set timing 1
source $flow_dir/load.tcl

set block [ord::get_db_block]
set corners {slow fast}
set lines [list "database [file normalize $input]"]

proc note {line} {
    global lines
    puts $line
    lappend lines $line
}

# parasitics
set signoff_spef [file join $root_dir build signoff srsa parasitics]
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    set parasitics "SPEF $::env(SPEF_SLOW) and $::env(SPEF_FAST)"
} elseif {[file exists $signoff_spef/SS.spef] && [file exists $signoff_spef/FF.spef]
          && [file mtime $signoff_spef/SS.spef] >= [file mtime $input]
          && [file mtime $signoff_spef/FF.spef] >= [file mtime $input]} {
    read_spef -corner slow $signoff_spef/SS.spef
    read_spef -corner fast $signoff_spef/FF.spef
    set parasitics "sign-off SPEF in $signoff_spef"
} elseif {![catch {grt::have_routes} routed] && $routed} {
    estimate_parasitics -global_routing
    set parasitics "estimate_parasitics -global_routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimate_parasitics -placement"
}
note "parasitics $parasitics"
note "arrival: late rising edge at the clock pin, ps, with the derates of the constraints"

foreach name {clk ring_clk} {
    set clock [sta::find_clock $name]
    if {$clock in {"" NULL} || ![$clock is_propagated]} {
        utl::error FLW 111 "clock $name is missing or not propagated"
    }
}

# Late arrival of the rising clock edge at a pin, in ps, by corner and
# clock. Only a non-inverted edge from the clock source counts, so a sink
# under an odd number of inverters has no arrival and is reported.
proc arrivals {pin} {
    set found [dict create]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {![dict exists $found $corner $clock] || $time > [dict get $found $corner $clock]} {
            dict set found $corner $clock $time
        }
    }
    $paths finish
    return $found
}

# The path iterators see arrivals only after a full timing update.
sta::worst_slack_cmd max

# clock pins by kind
set flops {}
set gates {}
set srams {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] && [$master getName] eq $macro_master} {
        lappend srams $pin
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $pin
    } elseif {[$master isSequential]} {
        lappend flops $pin
    }
}
# registers behind a clock gate, found up the clock net through buffers
proc gated_net {net} {
    global gated_of
    set name [$net getName]
    if {[info exists gated_of($name)]} {
        return $gated_of($name)
    }
    set gated_of($name) 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated_of($name) 1
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set gated_of($name) [gated_net [$input getNet]]
                }
            }
        }
    }
    return $gated_of($name)
}
set ungated_flops {}
set gated_flops {}
foreach pin $flops {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
    if {$net ne "NULL" && [gated_net $net]} {
        lappend gated_flops $pin
    } else {
        lappend ungated_flops $pin
    }
}

set by_pin [dict create]
set unclocked {}
foreach pin [concat $flops $gates $srams] {
    set found [arrivals $pin]
    if {![dict size $found]} {
        lappend unclocked [get_full_name $pin]
    }
    dict set by_pin [[sta::sta_to_db_inst [$pin instance]] getName] $found
}

# by instance, since every sink has one clock pin
proc arrival_of {pin corner clock} {
    global by_pin
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $by_pin $name $corner $clock]} {
        return [dict get $by_pin $name $corner $clock]
    }
    return ""
}

proc summary {pins corner clock} {
    set times {}
    foreach pin $pins {
        set time [arrival_of $pin $corner $clock]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return {}
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}

source $flow_dir/sram_inputs.tcl

set table_format "%-6s %-9s %-7s %6s %8s %8s %8s %8s"
set skews [dict create]
set leads {}
set missing {}
foreach corner $corners {
    note ""
    note [format $table_format $corner clock sinks count "min" mean "max" skew]
    foreach clock {clk ring_clk} {
        set groups [list flops $flops ungated $ungated_flops gated $gated_flops gates $gates]
        if {$clock eq "clk"} {
            lappend groups srams $srams
        }
        foreach {kind pins} $groups {
            set figures [summary $pins $corner $clock]
            if {![llength $figures]} {
                lappend missing "$corner $clock $kind"
                note [format $table_format $corner $clock $kind 0 - - - -]
                continue
            }
            lassign $figures count low mean high skew
            note [format "$table_format" $corner $clock $kind $count \
                [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f $skew]]
            if {$kind eq "flops"} {
                dict set skews $corner $clock $skew
            }
        }
    }
}

# SRAM clocks against the registers that drive their inputs
note ""
set sram_format "%-6s %-40s %8s %8s %8s %6s"
note [format $sram_format corner SRAM arrival drivers lead count]
set drivers [dict create]
foreach pin $srams {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set drivers [get_full_name $pin] [input_registers $inst]
}
foreach corner $corners {
    foreach pin $srams {
        set name [get_full_name $pin]
        set arrival [arrival_of $pin $corner clk]
        set times {}
        foreach register [dict get $drivers $name] {
            if {[dict exists $by_pin $register $corner clk]} {
                lappend times [dict get $by_pin $register $corner clk]
            }
        }
        if {$arrival eq "" || ![llength $times]} {
            lappend missing "$corner $name"
            note [format $sram_format $corner [get_full_name [$pin instance]] - - - [llength $times]]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set lead [expr {$mean - $arrival}]
        lappend leads [list $corner [get_full_name [$pin instance]] $lead]
        note [format $sram_format $corner [get_full_name [$pin instance]] [format %.1f $arrival] [format %.1f $mean] \
            [format %.1f $lead] [llength $times]]
    }
}

# verdicts
note ""
set failures 0
proc verdict {name ok detail} {
    global failures
    note [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

verdict arrivals [expr {![llength $unclocked] && ![llength $missing] && [llength $srams] == 8}] \
    "[llength $flops] register, [llength $gates] clock gate and [llength $srams] SRAM clock pins (8 SRAMs),\
 [llength $unclocked] without a rising clock arrival ([expr {[llength $unclocked] ? [lrange $unclocked 0 2] : "none"}]), figures missing: [expr {[llength $missing] ? [lrange $missing 0 3] : "none"}]"

# The 60 ps skew bound is our own budget from the plan, not a limit of the
# specification.
set slow_skew [expr {[dict exists $skews slow clk] ? [dict get $skews slow clk] : ""}]
verdict clk_skew [expr {$slow_skew ne "" && $slow_skew <= 60.0}] \
    [expr {$slow_skew eq "" ? "no skew figure for clk at slow" : [format "%.1f ps over the clk registers at slow (at most 60)" $slow_skew]}]

set worst_early ""
set worst_late ""
set outside {}
foreach entry $leads {
    lassign $entry corner name lead
    if {$worst_early eq "" || $lead > [lindex $worst_early 2]} {
        set worst_early $entry
    }
    if {$worst_late eq "" || $lead < [lindex $worst_late 2]} {
        set worst_late $entry
    }
    if {$lead < 0.0 || $lead > 60.0} {
        lappend outside "$corner [lindex [split $name .] 1]"
    }
}
set sram_ok [expr {[llength $leads] == 2 * 8 && ![llength $outside]}]
verdict sram_clock $sram_ok \
    [expr {![llength $leads] ? "no SRAM lead computed" : [format "%d SRAM clocks of 16 computed, lead on their input registers %.1f to %.1f ps (0 to 60, aim 30 to 40), outside: %s" \
        [llength $leads] [lindex $worst_late 2] [lindex $worst_early 2] [expr {[llength $outside] ? $outside : "none"}]]}]

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report [join $lines \n]
close $report

if {$failures} {
    utl::error FLW 112 "$failures clock checks failed"
}
