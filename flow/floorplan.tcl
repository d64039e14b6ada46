# Die, core rows and routing tracks
source [file dirname [info script]]/settings.tcl
set input $synth_odb
set timing 0
source $flow_dir/load.tcl

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform_dir/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
puts [format "core %.3f x %.3f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]

write_db $build_dir/2_floorplan.odb
