# Scan chain tracing, for the floorplan and final checks. From each net we
# search through buffers, delay cells, inverters and the scan link gates
# for the SI pins and the scan_out port that it reaches. Functional fanout of a QN passes the same cells, so a
# step that finds two SI pins is a fork and fails the chain.
proc chain_cell {inst} {
    set name [[$inst getMaster] getName]
    if {[string match scan_link_* [$inst getName]]} {
        return link
    } elseif {[regexp {^(BUF|HB|DLY)} $name]} {
        return buffer
    } elseif {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    return ""
}

proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc next_stops {start port} {
    global block
    set stops {}
    set queue [list [list $start 0 0]]
    set seen [dict create $start 1]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverters buffers
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                lappend stops [list port $port $inverters $buffers]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend stops [list flop $inst $inverters $buffers]
                continue
            }
            set kind [chain_cell $inst]
            if {$kind eq "link" && $pin eq "A"} {
                set out [$inst findITerm Y]
            } elseif {$kind in {buffer inverter} && [single_input $inst]} {
                set out [output_of $inst]
            } else {
                continue
            }
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            set next [$out getNet]
            if {![dict exists $seen $next]} {
                dict set seen $next 1
                lappend queue [list $next [expr {$inverters + ($kind eq "inverter")}] [expr {$buffers + ($kind eq "buffer")}]]
            }
        }
    }
    return $stops
}

# First clock gate above a clock net, and the clock at its root
proc clock_source {net} {
    global ring_clock_mux clock_source_of
    set name [$net getName]
    if {[info exists clock_source_of($name)]} {
        return $clock_source_of($name)
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [set clock_source_of($name) [list "" clk]]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 201 "clock net $name has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match $ring_clock_mux [$inst getName]]} {
        set result [list "" ring_clk]
    } elseif {[string match ICG* $cell]} {
        set result [list [$inst getName] [lindex [clock_source [[$inst findITerm CLK] getNet]] 1]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        set result [clock_source [[$inst findITerm A] getNet]]
    } else {
        utl::error FLW 202 "clock net $name is driven by [$inst getName] ($cell)"
    }
    return [set clock_source_of($name) $result]
}
