set ::asynchronous_ports {rst_core_n rst_cfg_n}

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set iterm [lindex $inputs 0]
    }
    return ""
}

# Returns the scan flops and a dictionary from flop name to clock port.
proc scan_flops {} {
    set flops {}
    set root {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set clock [clock_root [$inst findITerm CLK]]
        if {$clock ni {clk_core clk_cfg}} {
            utl::error FLW 940 "[$inst getName] is clocked by '$clock', not by clk_core or clk_cfg"
        }
        lappend flops $inst
        dict set root [$inst getName] $clock
    }
    return [list $flops $root]
}

# synchronizer inputs
# A flop whose data cone, within four cells, starts at another clock's flop
# or at an asynchronous port may be a synchronizer's first stage, and never
# ends a chain.
proc first_stage_flops {flops root} {
    set first_stage {}
    foreach inst $flops {
        set clock [dict get $root [$inst getName]]
        set frontier [list [[$inst findITerm D] getNet]]
        set seen {}
        for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                    continue
                }
                dict set seen [$net getName] 1
                foreach bterm [$net getBTerms] {
                    if {[$bterm getName] in $::asynchronous_ports} {
                        dict set first_stage [$inst getName] 1
                    }
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} {
                        continue
                    }
                    set driver [$iterm getInst]
                    set driver_name [$driver getName]
                    if {[dict exists $root $driver_name]} {
                        if {[dict get $root $driver_name] ne $clock} {
                            dict set first_stage [$inst getName] 1
                        }
                        continue
                    }
                    if {[[$driver getMaster] isBlock]} {
                        continue
                    }
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal]} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    return $first_stage
}

# chain ends
# A synchronizer input at the end of a chain swaps places with the last
# flop before it that is not one.
proc end_off_first_stage {chain first_stage} {
    if {![dict exists $first_stage [[lindex $chain end] getName]]} {
        return $chain
    }
    set index [llength $chain]
    while {[incr index -1] >= 0 && [dict exists $first_stage [[lindex $chain $index] getName]]} {}
    if {$index < 0} {
        utl::error FLW 941 "a chain holds only synchronizer inputs"
    }
    return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The net that feeds a chain's first scan input: the scan_in port's net,
# or the output of the port buffer and of any buffers that repair added
# behind it.
proc chain_head_net {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
}

# The pin that the chain's last flop drives: the input of the buffer
# nearest that flop on the single-load path back from the scan_out port,
# or the port itself where it has no buffer.
proc chain_tail_sink {index} {
    set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set sink $port
    set net [$port getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set loads [llength [$net getITerms]]
        if {($sink eq $port && $loads != 1) || ($sink ne $port && $loads != 2)} {
            break
        }
        set sink [[$driver getInst] findITerm A]
        set net [$sink getNet]
    }
    return $sink
}

# stitch
# SDFH has only a QN output, so every flop inverts the shifted value. A chain
# with an odd number of flops delivers scan_in inverted at scan_out.
proc stitch_chains {chains report_name} {
    set block [ord::get_db_block]
    set report [open $::env(REPORTS_DIR)/$report_name w]
    puts $report [format "%-6s %-9s %-12s %-12s %6s %9s %-9s %s" chain clock scan_in scan_out flops crossings inverted "last flop"]
    set index 0
    foreach chain $chains {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set in_net [chain_head_net $index]
        if {[llength [$in_net getBTerms]] > 0} {
            # A scan_in unused in the RTL got no port buffer, so one is added
            # here, at the port, to keep the chain's first flop off the pin.
            # Without it the pin met the flop directly wherever hold repair
            # put no cell in between (run release_5, scan_in[7]).
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$index"]
            set chain_net [odb::dbNet_create $block "scan_in_chain_$index"]
            [$buffer findITerm A] connect $in_net
            [$buffer findITerm Y] connect $chain_net
            set pin_box [$scan_in getBBox]
            set core [$block getCoreArea]
            $buffer setLocation [expr {[$core xMin] + [$block getDbUnitsPerMicron]}] [$pin_box yMin]
            $buffer setPlacementStatus PLACED
            set in_net $chain_net
        }
        foreach inst $chain {
            [$inst findITerm SI] disconnect
        }
        [[lindex $chain 0] findITerm SI] connect $in_net
        for {set position 1} {$position < [llength $chain]} {incr position} {
            set previous [lindex $chain [expr {$position - 1}]]
            [[lindex $chain $position] findITerm SI] connect [output_net $previous]
        }

        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set sink [chain_tail_sink $index]
        set old_net [$sink getNet]
        $sink disconnect
        if {$sink eq $scan_out} {
            # A scan_out tied low in the RTL got no port buffer, so one is
            # added here, at the port, to keep the chain's last net off the pin.
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
            set port_net [odb::dbNet_create $block "scan_out_port_$index"]
            [$buffer findITerm A] connect [output_net [lindex $chain end]]
            [$buffer findITerm Y] connect $port_net
            $scan_out connect $port_net
            set pin_box [$scan_out getBBox]
            set core [$block getCoreArea]
            $buffer setLocation [expr {[$core xMin] + [$block getDbUnitsPerMicron]}] [$pin_box yMin]
            $buffer setPlacementStatus PLACED
        } else {
            $sink connect [output_net [lindex $chain end]]
        }
        if {$old_net ne "NULL"} {
            set users [$old_net getITerms]
            if {[llength $users] == 1} {
                set tie [[lindex $users 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            if {[$old_net getITerms] eq "" && [$old_net getBTerms] eq ""} {
                odb::dbNet_destroy $old_net
            }
        }

        set clock [clock_root [[lindex $chain 0] findITerm CLK]]
        set inverted [expr {[llength $chain] % 2 ? "yes" : "no"}]
        puts $report [format "%-6d %-9s %-12s %-12s %6d %9d %-9s %s" $index $clock [$scan_in getName] [$scan_out getName] \
            [llength $chain] [chain_crossings $chain] $inverted [[lindex $chain end] getName]]
        incr index
    }
    close $report
    remove_unloaded_buffers
}

# Returns the number of scan hops whose two flops hang on different clock
# nets.
proc chain_crossings {chain} {
    set crossings 0
    for {set position 1} {$position < [llength $chain]} {incr position} {
        set launch [[[lindex $chain [expr {$position - 1}]] findITerm CLK] getNet]
        set capture [[[lindex $chain $position] findITerm CLK] getNet]
        if {$launch ne $capture} {
            incr crossings
        }
    }
    return $crossings
}

# Buffers that repair put on scan hops drive nothing once the chains are
# stitched again, and are removed.
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![is_buffer $inst] || [$inst isDoNotTouch]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
                continue
            }
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set found 1
        }
    }
    if {$removed > 0} {
        utl::info FLW 943 "scan: $removed buffers without loads removed"
    }
}
