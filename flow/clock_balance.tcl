# Leaf balancing of the clk tree
# The tree builder balances its gated branches and its own delay buffers
# coarsely: in r08 the leaf groups of clk (registers on one leaf net) ended
# 285 to 393 ps after the port at SS, each group within 5 ps. We walk the
# tree from the port, and where a whole subtree comes early we put delay
# cells ahead of it, at the highest node that serves, so that every group
# ends near the latest one. Passes repeat on the new timing until no
# subtree is early by more than half the smallest pad. The callers estimate
# the parasitics before each pass.

set clock_pad_count 0

# Pad delays as measured on r08's tree at SS, each cell driving one tree
# cell: BUFx2 SL 20 ps, BUFx2 L 23, HB1 28, HB2 39, HB3 53, HB4 63
set clock_pad_table {
    HB4xp67_ASAP7_75t_L 63 HB3xp67_ASAP7_75t_L 52 HB2xp67_ASAP7_75t_L 42
    HB1xp67_ASAP7_75t_L 30 BUFx2_ASAP7_75t_L 25 BUFx2_ASAP7_75t_SL 17
}

# cells of the tree by the pins they pass the clock through
proc clock_cell_pins {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return {CLK GCLK}
    }
    if {[regexp {^(BUF|HB)} $master]} {
        return {A Y}
    }
    return ""
}

# late rising arrival of clk at a pin, ps
proc clock_arrival {pin_name {corner slow}} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} {
            lappend found [$path arrival]
        }
    }
    $paths finish
    if {![llength $found]} {
        return ""
    }
    return [expr {1e12 * [tcl::mathfunc::max {*}$found]}]
}

# Walks the tree below a net. Fills the arrays children (tree cells driven
# by a cell), latest (latest register arrival below a cell) and root_cells.
proc clock_subtree {net parent} {
    upvar #0 clock_children children clock_latest latest clock_sinks sinks clock_pins pins clock_direct direct
    set result ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set through [clock_cell_pins $inst]
        if {[llength $through] && [[$iterm getMTerm] getName] eq [lindex $through 0]} {
            lappend children($parent) $inst
            set output [[$inst findITerm [lindex $through 1]] getNet]
            set latest($inst) ""
            if {$output ne "NULL"} {
                clock_subtree $output $inst
            }
            set time $latest($inst)
        } elseif {[$master isSequential] && ![$master isBlock]} {
            set pin_name [$inst getName]/[[$iterm getMTerm] getName]
            set time [clock_arrival $pin_name]
            if {$time eq ""} continue
            lappend pins($parent) $pin_name
            if {![info exists direct($parent)] || $time > $direct($parent)} {
                set direct($parent) $time
            }
            incr sinks
        } else {
            continue
        }
        if {$time ne "" && ($latest($parent) eq "" || $time > $latest($parent))} {
            set latest($parent) $time
        }
    }
}

# Puts a chain of pad cells ahead of a tree cell's clock input.
proc clock_pad {inst masters} {
    global clock_pad_count
    set block [ord::get_db_block]
    set input [$inst findITerm [lindex [clock_cell_pins $inst] 0]]
    lassign [$inst getLocation] x y
    foreach master $masters {
        set net [$input getNet]
        while {[$block findInst clock_pad_$clock_pad_count] ne "NULL"} {
            incr clock_pad_count
        }
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_pad_$clock_pad_count]
        set pad_net [odb::dbNet_create $block clock_pad_net_$clock_pad_count]
        incr clock_pad_count
        $pad_net setSigType CLOCK
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        $input disconnect
        $input connect $pad_net
        [$pad findITerm Y] connect $pad_net
        [$pad findITerm A] connect $net
        set input [$pad findITerm A]
    }
}

# Puts a chain of pad cells between a tree cell and the registers that it
# drives itself, where it also drives more of the tree.
proc clock_pad_sinks {inst pin_names masters} {
    global clock_pad_count
    set block [ord::get_db_block]
    set net [[$inst findITerm [lindex [clock_cell_pins $inst] 1]] getNet]
    set sinks {}
    foreach pin_name $pin_names {
        regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
        lappend sinks [[$block findInst $inst_name] findITerm $term_name]
    }
    lassign [[[lindex $sinks 0] getInst] getLocation] x y
    foreach master $masters {
        while {[$block findInst clock_pad_$clock_pad_count] ne "NULL"} {
            incr clock_pad_count
        }
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_pad_$clock_pad_count]
        set pad_net [odb::dbNet_create $block clock_pad_net_$clock_pad_count]
        incr clock_pad_count
        $pad_net setSigType CLOCK
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        [$pad findITerm A] connect $net
        [$pad findITerm Y] connect $pad_net
        set net $pad_net
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
}

# Pad cells for a delay from a table of master and delay, longest first,
# the rest rounded to the nearest step
proc clock_pad_cells {delay table} {
    set cells {}
    foreach {master step} $table {
        while {$delay >= $step} {
            lappend cells $master
            set delay [expr {$delay - $step}]
        }
    }
    set last [lindex $table end-1]
    if {$delay >= [lindex $table end] / 2.0} {
        lappend cells $last
    }
    return $cells
}

