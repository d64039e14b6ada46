# Hand-off views of the final block, one corner or mode a session
# With two corners loaded, a timing model takes the slow clock-to-output
# into the fast view too, which would hide hold misses at the top. So each
# Liberty view is written in a session that reads one corner only.
source [file dirname [info script]]/settings.tcl
set view $::env(VIEW)
# The headers name the final stage's content key, which follows from the
# sources alone, so two builds of one commit write equal views.
if {![info exists ::env(FLOW_KEY)] || ![regexp {^[0-9a-f]{32}$} $::env(FLOW_KEY)]} {
    utl::error FLW 167 "FLOW_KEY must give the final stage's content key"
}
set flow_key $::env(FLOW_KEY)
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

# The committed views open with a line naming their generator and the key.
proc head_view {path line} {
    set source [open $path]
    set text [read $source]
    close $source
    set target [open $path w]
    puts -nonewline $target "$line\n$text"
    close $target
}

proc origin {file} {
    global flow_key
    return "$file: written by flow/views.tcl (make views) from the final stage with flow key $flow_key"
}

# The hand-off copy of the slice placement runs from its own folder, so the
# flow's setup lines give way to the settings that the script uses and a
# database named by SLICE_DB. The algorithm between them is the flow's.
proc write_slice_script {path} {
    global flow_dir
    set source [open $flow_dir/slice_place.tcl]
    set flow_lines [split [read $source] "\n"]
    close $source
    set first [lsearch -exact $flow_lines {source $flow_dir/load.tcl}]
    set last [lsearch -exact $flow_lines {write_db $build_dir/8_slices.odb}]
    if {$first < 0 || $last < $first} {
        utl::error FLW 164 "flow/slice_place.tcl no longer loads and writes its database as expected"
    }
    set body [join [lrange $flow_lines [expr {$first + 1}] [expr {$last - 1}]] "\n"]

    # settings that the body reads
    set source [open $flow_dir/settings.tcl]
    set settings [read $source]
    close $source
    set carried {}
    foreach {- name} [regexp -all -inline -line {^set (\w+) } $settings] {
        if {![regexp "\\$$name\\y" $body]} continue
        if {$name eq "slice_sites"} continue
        if {$name in {flow_dir root_dir build_dir synth_odb platform_dir}} {
            utl::error FLW 165 "flow/slice_place.tcl reads the flow path $name"
        }
        global $name
        lappend carried "set $name [list [set $name]]"
    }

    set target [open $path w]
    puts $target "# [origin [file tail $path]]"
    puts $target {# The flow's flow/slice_place.tcl, made to run on its own. It reads the
# database named by SLICE_DB, which holds the block's netlist and floorplan
# (die, rows, macros, taps), such as the final database of a run. Standard
# cells other than taps lose their placement and fill and decap are removed,
# as before placement in the flow. It writes slice_sites.tsv and slices.odb
# into the folder it runs from.
#
#   SLICE_DB=srsa.odb openroad -exit slice_place.tcl

# settings of the flow}
    puts $target [join $carried "\n"]
    puts $target {set slice_sites slice_sites.tsv

# floorplan and netlist
if {![info exists ::env(SLICE_DB)] || ![file exists $::env(SLICE_DB)]} {
    utl::error FLW 52 "name the block's database in SLICE_DB"
}
read_db $::env(SLICE_DB)
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[$master getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    } else {
        $inst setPlacementStatus NONE
    }
}}
    puts $target $body
    puts $target "write_db slices.odb"
    close $target
}

