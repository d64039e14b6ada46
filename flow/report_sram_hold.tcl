# Hold at the SRAM inputs after the tree, fast corner
# REPORT_DB names the database; the default is the clock-tree stage's.
source [file dirname [info script]]/settings.tcl
set input [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build_dir/12_cts.odb"}]
set timing 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef -corner fast $::env(REPORT_SPEF)
    set parasitics "SPEF $::env(REPORT_SPEF)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]
file mkdir $build_dir/report
set out [open $build_dir/report/sram_hold.txt w]
puts $out "# hold slack at the SRAM inputs, fast corner, [file tail $input], parasitics from $parasitics"
puts $out [format "%-28s %8s %8s %8s %8s %10s" bank wd_in addr_in we_in ce_in "hold cells"]

# hold cells in front of a pin, walked back through one-input cells
proc hold_cells {pin} {
    set count 0
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match hold* [$driver getName]]} break
        incr count
        set inputs [lsearch -all -inline -not [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
        set net [[lindex $inputs 0] getNet]
    }
    return $count
}

set worst 1e9
set failing 0
set total_cells 0
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $macro_master ? [$inst getName] : [continue]}}]] {
    set row [list $inst]
    set cells 0
    foreach class {wd_in addr_in we_in ce_in} {
        set least 1e9
        foreach pin [get_pins "$inst/$class*"] {
            set slack [get_property $pin slack_min]
            set least [expr {min($least, $slack)}]
            if {$slack < 0} {
                incr failing
            }
            set name [get_property $pin lib_pin_name]
            incr cells [hold_cells [[$block findInst $inst] findITerm $name]]
        }
        set worst [expr {min($worst, $least)}]
        lappend row [format %.1f $least]
    }
    incr total_cells $cells
    puts $out [format "%-28s %8s %8s %8s %8s %10d" {*}$row $cells]
}
puts $out [format "worst %.1f ps, %d pins failing, %d hold cells in front of SRAM inputs" $worst $failing $total_cells]
close $out
puts [exec cat $build_dir/report/sram_hold.txt]
