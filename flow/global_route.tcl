# Global routing, repair on routed estimates
source [file dirname [info script]]/settings.tcl
set input $build_dir/14_trim.odb
set timing 1
set ::clock_tree_built 1
source $flow_dir/load.tcl
source $flow_dir/groute_end.tcl

set_dont_use [get_lib_cells $dont_use_cells]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7*}]
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Routing stops at the boundary's drawn top
# The top level places the block against release 1.2's LEF, whose
# obstructions end 0.271 um below the north edge. The router otherwise uses
# the strip between the core and the north edge, and in the first release
# 2.0 build a net there rose to 140.837 um. The blockages stay through the
# ECO stage's routes, and the final stage takes them out.
set drawn_top 140.729
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} continue
    odb::dbObstruction_create $block $layer [$die xMin] [expr {round($drawn_top * $units)}] [$die xMax] [$die yMax]
}
file mkdir $build_dir/report
global_route \
    -congestion_iterations 30 \
    -congestion_report_file $build_dir/report/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on routed estimates
# Hold keeps 15 ps: two scan links at 5.3 ps here read -5.4 ps on the
# extracted routes of run r06.
# Cells that change are placed again and their nets rerouted in the same
# session, so the guides stay whole.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 10
detailed_placement
end_incremental_route -congestion_report_file $build_dir/report/congestion_repair.rpt

# Hold buffers and their legalization cost setup again (27 ps in the second
# pass), so setup gets a second round on the new routes, with 15 ps kept
# for detailed routing (5.1 ps here came out 0.6 ps routed in r07). Delay cells with
# long wires came out over the kit's 320 ps slew once routed, so the
# design repair keeps a margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100
detailed_placement
end_incremental_route -congestion_report_file $build_dir/report/congestion_repair.rpt

global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The kit has no antenna rules, so this only confirms that none apply.
check_antennas

utl::teeStringBegin
check_placement -verbose
set placement [utl::teeStringEnd]
if {[regexp {DPL-0[0-9]+.*(violation|overlap|not placed)} $placement]} {
    utl::error FLW 120 "placement is not legal"
}

write_db $build_dir/14_groute_func.odb
