set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# find the macros
# Each bank macro is known by its master and by the bank and parity named in
# its instance path.
set found {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set path [string tolower [$inst getName]]
    switch $master {
        fakeram_256x128 { set bank gradient }
        fakeram_256x64 {
            if {[string match *weight* $path]} {
                set bank weight
            } elseif {[string match *moment* $path]} {
                set bank moment
            } else {
                utl::error FLW 920 "[$inst getName]: no weight or moment bank in its path"
            }
        }
        default { continue }
    }
    if {[string match *even* $path]} {
        set parity even
    } elseif {[string match *odd* $path]} {
        set parity odd
    } else {
        utl::error FLW 921 "[$inst getName]: no even or odd bank in its path"
    }
    if {[dict exists $found $bank,$parity]} {
        utl::error FLW 922 "two macros for the $parity $bank bank"
    }
    dict set found $bank,$parity $inst
}
if {[dict size $found] != 6} {
    utl::error FLW 923 "expected six bank macros, found [dict keys $found]"
}

# columns
set macro_width [expr {double([[[dict get $found gradient,even] getMaster] getWidth]) / $dbu}]
set site_width 0.054
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set south [expr {double([$core yMin]) / $dbu}]
set gradient_odd_x [expr {$core_right - $::env(WUE_EAST_MARGIN) - $macro_width}]
set gradient_even_x [expr {$gradient_odd_x - $::env(WUE_GRADIENT_CHANNEL) - $macro_width}]
set memory_odd_x [expr {$gradient_even_x - $::env(WUE_COLUMN_GAP) - $macro_width}]
set memory_even_x [expr {$memory_odd_x - $::env(WUE_MEMORY_CHANNEL) - $macro_width}]
set moment_height [expr {double([[[dict get $found moment,even] getMaster] getHeight]) / $dbu}]

# Every macro stands upright on the south core edge with its pin edge
# facing a channel. MY puts the pins on the east side. A weight macro stands
# a small gap above its moment macro, because its lowest pin (rd_out[0], 48 nm
# above its edge) left the router no legal access to it when they abutted.
# The gap is a whole number of M4 and M6 tracks, or the pins leave the grid.
set placements [list \
    gradient even $gradient_even_x $south MY \
    gradient odd $gradient_odd_x $south R0 \
    moment even $memory_even_x $south MY \
    moment odd $memory_odd_x $south R0 \
    weight even $memory_even_x [expr {$south + $moment_height + $::env(WUE_STACK_GAP)}] MY \
    weight odd $memory_odd_x [expr {$south + $moment_height + $::env(WUE_STACK_GAP)}] R0]

# place
# LOCKED macros are left alone by the macro placer that the flow runs next.
set halo [expr {int(round($::env(MACRO_ROWS_HALO_X) * $dbu))}]
foreach {bank parity x y orientation} $placements {
    set inst [dict get $found $bank,$parity]
    set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
    $inst setOrient $orientation
    $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
    $inst setPlacementStatus LOCKED
    if {[$inst getHalo] eq "NULL"} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
    utl::info FLW 924 [format "%-8s %-4s %-40s at %.3f %.3f %s" $bank $parity [$inst getName] $x $y $orientation]
}
