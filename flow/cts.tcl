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

# macro clock pins
# Each SRAM joins the leaf net of its own bank-pair gate whose driver is
# nearest to its clock pin, so that it is clocked with the bank registers.
foreach entry $::sram_clock_pins {
    lassign $entry pin gated_net
    lassign [$pin getAvgXY] found pin_x pin_y
    set best_net NULL
    set best_distance 1e12
    foreach net [clock_leaf_nets $gated_net] {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_net $net
        }
    }
    $pin connect $best_net
    puts "[[$pin getInst] getName]/clk on [$best_net getName], [format %.1f $best_distance] um from its driver"
}

# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(WUE_SDC)
estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose

# The tree gets double width and spacing once repair is done, because
# repair_timing has stopped on clock nets with a rule (ODB-0445).
create_ndr -name clock_double -spacing *2 -width *2
assign_ndr -ndr clock_double -all_clocks

estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max
report_worst_slack -min
