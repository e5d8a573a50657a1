# Loads a routed and filled block of an earlier stage with both corners'
# libraries, its constraints and its extracted parasitics at each corner.
proc load_routed_block {results} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $results/6_final.odb
    read_sdc $results/6_final.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $results/6_final.spef
    }
}

proc worst_slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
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
