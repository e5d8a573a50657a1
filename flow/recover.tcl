source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
load_routed_block $::env(WUE_START)

set block [ord::get_db_block]
set db [ord::get_db]

# clock network
# Buffers and gates of the tree keep their flavour, so that latency and
# skew stay as the tree was built and repaired.
set clock_cells [clock_tree_cells]
puts "recover: [dict size $clock_cells] clock tree cells kept"

# candidates
# Every LVT or SLVT logic cell outside the tree that has an RVT twin of the
# same footprint. Taps, fill and decap have no timing and are left alone.
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller] || [string match DECAP* [$master getName]]} {
        continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} {
        continue
    }
    if {[dict exists $clock_cells [$inst getName]]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
        continue
    }
    lappend candidates [list $inst [$master getName] [$twin getName]]
}
puts "recover: [llength $candidates] candidates"



# slew
# An RVT driver has a slower edge. Where a swap takes a pin over its slew
# limit (run signoff_3: 22 pins at SS, up to 341 ps against 320), the
# drivers of that pin's net, or failing that the drivers of those drivers'
# inputs, return to their old flavour if this round swapped them. Returning
# a cell to a faster flavour can only shorten edges, so the timing passes
# that follow add no new slew misses.

# Returns the pins over their slew limit, read from the report and checked
# against the count of violations, so that no line goes unread.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> pin]} {
            lappend pins $pin
        }
    }
    set count [sta::max_slew_violation_count]
    if {[llength $pins] != $count} {
        utl::error FLW 961 "read [llength $pins] slew violators from the report, but STA counts $count"
    }
    return $pins
}

# Returns the database instances that drive the net on a pin. The timer
# reports names without the escapes that the database keeps in bus indices
# of instance names, so a pin that the database does not find by name is
# looked up through the timer.
proc pin_drivers {pin_name} {
    set block [ord::get_db_block]
    set term [$block findITerm $pin_name]
    if {$term eq "NULL"} {
        set term [$block findBTerm $pin_name]
    }
    if {$term eq "NULL"} {
        set pin [sta::find_pin $pin_name]
        if {$pin ne "NULL" && $pin ne "" && [$pin instance] ne "NULL"} {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst ne "NULL"} {
                set term [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
            }
        }
    }
    if {$term eq "NULL"} {
        utl::error FLW 962 "no pin $pin_name in the block"
    }
    set drivers {}
    set net [$term getNet]
    if {$net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [$other getInst]
            }
        }
    }
    return $drivers
}

# Returns the named cells of a round to their old flavour and takes them
# out of the round; returns their count.
proc return_cells {round_name names} {
    upvar $round_name round
    set db [ord::get_db]
    foreach name $names {
        lassign [dict get $round $name] inst old_master new_master
        $inst swapMaster [$db findMaster $old_master]
        dict unset round $name
    }
    return [llength $names]
}

# Returns cells of this round to their old flavour until no pin is over its
# slew limit, or none of this round's cells is to blame; returns the count.
proc revert_slew_drivers {round_name} {
    upvar $round_name round
    set reverted 0
    for {set pass 0} {$pass < 10} {incr pass} {
        set pins [slew_violators]
        if {[llength $pins] == 0} {
            break
        }
        set undo {}
        foreach pin $pins {
            set drivers [pin_drivers $pin]
            foreach inst $drivers {
                if {[dict exists $round [$inst getName]]} {
                    dict set undo [$inst getName] 1
                }
            }
            if {[dict size $undo] > 0} {
                continue
            }
            foreach inst $drivers {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        foreach driver [pin_drivers [$iterm getName /]] {
                            if {[dict exists $round [$driver getName]]} {
                                dict set undo [$driver getName] 1
                            }
                        }
                    }
                }
            }
        }
        puts "recover: [llength $pins] pins over their slew limit, [dict size $undo] of this round's drivers return"
        if {[dict size $undo] == 0} {
            break
        }
        incr reverted [return_cells round [dict keys $undo]]
    }
    return $reverted
}

# swap by slack
# Cells are moved to RVT in rounds, from the largest setup slack down. After
# each round the cells of this round that lie on a path under the margin
# return to their old flavour. A first trial that swapped every cell with
# more than 300 ps of slack at once ended 141 ps short, so the rounds start
# high and step down slowly.
# A swap is taken back when its path ends under the hold margin, even where
# the ECO stage left other paths under it. Swaps off a path still change its
# loads, and moved the worst hold slack by less than 0.1 ps in a trial on
# the signoff_4 database, so the end check allows 0.5 ps.
set setup_margin 10.0
set hold_margin $::env(WUE_HOLD_MARGIN)
lassign [worst_slacks] setup_start hold_start
set hold_floor [expr {min($hold_margin, $hold_start - 0.5)}]
report_hold_margin recover $::env(WUE_HOLD_MARGIN)
set swapped {}
foreach threshold {600 450 340 250 180 120 80 50} {
    # slacks are all read before the first swap, because each read after a
    # swap would update the timing again
    set round {}
    foreach candidate $candidates {
        set inst [lindex $candidate 0]
        if {![dict exists $swapped [$inst getName]] && [cell_slack $inst] > $threshold} {
            dict set round [$inst getName] $candidate
        }
    }
    foreach {name candidate} $round {
        lassign $candidate inst old_master new_master
        $inst swapMaster [$db findMaster $new_master]
    }
    puts "recover: above $threshold ps, [dict size $round] cells swapped"
    set reverted [revert_slew_drivers round]

    for {set pass 0} {$pass < 20} {incr pass} {
        lassign [worst_slacks] setup hold
        if {$setup >= $setup_margin && $hold >= $hold_margin} {
            break
        }
        puts [format "recover: pass %d, setup %.1f ps, hold %.1f ps" $pass $setup $hold]
        # each search frees the paths of the one before, so the paths are
        # read before the next search
        set undo {}
        foreach {delay margin} [list max $setup_margin min $hold_margin] {
            foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
                foreach pin [[$path_end path] pins] {
                    if {[$pin is_top_level_port] || [$pin instance] eq "NULL"} {
                        continue
                    }
                    set inst [sta::sta_to_db_inst [$pin instance]]
                    if {$inst ne "NULL" && [dict exists $round [$inst getName]]} {
                        dict set undo [$inst getName] 1
                    }
                }
            }
        }
        if {[dict size $undo] == 0} {
            break
        }
        incr reverted [return_cells round [dict keys $undo]]
    }
    set swapped [dict merge $swapped $round]
    lassign [worst_slacks] setup hold
    puts [format "recover: above %3d ps %6d cells to RVT, %5d returned, setup %.1f ps, hold %.1f ps" \
        $threshold [dict size $round] $reverted $setup $hold]
}

set over [llength [slew_violators]]
if {$over > 0} {
    utl::warn FLW 963 "recovery ends with $over pins over their slew limit"
}
lassign [worst_slacks] setup hold
if {$setup < $setup_margin || $hold < $hold_floor} {
    utl::warn FLW 960 [format "recovery ends with setup %.1f ps and hold %.1f ps" $setup $hold]
}
puts "recover: [dict size $swapped] cells moved to RVT"
report_hold_margin recover $::env(WUE_HOLD_MARGIN)

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(WUE_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
