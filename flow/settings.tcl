# Outline, fixed at RTL freeze from a routed run
set die_width 226.0
set die_height 141.0

# paths
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root_dir/build/flow"}]
set synth_odb $build_dir/results/asap7/srsa/base/1_synth.odb
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set slice_sites $build_dir/slice_sites.tsv

# The flow times and repairs with the functional constraints, as synthesis
# does. They hold every path at 941 ps, scan links inside a clock domain
# included, since SI has its own checks. Shift adds only the paths between
# core and ring node on the common clock at 10 ns, which the shift mode
# times after the tree. With test_mode free instead, the ring node would be
# held to 941 ps on clk as well as to its own clock.
set sdc_file $flow_dir/srsa_func.sdc

# floorplan
set site asap7sc7p5t
set core_margin 1.08

# macros
set macro_master fakeram_256x128
set east_strip 22.0
set pin_keepout 1.5
set macro_keepout_south 1.08

# pins
set pin_layer_side M4
set pin_layer_south M5

# power grid
set strap_pitch_m7 10.0
set strap_pitch_top 10.8

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
set scan_chains 16
set reset_sync_pattern {u_reset_sync_*}
set ring_clock_mux {u_clock_mux_ring.*}

# routing layers, signals on M1 to M7
set min_routing_layer M2
set max_routing_layer M7

# placement
set place_density 0.60
set max_fanout 48
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
