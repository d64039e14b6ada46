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

# Boundary
# The routing blockages above the drawn top come out, since the abstract
# would obstruct the whole die with them. Their lower edge is kept as a
# property of the block for the LEF view.
set block [ord::get_db_block]
set top ""
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box yMin] > [[$block getCoreArea] yMax] && [$box yMax] == [[$block getDieArea] yMax]} {
        set top [$box yMin]
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {!$removed} {
    utl::error FLW 153 "no routing blockage above the drawn top"
}
odb::dbIntProperty_create $block drawn_top $top
utl::info FLW 154 "$removed routing blockages above [format %.3f [expr {double($top) / [$block getDbUnitsPerMicron]}]] um taken out"

# Spare flops held from here on
# The tree builder and the restitch cannot connect a held instance
# (ODB-0370), and every hold repair up to the ECO stage buffers the scan
# links at their QN, so the flops are held only once those are done.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_c*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
if {!$spare_flops} {
    utl::error FLW 151 "no spare flop found"
}
utl::info FLW 152 "$spare_flops spare flops held"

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
