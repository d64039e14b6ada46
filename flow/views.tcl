# Hand-off views of the final block, one corner or mode a session
# With two corners loaded, a timing model takes the slow clock-to-output
# into the fast view too, which would hide hold misses at the top. So each
# Liberty view is written in a session that reads one corner only.
source [file dirname [info script]]/settings.tcl
set view $::env(VIEW)
set corner_tag [dict get {ss SS ff FF func SS shift SS} $view]
set mode [expr {$view eq "shift" ? "shift" : "func"}]
set view_dir $build_dir/views
file mkdir $view_dir

# Liberty of one corner
source $platform_dir/liberty_suppressions.tcl
foreach vt {L R SL} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

read_db $build_dir/17_final.odb
read_spef $build_dir/17_final.spef

# constraints of the mode
# The top drives the ports with its own cells, so the timing models are
# written without the block's driving cell. Kept in, it adds the buffer's
# delay to every arc and the top reads hold too optimistic.
set sdc_file $flow_dir/srsa_$mode.sdc
if {$view in {ss ff}} {
    set source_file [open $sdc_file]
    set constraints [regsub -all -line {^set_driving_cell .*$} [read $source_file] {}]
    close $source_file
    set sdc_file $view_dir/srsa_${mode}_no_drive.sdc
    set target [open $sdc_file w]
    puts $target $constraints
    close $target
}

set ::clock_tree_built 1
utl::teeStringBegin
set sdc_status [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [utl::teeStringEnd]
if {$sdc_status || [regexp {(WARNING|ERROR|Warning|Error)} $sdc_messages]} {
    utl::error FLW 160 "$sdc_file does not read cleanly: $sdc_error"
}
set_propagated_clock [all_clocks]

# views
if {$view in {ss ff}} {
    file delete $sdc_file
    set library srsa_$view
    write_timing_model -library_name $library $view_dir/$library.lib
    utl::info FLW 161 "wrote $view_dir/$library.lib"
} else {
    # port budgets resolved to numbers for the top
    write_sdc -no_timestamp $view_dir/srsa_$mode.sdc
    utl::info FLW 162 "wrote $view_dir/srsa_$mode.sdc"
}
if {$view eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/srsa.lef
    utl::info FLW 163 "wrote $view_dir/srsa.lef"
}
