set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {double([$die yMax]) / $dbu}]

proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# north pin order
# The matrix tile's order, west to east, is fill, drain, weight read,
# gradient. Each interface starts with its handshake and row, then carries
# its data lane by lane, bits in ascending order.
set fill [list fill_valid fill_ready {*}[bus fill_row 0 8]]
set drain [list drain_valid drain_ready {*}[bus drain_row 0 8]]
set weight [list weight_req_valid weight_req_ready {*}[bus weight_req_row 0 8] weight_rsp_valid]
set gradient [list grad_valid grad_ready {*}[bus grad_row 0 8]]
for {set lane 0} {$lane < 4} {incr lane} {
    lappend fill {*}[bus fill_data [expr {16 * $lane}] [expr {16 * $lane + 15}]]
    lappend fill {*}[bus fill_data [expr {64 + 16 * $lane}] [expr {64 + 16 * $lane + 15}]]
    lappend drain {*}[bus drain_data [expr {16 * $lane}] [expr {16 * $lane + 15}]]
    lappend drain {*}[bus drain_data [expr {64 + 16 * $lane}] [expr {64 + 16 * $lane + 15}]]
    lappend weight {*}[bus weight_rsp_data [expr {16 * $lane}] [expr {16 * $lane + 15}]]
    lappend gradient {*}[bus grad_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
}

# north positions
# The gradient pins sit over the gradient channel at half the pitch of the
# others. Neighbouring pins alternate between two layers.
set macro_width 16.72
set gradient_pitch 0.192
set pitch 0.384
set group_gap 1.92
set gradient_centre [expr {double([$core xMax]) / $dbu - $::env(WUE_EAST_MARGIN) - $macro_width \
    - $::env(WUE_GRADIENT_CHANNEL) / 2.0}]
set gradient_start [expr {$gradient_centre - $gradient_pitch * ([llength $gradient] - 1) / 2.0}]
set weight_start [expr {$gradient_start - $group_gap - $pitch * [llength $weight]}]
set drain_start [expr {$weight_start - $group_gap - $pitch * [llength $drain]}]
set fill_start [expr {$drain_start - $group_gap - $pitch * [llength $fill]}]
if {$fill_start < 2 * $::env(WUE_CORE_INSET)} {
    utl::error FLW 930 "north pins do not fit west of the gradient channel"
}

foreach {pins start step} [list $fill $fill_start $pitch $drain $drain_start $pitch \
                               $weight $weight_start $pitch $gradient $gradient_start $gradient_pitch] {
    set index 0
    foreach pin $pins {
        set x [expr {$start + $index * $step}]
        if {$index % 2 == 0} {
            place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer M7 -location [list $x $die_height] -pin_size {0.032 0.192} -force_to_die_boundary
        }
        incr index
    }
}

# west pins, north to south
# The register port lies around three quarters of the height with clk_cfg
# below it, clk_core enters at mid height, and the test ports lie around a
# quarter of the height.
set register [list cfg_req cfg_ack cfg_write {*}[bus cfg_addr 0 3] {*}[bus cfg_wdata 0 31] {*}[bus cfg_rdata 0 31] rst_cfg_n]
set test [list test_mode scan_en]
for {set chain 0} {$chain < 9} {incr chain} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set register_top [expr {0.75 * $die_height + $pitch * [llength $register] / 2.0}]
set test_top [expr {0.25 * $die_height + $pitch * [llength $test] / 2.0}]
foreach {pins top} [list $register $register_top $test $test_top] {
    set index 0
    foreach pin $pins {
        set y [expr {$top - $index * $pitch}]
        if {$index % 2 == 0} {
            place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer M6 -location [list 0 $y] -pin_size {0.192 0.032} -force_to_die_boundary
        }
        incr index
    }
}

# Both clocks use M6, the lower resistance of the two west layers.
set clk_cfg_y [expr {$register_top - $pitch * ([llength $register] + 2)}]
place_pin -pin_name clk_cfg -layer M6 -location [list 0 $clk_cfg_y] -pin_size {0.192 0.032} -force_to_die_boundary
place_pin -pin_name clk_core -layer M6 -location [list 0 [expr {0.5 * $die_height}]] -pin_size {0.192 0.032} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M4 -location [list 0 [expr {0.5 * $die_height - 2 * $pitch}]] -pin_size {0.192 0.024} -force_to_die_boundary

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 931 "port [$bterm getName] has no place in the pin order"
    }
}
