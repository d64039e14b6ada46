# Clock trim on global routes
# The tree stage balances on placement estimates. The routes spread the
# leaf groups again by up to 40 ps (trial c2), so each early subtree gets
# one more pad. The SRAM pairs are padded to the plan's lead of 35 ps
# here. With 15 ps, run r18 read leads of 3.3 to 22.8 ps after the trim,
# 7.4 to 28.8 at SS in sign-off and -6.1 to 7.3 at FF, where the inputs'
# hold wants them above zero: a pad on the pair's BUFx12 came out up to
# 12 ps longer than its table delay, and the FF leads were 5 to 22 ps
# below the SS ones. The pads are odb edits,
# which leave the parasitics estimator inconsistent for a later repair in
# the same session (EST-0104, trial c2), so this is a session of its own.
source [file dirname [info script]]/settings.tcl
set input $build_dir/13_shift.odb
set timing 1
set ::clock_tree_built 1
source $flow_dir/load.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 30
estimate_parasitics -global_routing

source $flow_dir/clock_balance.tcl
source $flow_dir/sram_inputs.tcl
set clock_root [[[ord::get_db_block] findBTerm clk] getNet]
utl::info FLW 170 "clk leaf groups before trim: [clock_leaf_spread $clock_root]"
set clock_target ""
for {set pass 0} {$pass < 3} {incr pass} {
    if {$pass < 2} {
        lassign [clock_balance_pass $clock_root $clock_pad_table 3 $clock_target] clock_target sinks padded cells
        utl::info FLW 171 [format "trim pass %d: target %.1f ps over %d registers, %d pad cells at %d nodes" $pass $clock_target $sinks $cells $padded]
    } else {
        sram_clock_trim 35 $clock_pad_table
    }
    detailed_placement
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
}
utl::info FLW 172 "clk leaf groups after trim: [clock_leaf_spread $clock_root]"
sram_clock_trim 35 $clock_pad_table 0

global_connect
utl::teeStringBegin
check_placement -verbose
set placement [utl::teeStringEnd]
if {[regexp {DPL-0[0-9]+.*(violation|overlap|not placed)} $placement]} {
    utl::error FLW 124 "placement is not legal"
}
write_db $build_dir/14_trim.odb
