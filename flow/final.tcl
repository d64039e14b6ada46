# Fill, supplies, and the views for the GDS and sign-off
source [file dirname [info script]]/settings.tcl
set input $build_dir/16_eco.odb
set timing 0
source $flow_dir/load.tcl

# Each Vt has its own implant, so every flavour brings its own fill.
set fill {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill
global_connect

utl::teeStringBegin
check_placement -verbose
set placement [utl::teeStringEnd]
if {[regexp {DPL-0[0-9]+.*(violation|overlap|not placed)} $placement]} {
    utl::error FLW 150 "placement is not legal"
}

write_db $build_dir/17_final.odb

write_def $build_dir/srsa_final.def

# netlist without taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog $build_dir/srsa_final.v -remove_cells $physical
