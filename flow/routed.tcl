# Loads a routed and filled block of an earlier stage with both corners'
# libraries, its constraints and its extracted parasitics at each corner.
# The written SDC keeps the register that port delays count from as it was
# chosen at clock tree synthesis, while sign-off chooses the register
# nearest the mean arrival on the routed tree. The constraints are read
# again on the routed parasitics for that reason, and the parasitics once
# more after them, since a load set after read_spef is timed wrongly until
# the SPEF is read again.
proc load_routed_block {results} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $results/6_final.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach corner {slow fast} {
        read_spef -corner $corner $results/6_final.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(WUE_SDC)
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 35 [get_pins */u_macro/clk]
    set_clock_uncertainty -hold [expr {8 + 20 - $::env(WUE_HOLD_MARGIN)}] [get_pins */u_macro/clk]
    foreach corner {slow fast} {
        read_spef -corner $corner $results/6_final.spef
    }
}

# Returns the worst setup and hold slack over the reported paths. After
# swapMaster the incremental worst slack of the timer can hold values that no
# path shows and that a fresh load of the same database does not give (a
# setup slack of -1264 ps against +17.3 ps, after 738 swaps for hold).
proc worst_slacks {} {
    set slacks {}
    foreach delay {max min} {
        set worst 1e30
        foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        }
        lappend slacks $worst
    }
    return $slacks
}

# Returns the buffers, inverters and gates of both clock trees, by name.
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set pending {}
    foreach port {clk_core clk_cfg} {
        lappend pending [[$block findBTerm $port] getNet]
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $cells [$inst getName]]} {
                continue
            }
            if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                dict set cells [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $cells
}

# Returns the database instances of the cells on the worst path to each
# endpoint under a slack, for setup (max) or hold (min).
proc cells_on_failing_paths {delay margin} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port] || [$pin instance] eq "NULL"} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst ne "NULL"} {
                dict set found [$inst getName] $inst
            }
        }
    }
    return $found
}

# Returns the master of the same cell in another flavour (L, R or SL) with
# the same footprint, or NULL.
proc flavour_twin {master flavour} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base current] || $current eq $flavour} {
        return NULL
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
        return NULL
    }
    return $twin
}

# Returns the worst setup slack at the outputs of an instance.
proc cell_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [sta::find_pin [$iterm getName /]]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Prints, for each corner, the worst hold slack and the count of endpoints
# under the margin, over all endpoints and over macro inputs alone.
proc report_hold_margin {stage margin} {
    foreach corner {slow fast} {
        set worst 1e30
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        }
        set count 0
        set macro_count 0
        set macro_worst ""
        foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
            incr count
            set instance [[$path_end pin] instance]
            if {$instance eq "NULL"} {
                continue
            }
            set inst [sta::sta_to_db_inst $instance]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                incr macro_count
                set slack [sta::time_sta_ui [$path_end slack]]
                if {$macro_worst eq "" || $slack < $macro_worst} {
                    set macro_worst $slack
                }
            }
        }
        set macro_text ""
        if {$macro_count > 0} {
            set macro_text [format ", worst %.1f ps" $macro_worst]
        }
        puts [format "%s: hold at the %s corner, worst %.1f ps, %d endpoints under %.0f ps, %d of them macro inputs%s" \
            $stage $corner $worst $count $margin $macro_count $macro_text]
    }
}

# Moves cells on failing setup paths to SLVT, and on paths under the hold
# margin to RVT where their setup slack allows, until both are met or no
# cell changes. A twin has the same footprint and pins, so these swaps need
# no placement or routing. Returns the worst setup and hold slack.
proc swap_passes {round setup_margin hold_margin} {
    set clock_cells [clock_tree_cells]
    for {set pass 0} {$pass < 10} {incr pass} {
        lassign [worst_slacks] setup hold
        if {$setup >= $setup_margin && $hold >= $hold_margin} {
            break
        }
        set swaps 0
        if {$setup < $setup_margin} {
            foreach {name inst} [cells_on_failing_paths max $setup_margin] {
                if {[string match spare_* $name]} {
                    continue
                }
                set twin [flavour_twin [$inst getMaster] SL]
                if {$twin ne "NULL" && ![dict exists $clock_cells $name]} {
                    $inst swapMaster $twin
                    incr swaps
                }
            }
        }
        if {$hold < $hold_margin} {
            foreach {name inst} [cells_on_failing_paths min $hold_margin] {
                if {[string match spare_* $name]} {
                    continue
                }
                set twin [flavour_twin [$inst getMaster] R]
                if {$twin eq "NULL" || [dict exists $clock_cells $name]} {
                    continue
                }
                if {[cell_slack $inst] > 60.0} {
                    $inst swapMaster $twin
                    incr swaps
                }
            }
        }
        puts [format "eco: %s pass %d, setup %.1f ps, hold %.1f ps, %d cells change flavour" $round $pass $setup $hold $swaps]
        if {$swaps == 0} {
            break
        }
    }
    lassign [worst_slacks] setup hold
    puts [format "eco: after the %s flavour swaps setup %.1f ps, hold %.1f ps" $round $setup $hold]
    return [list $setup $hold]
}

# Returns a dictionary from each endpoint pin whose hold slack is under the
# margin, at either corner, to that worst slack in ps.
proc hold_endpoints {margin} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set name [get_full_name [$path_end pin]]
        if {![dict exists $found $name] || $slack < [dict get $found $name]} {
            dict set found $name $slack
        }
    }
    return $found
}

# Returns the worst hold slack in ps at one pin, over both corners.
proc pin_hold_slack {name} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    return $worst
}

# Returns the worst setup slack in ps at one pin, over both corners.
proc pin_setup_slack {name} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    return $worst
}

# Returns 1 if the worst hold path to a pin holds a cell that is new, or of
# another master, against a dictionary from instance name to master and
# location taken before a repair.
proc hold_path_changed {name old_cells} {
    foreach path_end [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port] || [$pin instance] eq "NULL"} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL"} {
                continue
            }
            set inst_name [$inst getName]
            if {![dict exists $old_cells $inst_name] || [lindex [dict get $old_cells $inst_name] 0] ne [$inst getMaster]} {
                return 1
            }
        }
    }
    return 0
}
