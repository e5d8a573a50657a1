set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# spare group
# One group holds the gates of the control logic at their most used drive,
# two scan flops and two tie cells, every cell RVT. The gates share one tie
# net and the flops another, so that a metal fix frees a spare input by
# cutting a single branch.
set spare_gates {
    nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
    inv_0 INVx1 inv_1 INVx1 buf_0 BUFx2 buf_1 BUFx2
    aoi21_0 AOI21x1 oai21_0 OAI21x1 ao21_0 AO21x1 oa21_0 OA21x2
    xor2_0 XOR2x2 xnor2_0 XNOR2x2
}
set spare_flops {sdfh_0 SDFHx1 sdfh_1 SDFHx1}

# grid
# Eleven columns and six rows over the core. A point that falls on a macro
# or its halo moves to the nearest free point outside, 3 um clear of the
# halo, if that lies within half a pitch, and is dropped otherwise or when
# it comes within half a pitch of a kept point.
set columns 11
set rows 6
set clearance [expr {2.16 + 3.0}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
set reach [expr {min($pitch_x, $pitch_y) / 2}]

set ::spare_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_keepouts [list \
            [expr {[$box xMin] / double($dbu) - $clearance}] [expr {[$box yMin] / double($dbu) - $clearance}] \
            [expr {[$box xMax] / double($dbu) + $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
    }
}

proc keepout_at {x y} {
    foreach box $::spare_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $box
        }
    }
    return ""
}

set points {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
        set box [keepout_at $x $y]
        if {$box ne ""} {
            lassign $box x0 y0 x1 y1
            set best ""
            foreach candidate [list [list [expr {$x0 - 0.5}] $y] [list [expr {$x1 + 0.5}] $y] \
                    [list $x [expr {$y0 - 0.5}]] [list $x [expr {$y1 + 0.5}]]] {
                lassign $candidate cx cy
                if {$cx < $core_x0 + 2 || $cx > $core_x1 - 2 || $cy < $core_y0 + 2 || $cy > $core_y1 - 2} {
                    continue
                }
                if {[keepout_at $cx $cy] ne ""} {
                    continue
                }
                set move [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $move < [lindex $best 0]} {
                    set best [list $move $cx $cy]
                }
            }
            if {$best eq "" || [lindex $best 0] > $reach} {
                continue
            }
            lassign $best move x y
        }
        set crowded 0
        foreach point $points {
            lassign $point px py
            if {abs($px - $x) + abs($py - $y) < $reach} {
                set crowded 1
            }
        }
        if {!$crowded} {
            lappend points [list $x $y]
        }
    }
}

# groups
# Cells start in three rows around the point and the legalizer spreads them.
# Gates and ties are dont_touch. Flops are not, because the tree builder
# stops at a dont_touch sink (ODB-0370), and their clock pins join a clock
# net so that the tree balances them like any other register. Groups within
# half a pitch of the clk_cfg registers' area take clk_cfg, the rest
# clk_core.
set core_clock [[$block findBTerm clk_core] getNet]
set cfg_clock [[$block findBTerm clk_cfg] getNet]
set cfg_x0 1e30
set cfg_y0 1e30
set cfg_x1 -1e30
set cfg_y1 -1e30
foreach iterm [$cfg_clock getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        lassign [$iterm getAvgXY] found x y
        set cfg_x0 [expr {min($cfg_x0, $x / double($dbu) - $pitch_x / 2)}]
        set cfg_y0 [expr {min($cfg_y0, $y / double($dbu) - $pitch_y / 2)}]
        set cfg_x1 [expr {max($cfg_x1, $x / double($dbu) + $pitch_x / 2)}]
        set cfg_y1 [expr {max($cfg_y1, $y / double($dbu) + $pitch_y / 2)}]
    }
}
set row_height 0.27
set group 0
foreach point $points {
    lassign $point x y
    set prefix [format "spare_g%02d" $group]
    set clock_net $core_clock
    if {$x >= $cfg_x0 && $x <= $cfg_x1 && $y >= $cfg_y0 && $y <= $cfg_y1} {
        set clock_net $cfg_clock
    }
    set tie_nets {}
    foreach kind {gates flops} {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie_$kind]
        set net [odb::dbNet_create $block ${prefix}_low_$kind]
        [$tie findITerm L] connect $net
        dict set tie_nets $kind [list $tie $net]
    }

    set cells {}
    foreach {name cell} $spare_gates {
        lappend cells $name $cell gates
    }
    foreach {name cell} $spare_flops {
        lappend cells $name $cell flops
    }
    set offsets {0 0 0}
    set slot 0
    foreach {name cell kind} $cells {
        set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${prefix}_$name]
        lassign [dict get $tie_nets $kind] tie net
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect $clock_net
            } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
        }
        set line [expr {$slot % 3}]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set left [expr {$x - 1.5 + [lindex $offsets $line]}]
        set bottom [expr {$y + ($line - 1) * $row_height}]
        $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
        $inst setPlacementStatus PLACED
        lset offsets $line [expr {[lindex $offsets $line] + $width}]
        incr slot
    }
    foreach kind {gates flops} {
        lassign [dict get $tie_nets $kind] tie net
        $tie setLocation [expr {round(($x - 1.5 + [lindex $offsets 0]) * $dbu)}] [expr {round(($y + ($kind eq "gates" ? 1 : 2) * $row_height) * $dbu)}]
        $tie setPlacementStatus PLACED
    }
    incr group
}

# dont_touch cells are left out of global connections (ODB-0383)
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
utl::info FLW 950 [format "spares: %d groups of %d cells on a %.2f x %.2f um grid" \
    $group [expr {[llength $spare_gates] / 2 + [llength $spare_flops] / 2 + 2}] $pitch_x $pitch_y]
