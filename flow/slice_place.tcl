# Bit-slice placement of the datapath registers. A column holds one register
# bank in bit order, bit 0 at the bottom. The read registers stand in their
# port's pin channel, each bit level with its rd_out pin, and the other
# columns step from the channels toward the search in the east.
source [file dirname [info script]]/settings.tcl
set input $build_dir/7_scan.odb
set timing 0
source $flow_dir/load.tcl

# bank (name prefix)                          channel  offset (um)  rows
set columns {
    {u_membank.port[0].read_word[}                0     0.0   pins
    {u_membank.port[1].read_word[}                1     0.0   pins
    {u_membank.port[2].read_word[}                2     0.0   pins
    {u_membank.port[3].read_word[}                3     0.0   pins
    {u_power.accumulator[}                        0     0.0   band
    {u_membank.rd_data_a[}                        1    -4.0   band
    {u_membank.rd_data_b[}                        1     4.0   band
    {u_corr.operand_a[}                           1    12.0   band
    {u_corr.operand_b[}                           1    20.0   band
    {u_corr.lane[0].u_cmac.u_re_tree.}            1    28.0   band
    {u_corr.lane[0].u_cmac.u_im_tree.}            1    33.0   band
    {u_corr.lane[0].u_cmac.re_total_sum[}         1    38.0   band
    {u_corr.lane[0].u_cmac.re_total_carry[}       1    42.0   band
    {u_corr.lane[0].u_cmac.im_total_sum[}         1    46.0   band
    {u_corr.lane[0].u_cmac.im_total_carry[}       1    50.0   band
    {u_corr.lane[0].u_cmac.out_re[}               2     0.0   band
    {u_corr.lane[0].u_cmac.out_im[}               2     4.0   band
    {u_corr.lane[1].u_cmac.u_re_tree.}            2    10.0   band
    {u_corr.lane[1].u_cmac.u_im_tree.}            2    15.0   band
    {u_corr.lane[1].u_cmac.re_total_sum[}         2    20.0   band
    {u_corr.lane[1].u_cmac.re_total_carry[}       2    24.0   band
    {u_corr.lane[1].u_cmac.im_total_sum[}         2    28.0   band
    {u_corr.lane[1].u_cmac.im_total_carry[}       2    32.0   band
    {u_corr.lane[1].u_cmac.out_re[}               2    36.0   band
    {u_corr.lane[1].u_cmac.out_im[}               2    40.0   band
    {u_search.s2_sum[}                            3     0.0   band
    {u_search.s2_carry[}                          3     4.0   band
    {u_search.s5_total[}                          3     8.0   band
    {u_search.best[0].best_sum[}                  3    12.0   band
    {u_search.best[1].best_sum[}                  3    16.0   band
    {u_search.best[2].best_sum[}                  3    20.0   band
    {u_search.best[3].best_sum[}                  3    24.0   band
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Macros by bank. A channel lies between macros 2p and 2p+1.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
        set macro($bank) $inst
    }
}
for {set port 0} {$port < 4} {incr port} {
    set west [[$macro([expr {2 * $port}]) getBBox] xMax]
    set east [[$macro([expr {2 * $port + 1}]) getBBox] xMin]
    set channel($port) [expr {($west + $east) / 2}]
}
set macro_y [[$macro(0) getBBox] yMin]

# Height of each rd_out pin above the macro edge
set master [$macro(0) getMaster]
foreach mterm [$master getMTerms] {
    if {[regexp {^rd_out\[(\d+)\]$} [$mterm getName] -> bit]} {
        set pin_y($bit) [[$mterm getBBox] yMin]
    }
}

# The band columns end one row under the macros' south keep-out.
set band_top [expr {$macro_y - round($macro_keepout_south * $dbu)}]
set band_base [expr {$band_top - 129 * $row_height}]

# rows and the cells already placed in them (taps and end caps)
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Registers by prefix, with escapes removed from the names
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers [list [string map {\\ {}} [$inst getName]] $inst]
    }
}
set registers [lsort -dictionary -index 0 $registers]

set sites [open $slice_sites w]
puts $sites "instance\tbank\tbit\tx_um\ty_um"
set placed 0
foreach {prefix port offset rows_from} $columns {
    set members {}
    foreach entry $registers {
        if {[string first $prefix [lindex $entry 0]] == 0} {
            lappend members $entry
        }
    }
    if {![llength $members]} {
        utl::error FLW 50 "no register matches $prefix"
    }

    # A bank's bit is the index after its name, so a bit that synthesis
    # removed leaves its row empty. The Dadda trees' stored rows are stacked
    # in name order, which is column by column.
    set position 0
    foreach entry $members {
        lassign $entry name inst
        set bit $position
        if {[string index $prefix end] eq "\["} {
            scan [string range $name [string length $prefix] end] %d bit
        }
        set width [[$inst getMaster] getWidth]
        set x [expr {$channel($port) + round($offset * $dbu) - $width / 2}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        if {$rows_from eq "pins"} {
            set y [expr {$macro_y + $pin_y($bit)}]
        } else {
            set y [expr {$band_base + $bit * $row_height}]
        }
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

        # step east past taps and end caps in the row
        set moved 1
        while {$moved} {
            set moved 0
            if {[info exists occupied($y)]} {
                foreach span $occupied($y) {
                    lassign $span from to
                    if {$x < $to && $from < $x + $width} {
                        set x [expr {$x + $site_width}]
                        set moved 1
                    }
                }
            }
        }
        set orient ""
        foreach row $rows {
            lassign $row row_y row_from row_to row_orient
            if {$row_y == $y && $x >= $row_from && $x + $width <= $row_to} {
                set orient $row_orient
            }
        }
        if {$orient eq ""} {
            utl::error FLW 51 "$name has no row at its slice site"
        }

        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend occupied($y) [list $x [expr {$x + $width}]]
        puts $sites [format "%s\t%s\t%d\t%.3f\t%.3f" [$inst getName] $prefix $bit [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr position
        incr placed
    }
}
close $sites
puts "slice registers placed $placed"

write_db $build_dir/8_slices.odb
