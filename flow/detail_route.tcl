# Detailed routing
source [file dirname [info script]]/settings.tcl
set input $build_dir/14_groute.odb
set timing 0
source $flow_dir/load.tcl

if {![grt::have_routes]} {
    utl::error FLW 130 "the database has no global routes"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route \
    -output_drc $build_dir/report/route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1

check_antennas
write_db $build_dir/15_routed.odb
