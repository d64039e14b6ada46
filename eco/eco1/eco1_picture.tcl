# Picture of ECO 1's final layout, without the power grid
source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
set input $build_dir/17_final.odb
set timing 0
source $flow_dir/load.tcl

set ::env(QT_QPA_PLATFORM) offscreen
file mkdir $build_dir/report
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/report/eco1_final.png
