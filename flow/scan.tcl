set block [ord::get_db_block]
set asynchronous_ports {rst_core_n rst_cfg_n}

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

# flops and their clocks
set flops {}
set root {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni {clk_core clk_cfg}} {
        utl::error FLW 940 "[$inst getName] is clocked by '$clock', not by clk_core or clk_cfg"
    }
    lappend flops $inst
    dict set root [$inst getName] $clock
}

# synchronizer inputs
# A flop whose data cone, within four cells, starts at another clock's flop
# or at an asynchronous port may be a synchronizer's first stage, and never
# ends a chain.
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
                if {[$bterm getName] in $asynchronous_ports} {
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

# chain order
# Flops on clk_core are cut into eight bands of equal count from north to
# south, chain 0 in the north band. Each chain runs east along the south
# half of its band and back west along the north half, so both of its ends
# lie near the test pins on the west edge. The flops on clk_cfg form chain 8.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {insts} {
    set placed {}
    foreach inst $insts {
        lappend placed [list {*}[centre $inst] $inst]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set south [lsort -integer -index 0 [lrange $placed 0 [expr {$half - 1}]]]
    set north [lsort -integer -decreasing -index 0 [lrange $placed $half end]]
    set order {}
    foreach entry [concat $south $north] {
        lappend order [lindex $entry 2]
    }
    return $order
}

set core_flops {}
set cfg_flops {}
foreach inst $flops {
    if {[dict get $root [$inst getName]] eq "clk_core"} {
        lappend core_flops [list {*}[centre $inst] $inst]
    } else {
        lappend cfg_flops $inst
    }
}
set core_flops [lsort -integer -decreasing -index 1 $core_flops]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / 8}]
    set last [expr {($chain + 1) * [llength $core_flops] / 8 - 1}]
    set band {}
    foreach entry [lrange $core_flops $first $last] {
        lappend band [lindex $entry 2]
    }
    lappend chains [snake $band]
}
lappend chains [snake $cfg_flops]

# chain ends
set ordered {}
foreach chain $chains {
    if {[dict exists $first_stage [[lindex $chain end] getName]]} {
        set index [llength $chain]
        while {[incr index -1] >= 0 && [dict exists $first_stage [[lindex $chain $index] getName]]} {}
        if {$index < 0} {
            utl::error FLW 941 "a chain holds only synchronizer inputs"
        }
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
    lappend ordered $chain
}

# stitch
# Port buffers from global placement stand between the scan ports and the
# chains, so scan_in is taken after its buffer and scan_out ahead of its own.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# SDFH has only a QN output, so every flop inverts the shifted value. A chain
# with an odd number of flops delivers scan_in inverted at scan_out.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %-12s %-12s %6s %-9s %s" chain clock scan_in scan_out flops inverted "last flop"]
set index 0
foreach chain $ordered {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set in_net [$scan_in getNet]
    set loads [$in_net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            set in_net [[$buffer findITerm Y] getNet]
        }
    }
    [[lindex $chain 0] findITerm SI] connect $in_net

    for {set position 1} {$position < [llength $chain]} {incr position} {
        set previous [lindex $chain [expr {$position - 1}]]
        [[lindex $chain $position] findITerm SI] connect [output_net $previous]
    }

    set sink $scan_out
    foreach iterm [[$scan_out getNet] getITerms] {
        set buffer [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
            set sink [$buffer findITerm A]
        }
    }
    set old_net [$sink getNet]
    $sink disconnect
    if {$sink eq $scan_out} {
        # A scan_out tied low in the RTL got no port buffer, so one is added
        # here, at the port, to keep the chain's last net off the pin.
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

    set clock [dict get $root [[lindex $chain 0] getName]]
    set inverted [expr {[llength $chain] % 2 ? "yes" : "no"}]
    puts $report [format "%-6d %-9s %-12s %-12s %6d %-9s %s" $index $clock [$scan_in getName] [$scan_out getName] \
        [llength $chain] $inverted [[lindex $chain end] getName]]
    incr index
}
close $report
utl::info FLW 942 "scan: [llength $flops] flops stitched into $index chains, [dict size $first_stage] kept off chain ends"

# supply pins of the buffers that timing-driven placement added
global_connect
