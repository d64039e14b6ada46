# Timing of the new registers at global route, before detailed routing
source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
set input $build_dir/eco1_placed.odb
set timing 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set report_file $build_dir/report/eco1_groute.txt
set flops {{u_search.limited$_SDFFE_PP0P_} {u_search.result_limited$_DFF_P_} {u_report.m_axis_tdata\[47\]$_SDFF_PN0_}}
utl::teeStringBegin
puts "# new registers at global route (estimate_parasitics -global_routing), setup at SS and hold at FF"
foreach flop $flops {
    foreach pin {D SI} {
        report_checks -path_delay max -corner slow -to [get_pins $flop/$pin] -digits 1
        report_checks -path_delay min -corner fast -to [get_pins $flop/$pin] -digits 1
    }
}
puts "# the report bank's clock gate, whose enable m_axis_tready reaches"
report_checks -path_delay max -corner slow -to [get_pins u_report.u_cg_data.u_icg/ENA] -digits 1
report_checks -path_delay min -corner fast -to [get_pins u_report.u_cg_data.u_icg/ENA] -digits 1
puts "# the new output"
report_checks -path_delay max -corner slow -to [get_ports {m_axis_tdata[47]}] -digits 1
report_checks -path_delay min -corner fast -to [get_ports {m_axis_tdata[47]}] -digits 1
puts "# whole design"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set text [utl::teeStringEnd]
set target [open $report_file w]
puts $target $text
close $target

# Slack of each new endpoint, one line each, from the reports above in
# their order: setup then hold for each pin
set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
set slacks [lmap {line value} $slacks {set value}]
if {[llength $slacks] < 12} {
    utl::error FLW 360 "only [llength $slacks] slacks in the report of the new registers"
}
set lines {}
set index 0
foreach flop $flops {
    foreach pin {D SI} {
        lappend lines [format "%s/%s setup SS %s ps, hold FF %s ps" [string map {\\ {}} $flop] $pin \
            [lindex $slacks $index] [lindex $slacks [expr {$index + 1}]]]
        incr index 2
    }
}
set target [open $report_file a]
puts $target [join $lines "\n"]
close $target
puts [join $lines "\n"]
