# Scan flops: every DFFHQN becomes its SDFH twin, except the reset
# synchronizers. The stock scan_replace fails on this kit, so we swap the
# masters by hand. SDFH has QN only, like DFFHQN, so polarity is kept.
source [file dirname [info script]]/settings.tcl
set input $build_dir/6_taps.odb
set timing 0
source $flow_dir/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        utl::error FLW 40 "$name is a [$master getName], which has no scan twin"
    }
    if {[string match $reset_sync_pattern $name]} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }

    # Until the chains are stitched, SI loops back from the flop's own QN.
    # This keeps every SI path inside its own register, so no false crossing
    # or long path appears, and no tie net of thousands of pins pulls the
    # global placement together.
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan"]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SE] connect $scan_net
    [$scan_inst findITerm SI] connect $output
    incr swapped
}

global_connect
puts "scan flops $swapped, reset synchronizer flops kept $kept"

write_db $build_dir/7_scan.odb
