# Timing-driven global placement around the slices
source [file dirname [info script]]/settings.tcl
set input $build_dir/8_slices.odb
set timing 1
source $flow_dir/load.tcl

set_dont_use [get_lib_cells $dont_use_cells]

# Every endpoint must be constrained. The check names each one it finds.
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set unconstrained [utl::teeStringEnd]
if {[regexp {unconstrained endpoints} $unconstrained]} {
    utl::error FLW 60 "unconstrained endpoints in $sdc_file"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density $place_density

# Buffers from the timing-driven passes join the supplies, and no cell may
# be left with a supply pin open.
global_connect
set open 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    utl::error FLW 61 "$open supply pins are not connected"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build_dir/9_global.odb
