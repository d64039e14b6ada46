# Pictures of ECO 1: the die, and the east edge where the new cells went
source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
set input $build_dir/17_final.odb
set timing 0
source $flow_dir/load.tcl

set ::env(QT_QPA_PLATFORM) offscreen
file mkdir $build_dir/report
select -type Inst -name {eco1_.*} -highlight 0
select -type Inst -name {u_search\.limited.*} -highlight 0
select -type Inst -name {u_search\.result_limited.*} -highlight 0
select -type Inst -name {u_report\.m_axis_tdata\\\[47\\\].*} -highlight 0
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/report/eco1_final.png
save_image -area {196 8 226 40} -resolution 0.03 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/report/eco1_detail.png
