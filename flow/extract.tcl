# Parasitics of a routed database, in a session of its own
# extract_parasitics drops the router's patches from the block it reads, so
# a stage that writes its database extracts here instead.
source [file dirname [info script]]/settings.tcl
set input $::env(EXTRACT_DB)
set timing 0
source $flow_dir/load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