# Pad cells for registers that a tree cell drives itself. A delay cell is
# weak: in r18 one HB1xp67 drove six registers and a spare flop over
# 14.9 x 7.6 um, and its clock slew read 91.7 ps at TT against the 60 ps
# limit. With more than one sink the chain therefore ends in a buffer, and
# the delay cells ahead of it make up the rest.
proc clock_pad_sinks_cells {delay table sinks} {
    set cells [clock_pad_cells $delay $table]
    if {$sinks < 2 || ![llength $cells] || [regexp {^BUF} [lindex $cells end]]} {
        return $cells
    }
    set driver [expr {$sinks > 8 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set rest [clock_pad_cells [expr {$delay - [dict get $table BUFx2_ASAP7_75t_L]}] $table]
    return [concat $rest $driver]
}

# The tree below a net, timed. The caller estimates the parasitics first.
proc clock_walk {root_net} {
    global clock_children clock_latest clock_sinks clock_pins clock_direct
    array unset clock_children
    array unset clock_latest
    array unset clock_pins
    array unset clock_direct
    set clock_sinks 0
    set clock_latest(root) ""
    sta::worst_slack_cmd max
    clock_subtree $root_net root
}

proc clock_balance_pass {root_net table margin {target ""}} {
    global clock_children clock_latest clock_sinks clock_pins clock_direct
    clock_walk $root_net
    if {$target eq ""} {
        set target $clock_latest(root)
    }
    set smallest [expr {[lindex $table end] / 2.0}]

    # top down: a pad serves the whole subtree, so the highest early node
    # takes it and its children only the rest
    set padded 0
    set cells 0
    set queue [lmap inst $clock_children(root) {list $inst 0.0}]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry inst shift
        if {$clock_latest($inst) eq ""} continue
        set early [expr {$target - $clock_latest($inst) - $shift - $margin}]
        if {$early >= $smallest} {
            set masters [clock_pad_cells $early $table]
            clock_pad $inst $masters
            incr padded
            incr cells [llength $masters]
            foreach master $masters {
                set shift [expr {$shift + [dict get $table $master]}]
            }
        }
        if {[info exists clock_children($inst)]} {
            foreach child $clock_children($inst) {
                lappend queue [list $child $shift]
            }
            if {[info exists clock_direct($inst)]} {
                set early [expr {$target - $clock_direct($inst) - $shift - $margin}]
                if {$early >= $smallest} {
                    set masters [clock_pad_sinks_cells $early $table [llength $clock_pins($inst)]]
                    clock_pad_sinks $inst $clock_pins($inst) $masters
                    incr padded
                    incr cells [llength $masters]
                }
            }
        }
    }
    return [list $target $clock_sinks $padded $cells]
}

# Spread of the leaf groups' latest arrivals under a net, at both corners.
# A leaf group is the registers that one tree cell drives.
proc clock_leaf_spread {root_net} {
    global clock_pins clock_direct
    clock_walk $root_net
    set slow {}
    set fast {}
    foreach inst [array names clock_pins] {
        if {$inst eq "root"} continue
        lappend slow $clock_direct($inst)
        lappend fast [tcl::mathfunc::max {*}[lmap pin $clock_pins($inst) {clock_arrival $pin fast}]]
    }
    return [format "%.1f to %.1f ps at SS, %.1f to %.1f ps at FF, over %d leaf groups" \
        [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
        [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] [llength $slow]]
}

# SRAM pairs padded down to a lead on their input registers
# Each pair's buffer (sram_clock_buffer_N) drives both clock pins, so the
# pair is padded by the smaller of its two leads. With pad 0 it only reports.
proc sram_clock_trim {lead table {pad 1}} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set smallest [expr {[lindex $table end] / 2.0}]
    foreach buffer [$block getInsts] {
        if {![string match sram_clock_buffer_* [$buffer getName]]} continue
        set leads {}
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            set sram [$iterm getInst]
            if {![[$sram getMaster] isBlock]} continue
            set times {}
            foreach register [input_registers $sram] {
                set time [clock_arrival $register/CLK]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            set clock [clock_arrival [$sram getName]/[[$iterm getMTerm] getName]]
            if {![llength $times] || $clock eq ""} {
                utl::error FLW 173 "no clock arrival for [$sram getName] or its input registers"
            }
            lappend leads [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $clock}]
        }
        set early [expr {[tcl::mathfunc::min {*}$leads] - $lead}]
        set masters {}
        if {$pad && $early >= $smallest} {
            set masters [clock_pad_cells $early $table]
            clock_pad $buffer $masters
        }
        utl::info FLW 174 [format "%s: leads %s ps, %d pad cells" [$buffer getName] [lmap value $leads {format %.1f $value}] [llength $masters]]
    }
}
