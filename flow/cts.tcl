# Returns the nets of a clock tree below a net that drive register clock
# pins directly.
proc clock_leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential]} {
                set drives_registers 1
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$drives_registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Returns the clock nets below a net, through buffers, inverters and clock
# gates, that drive no register or macro clock pin.
proc clock_trunk_nets {root} {
    set trunk {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[$master isSequential] || [$master isBlock]} {
                set drives_sinks 1
            }
        }
        if {!$drives_sinks} {
            lappend trunk $net
        }
    }
    return $trunk
}

# macro clock pins
# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the parent of the leaf buffer of its bank-pair gate that lies nearest. The
# SRAM is then clocked at the leaf level of its bank registers, and its long
# pin wire is not on a leaf net with registers, whose clock pins it slowed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_parents {}
foreach entry $::sram_clock_pins {
    lassign $entry pin gated_net
    lassign [$pin getAvgXY] found pin_x pin_y
    set best_net NULL
    set best_distance 1e12
    foreach net [clock_leaf_nets $gated_net] {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_net $net
        }
    }
    lappend sram_parents [list $pin $best_net $best_distance]
}

foreach entry $sram_parents {
    lassign $entry pin leaf_net distance
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set leaf_master [$leaf_driver getMaster]
    if {![string match BUF* [$leaf_master getName]]} {
        $pin connect $leaf_net
        puts "[[$pin getInst] getName]/clk on [$leaf_net getName]"
        continue
    }

    set macro [$pin getInst]
    set name "[$macro getName]_clock_buffer"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block "[$macro getName]_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # the buffer stands just outside the macro's pin edge, and the legalizer
    # below moves it onto a free site
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - 3 * $dbu - [$leaf_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + 3 * $dbu}]
    }
    $buffer setLocation $x [expr {$pin_y - [$leaf_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts "[$macro getName]/clk on $name, beside [$leaf_driver getName] ([format %.1f $distance] um away)"
}
global_connect

# registers on the trunk
# The tree builder can leave a register on a net that also drives leaf
# buffers. In run signoff_3 one register of lane 0 hung on such a net, 75 um
# from its driver, and had the worst clock-pin slew of the block (58 of
# 60 ps at TT), beside a leaf buffer of the same net 1.3 um away. Each such
# register moves to the output of the leaf buffer below its net that lies
# nearest, when that buffer is nearer than the net's driver, and so gets the
# latency of the registers on that leaf. Clock gates stay where they are.
proc iterm_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![string match ICG* [$master getName]]} {
            return 1
        }
    }
    return 0
}

set moved 0
foreach root {clk_core clk_cfg} {
    set pending [list [[$block findBTerm $root] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [$net getFirstOutput]
        set registers {}
        set leaves {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                        if {[string match BUF* [$master getName]] && [drives_registers [$output getNet]]} {
                            lappend leaves $output
                        }
                    }
                }
            } elseif {[$master isSequential]} {
                lappend registers $iterm
            }
        }
        if {$driver eq "NULL" || [llength $leaves] == 0} {
            continue
        }
        foreach register $registers {
            set best NULL
            set best_distance [iterm_distance $register $driver]
            foreach leaf $leaves {
                set distance [iterm_distance $register $leaf]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best eq "NULL"} {
                continue
            }
            puts [format "%s/%s from %s (%.1f um from its driver) to %s (%.1f um)" \
                [[$register getInst] getName] [[$register getMTerm] getName] [$net getName] \
                [iterm_distance $register $driver] [[$best getNet] getName] $best_distance]
            $register connect [$best getNet]
            incr moved
        }
    }
}
puts "$moved registers moved from trunk nets to leaf nets"

# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(WUE_SDC)
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max
report_worst_slack -min

# scan chains in tree order
# A scan hop between two registers on one leaf net has about 15 ps of hold
# at the fast corner before repair (clock-to-QN 28.6 ps, hold time 5.3 ps,
# uncertainty 8 ps, run hold_survey), so it needs no delay at a margin
# under that. Across leaves, the uncommon part of the tree adds skew and
# derating. The chains are therefore stitched again, one leaf net after
# another in the order of the tree, so that most hops stay within a leaf
# and consecutive leaves share as much of the tree as possible. Siblings are
# visited from the latest clock arrival to the earliest, because a hop whose
# capture register is clocked earlier than its launch register gains hold.
source $::env(FLOW_DIR)/scan_chains.tcl

proc clock_arrival {inst} {
    set pin [sta::find_pin [[$inst findITerm CLK] getName /]]
    if {$pin eq "NULL" || $pin eq ""} {
        return 0.0
    }
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival eq ""} {
        return 0.0
    }
    return $arrival
}

