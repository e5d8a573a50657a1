set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^SDFH} [$master getName]]} {
        incr flop_count
    }
}

# die size
# Standard cells after the scan swap, the taps that the rows will need and
# the six macros fill WUE_UTILIZATION of the core. The die grows one row at
# a time, 2:1 with the long edge north, until the utilization falls to the
# target. The inset of 2.16 um is a multiple of both the row height and the
# M4 pitch, so rows and macro pins fall on tracks. Taps are counted as
# tapcell places them: an endcap at each end of a row segment and, on
# average, one tap every 50 um, with rows beside the macros cut into four
# segments.
set row_height 0.27
set inset $::env(WUE_CORE_INSET)
set halo $::env(MACRO_ROWS_HALO_X)
set macro_width 16.72
set macro_stack 84.0
set tap_area [expr {0.108 * $row_height}]
set columns_span [expr {4 * $macro_width + $::env(WUE_EAST_MARGIN) + $::env(WUE_GRADIENT_CHANNEL) \
    + $::env(WUE_COLUMN_GAP) + $::env(WUE_MEMORY_CHANNEL)}]
set macro_rows [expr {int(ceil(($macro_stack + $halo) / $row_height))}]

set rows [expr {$macro_rows + 1}]
while 1 {
    set die_height [expr {$rows * $row_height + 2 * $inset}]
    set core_width [expr {2 * $die_height - 2 * $inset}]

    set segments [list [expr {$core_width - $columns_span - $halo}] \
                       [expr {$::env(WUE_MEMORY_CHANNEL) - 2 * $halo}] \
                       [expr {$::env(WUE_GRADIENT_CHANNEL) - 2 * $halo}] \
                       [expr {$::env(WUE_EAST_MARGIN) - $halo}]]
    set taps_beside_macros 0
    foreach length $segments {
        set taps_beside_macros [expr {$taps_beside_macros + 2 + $length / 50.0}]
    }
    set taps [expr {int($macro_rows * $taps_beside_macros + ($rows - $macro_rows) * (2 + $core_width / 50.0))}]

    set utilization [expr {($cell_area + $taps * $tap_area + $macro_area) / ($core_width * $rows * $row_height)}]
    if {$utilization <= $::env(WUE_UTILIZATION)} {
        break
    }
    incr rows
}

set die_width [format %.3f [expr {2 * $die_height}]]
set die_height [format %.3f $die_height]
set core_right [format %.3f [expr {$die_width - $inset}]]
set core_top [format %.3f [expr {$die_height - $inset}]]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$inset $inset $core_right $core_top"

utl::info FLW 910 [format "netlist after scan swap: %d flops, %.1f um2 of standard cells, %.1f um2 of macros" \
    $flop_count $cell_area $macro_area]
utl::info FLW 911 [format "die %s x %s um, %d rows, about %d taps, starting utilization %.2f%%" \
    $die_width $die_height $rows $taps [expr {100 * $utilization}]]