# Scan chains in shift order, one row a flop and one for the chain's
# scan_out port. The inverted column gives the polarity at the flop's SI
# pin, or at the port, against the value driven into scan_in.
proc write_scan_table {path} {
    global flow_dir scan_chains block ring_clock_mux
    set block [ord::get_db_block]
    source $flow_dir/scan_trace.tcl
    set lines {}
    set flops 0
    set spares 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set in_port "scan_in\[$chain\]"
        set out_port "scan_out\[$chain\]"
        set rows {}
        set net [[$block findBTerm $in_port] getNet]
        set inversions 0
        while 1 {
            set stops [next_stops $net $out_port]
            if {[llength $stops] != 1} {
                utl::error FLW 168 "chain $chain forks or breaks after [llength $rows] flops"
            }
            lassign [lindex $stops 0] kind item inverters
            incr inversions $inverters
            if {$kind eq "port"} {
                lappend rows [list $out_port - [expr {$inversions % 2}]]
                break
            }
            set clock [lindex [clock_source [[$item findITerm CLK] getNet]] 1]
            lappend rows [list [string map {\\ {}} [$item getName]] $clock [expr {$inversions % 2}]]
            incr inversions
            set net [[$item findITerm QN] getNet]
        }
        set length [expr {[llength $rows] - 1}]
        set position 0
        incr flops $length
        foreach row $rows {
            lassign $row name clock inverted
            lappend lines [join [list $chain $in_port $out_port $length $position $name $clock [expr {$inverted ? "yes" : "no"}]] "\t"]
            if {[string match spare_* $name]} {
                incr spares
            }
            incr position
        }
    }
    set target [open $path w]
    puts $target "# [origin [file tail $path]]"
    puts $target "# Shift with test_mode 1 and scan_en 1 on the rising edge of clk. Each flop's SI takes its predecessor's QN."
    puts $target "# $flops flops on $scan_chains chains: [expr {$flops - $spares}] functional and $spares spare (spare_*, D tied low)"
    puts $target "chain\tscan_in\tscan_out\tlength\tposition\tinstance\tclock\tinverted"
    puts $target [join $lines "\n"]
    close $target
}

# Spare cells for the next metal-only fix: every spare with its kind,
# cluster, place and the net on each input pin
proc write_spare_table {path} {
    global block
    set units [$block getDbUnitsPerMicron]
    set rows {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_(c[0-9]+)_([a-z]+[0-9]*)(_[0-9]+)?$} $name -> cluster kind]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            lappend inputs "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
        }
        set box [$inst getBBox]
        lappend rows [list $name $kind $cluster [[$inst getMaster] getName] \
            [format %.3f [expr {[$box xMin] / double($units)}]] [format %.3f [expr {[$box yMin] / double($units)}]] \
            [$inst getOrient] [join $inputs " "]]
    }
    if {![llength $rows]} {
        utl::error FLW 175 "no spare cell in the design"
    }
    set target [open $path w]
    puts $target "# [origin [file tail $path]]"
    puts $target "# [llength $rows] spare cells. Inputs of gates and the flops' D sit on their cluster's tie nets;\
 a flop's SI, SE and CLK are its scan and clock connections."
    puts $target "instance\tkind\tcluster\tcell\tx_um\ty_um\torient\tinputs"
    foreach row [lsort -dictionary -index 0 $rows] {
        puts $target [join $row "\t"]
    }
    close $target
}

# views
if {$view in {ss ff}} {
    file delete $sdc_file
    set library srsa_$view
    write_timing_model -library_name $library $view_dir/$library.lib
    head_view $view_dir/$library.lib "/* [origin $library.lib] */"
    utl::info FLW 161 "wrote $view_dir/$library.lib"
} else {
    # port budgets resolved to numbers for the top
    write_sdc -no_timestamp $view_dir/srsa_$mode.sdc
    utl::info FLW 162 "wrote $view_dir/srsa_$mode.sdc"
}
if {$view eq "ss"} {
    # The abstract obstructs every layer up to the highest shape drawn. A
    # marker obstruction in the die margin at the north-west corner, made in
    # this session only, ends at the drawn top that the routes kept below,
    # so the obstructions end there as in release 1.2.
    set block [ord::get_db_block]
    set top [odb::dbIntProperty_find $block drawn_top]
    if {$top eq "NULL"} {
        utl::error FLW 177 "the final database has no drawn top"
    }
    set top [$top getValue]
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M1] [$die xMin] [expr {$top - round(0.1 * $units)}] \
        [expr {[$die xMin] + round(0.1 * $units)}] $top
    write_abstract_lef -bloat_occupied_layers $view_dir/srsa.lef
    head_view $view_dir/srsa.lef "# [origin srsa.lef]"
    utl::info FLW 163 "wrote $view_dir/srsa.lef"
    write_slice_script $view_dir/slice_place.tcl
    utl::info FLW 166 "wrote $view_dir/slice_place.tcl"
    write_scan_table $view_dir/srsa_scan.tsv
    utl::info FLW 169 "wrote $view_dir/srsa_scan.tsv"
    write_spare_table $view_dir/srsa_spares.tsv
    utl::info FLW 176 "wrote $view_dir/srsa_spares.tsv"
}
