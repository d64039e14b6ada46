# Well taps and row end caps
source [file dirname [info script]]/settings.tcl
set input $build_dir/5_grid.odb
set timing 0
source $flow_dir/load.tcl

# The rows beside the macros are short (about 14 um in each channel), so
# every row keeps an end cap at both ends, which is a tap on this kit, and
# no row is dropped for its width.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $pin_keepout -halo_width_y $macro_keepout_south -row_min_width 0

global_connect

write_db $build_dir/6_taps.odb