# Returns the registers below a clock net in chain order, and their mean
# clock arrival at the fast corner.
proc tree_order {net} {
    set registers {}
    set subtrees {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} {
            continue
        } elseif {[string match SDFH* $master]} {
            lappend registers $inst
        } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend subtrees [tree_order [$output getNet]]
                }
            }
        }
    }

    set order {}
    set total 0.0
    set count 0
    foreach subtree [lsort -real -decreasing -index 1 $subtrees] {
        lassign $subtree flops arrival
        lappend order {*}$flops
        set total [expr {$total + $arrival * [llength $flops]}]
        incr count [llength $flops]
    }

    # registers on one net, from the one nearest the previous register on
    # to its nearest neighbour each time
    set remaining $registers
    while {[llength $remaining] > 0} {
        lassign $::scan_cursor x y
        set best 0
        set best_distance 1e18
        for {set index 0} {$index < [llength $remaining]} {incr index} {
            lassign [centre [lindex $remaining $index]] rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set inst [lindex $remaining $best]
        set remaining [lreplace $remaining $best $best]
        lappend order $inst
        set ::scan_cursor [centre $inst]
        set total [expr {$total + [clock_arrival $inst]}]
        incr count
    }
    if {$count == 0} {
        return [list {} 0.0]
    }
    return [list $order [expr {$total / $count}]]
}

# the chains as they stand, traced from the scan_in ports
proc traced_chains {} {
    set chains {}
    for {set index 0} {$index < 9} {incr index} {
        set chain {}
        set seen {}
        set net [chain_head_net $index]
        while {$net ne "NULL"} {
            set next NULL
            set pending [list $net]
            while {[llength $pending] > 0 && $next eq "NULL"} {
                set current [lindex $pending 0]
                set pending [lrange $pending 1 end]
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen [$inst getName]]} {
                        set next $inst
                        break
                    }
                    if {[is_buffer $inst]} {
                        lappend pending [[$inst findITerm Y] getNet]
                    }
                }
            }
            if {$next eq "NULL"} {
                break
            }
            lappend chain $next
            dict set seen [$next getName] 1
            set net [[$next findITerm QN] getNet]
        }
        lappend chains $chain
    }
    return $chains
}

set crossings_before {}
foreach chain [traced_chains] {
    lappend crossings_before "[llength $chain]/[chain_crossings $chain]"
}
puts "scan chains by placement, flops/crossings: $crossings_before"

lassign [scan_flops] flops root
set first_stage [first_stage_flops $flops $root]
set ::scan_cursor {0 0}
set core_order [lindex [tree_order [[$block findBTerm clk_core] getNet]] 0]
set cfg_order [lindex [tree_order [[$block findBTerm clk_cfg] getNet]] 0]
if {[llength $core_order] + [llength $cfg_order] != [llength $flops]} {
    utl::error FLW 944 "the clock trees reach [expr {[llength $core_order] + [llength $cfg_order]}] of [llength $flops] scan flops"
}
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * [llength $core_order] / 8}]
    set last [expr {($chain + 1) * [llength $core_order] / 8 - 1}]
    lappend chains [end_off_first_stage [lrange $core_order $first $last] $first_stage]
}
lappend chains [end_off_first_stage $cfg_order $first_stage]
stitch_chains $chains scan_chains_tree.rpt

set crossings_after {}
foreach chain [traced_chains] {
    lappend crossings_after "[llength $chain]/[chain_crossings $chain]"
}
puts "scan chains in tree order, flops/crossings: $crossings_after"
estimate_parasitics -placement
report_worst_slack -min

# hold repair with delay cells
# The platform's *xp* exclusion also bars the HB delay cells, so a path that
# needs 50 ps (an SRAM input, a port register) took four or five BUFx2. One
# HB4xp67 gives about 44 ps at the fast corner, so they are allowed for hold
# repair alone.
repair_timing_helper -setup
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# trunk rule
# The trunk of the tree gets double spacing once repair is done, because
# repair_timing has stopped on clock nets with a rule (ODB-0445). Its width
# stays at the minimum, because the deck forbids short pieces at an even
# multiple of it on M4 to M7. Leaf nets keep the default rule, because the
# rule on them gave 10,000 of the 15,500 router violations of route_2, at
# the M1 clock pins of the registers.
create_ndr -name clock_double -spacing *2
set trunk_nets 0
foreach root {clk_core clk_cfg} {
    foreach net [clock_trunk_nets [[$block findBTerm $root] getNet]] {
        assign_ndr -ndr clock_double -net [$net getName]
        incr trunk_nets
    }
}
puts "double spacing on $trunk_nets trunk nets"

estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max
report_worst_slack -min
