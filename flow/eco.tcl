source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/eco_route.tcl
load_routed_block $::env(WUE_START)

lassign [worst_slacks] setup_before hold_before
puts [format "eco: start setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

# Hold is repaired at both corners to the routed stages' margin, and at the
# macro inputs to 20 ps (load_routed_block), because their hold requirement
# rests on a typical view alone. Setup keeps 12 ps at the slow corner, above
# the 10 ps that leakage recovery keeps. Flavour swaps come first, since
# they need no placement or routing. What they leave under the margin gets
# new delay cells and a detailed route of the nets whose pins changed, and a
# second round of swaps on the parasitics of the new routing.
set setup_margin 12.0
set hold_margin $::env(WUE_HOLD_MARGIN)
report_hold_margin eco $hold_margin

# A route of the whole block moves hold at the fast corner by up to 5 ps
# (run release_2: endpoints repaired to 20.0 ps read 15.3 ps after it). Where
# the block is routed again, swaps and delay cells first aim 5 ps above the
# margin, and swaps after the route aim at the margin itself. Aimed at 30 ps,
# the swaps left 1,306 endpoints under it against 157 at 25 ps (run
# guard_probe), too many for delay cells.
set route_guard 5.0

# The delay cell that goes in front of an endpoint that the repair leaves
# under the margin, and the setup slack in ps that the endpoint must have
# besides the setup margin to take it. In front of the scan input that
# release_3 left at 15.9 ps, the cell added 44 ps of hold and took 47 ps of
# setup at the fast corner, before any routing; the slow corner takes more.
set ::wue_delay_cell HB4xp67_ASAP7_75t_R
set ::wue_delay_cell_setup 150.0

lassign [swap_passes placed $setup_margin $hold_margin] setup_before hold_before
set route [expr {$setup_before < 0 || $hold_before < $hold_margin}]
if {$route} {
    lassign [swap_passes guarded $setup_margin [expr {$hold_margin + $route_guard}]] setup_before hold_before
}

# repair
# Only what the swaps leave is repaired with new and resized cells. Cells
# already placed are locked while the legalizer makes room for new and
# resized cells, so that only those move.
close [open $::env(RESULTS_DIR)/eco_routed_nets.txt w]
if {$route} {
    set block [ord::get_db_block]
    remove_fillers
    set old_cells {}
    foreach inst [$block getInsts] {
        dict set old_cells [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }

    # The repair reads the extracted parasitics of the nets it has not
    # changed only until the incremental global route re-estimates them: the
    # global route puts more capacitance on a short net (11.7 fF against 7.3
    # on one flop's output, probe on release_1's routed block) and so reads
    # hold up to about 10 ps better. In run release_3 one scan input read
    # 15.7 ps on the extracted routing, the repair read it as met, added no
    # cell on its path, and the new route gave back 15.9 ps. An endpoint under
    # the guarded margin on the extracted routing whose worst hold path the
    # repair left as it was therefore gets a delay cell in front of its pin,
    # where its setup slack allows.
    set guarded_margin [expr {$hold_margin + $route_guard}]
    set extracted [hold_endpoints $guarded_margin]
    global_route -start_incremental
    if {$setup_before < 0} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    }
    repair_timing -hold -hold_margin $guarded_margin -setup_margin $setup_margin -verbose

    set inserted 0
    foreach {name slack} $extracted {
        if {[hold_path_changed $name $old_cells]} {
            continue
        }
        set setup [pin_setup_slack $name]
        if {$setup < $setup_margin + $::wue_delay_cell_setup} {
            puts [format "eco: %s at %.1f ps of hold, path unchanged by the repair, no delay cell (setup %.1f ps)" $name $slack $setup]
            continue
        }
        set before [pin_hold_slack $name]
        insert_buffer -buffer_cell $::wue_delay_cell -load_pins [get_pins $name] \
            -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
        puts [format "eco: %s at %.1f ps of hold, path unchanged by the repair, delay cell eco_hold_%d, %.1f ps before and %.1f ps after it on the repair's parasitics" \
            $name $slack $inserted $before [pin_hold_slack $name]]
        incr inserted
    }
    puts "eco: $inserted delay cells at endpoints under [format %.0f $guarded_margin] ps whose path the repair left as it was"

    foreach inst [$block getInsts] {
        if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }

    # nets of new, resized or moved cells lose their wires
    set touched {}
    set moved 0
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_cells $name]} {
            lassign [dict get $old_cells $name] master location
            if {$master eq [$inst getMaster] && $location eq [$inst getLocation]} {
                continue
            }
            incr moved
        } else {
            incr added
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $added new cells, $moved cells resized or moved, [dict size $touched] nets with new guides"
    global_route -end_incremental

    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
    set markers [route_changed_nets [dict values $touched] $::env(REPORTS_DIR)/eco_route_drc.rpt]
    set stream [open $::env(RESULTS_DIR)/eco_routed_nets.txt w]
    foreach name [dict keys $touched] {
        puts $stream $name
    }
    close $stream
    if {$markers > 0} {
        utl::error FLW 970 "the ECO route leaves $markers violations"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
}

# The database is written before any extraction, since extract_parasitics
# drops the router's patches (run release_2: 15,082 M2 minimum-area and
# 4,192 M3 corner-spacing markers at sign-off). The swaps on the parasitics of
# the new routing follow in eco_swap.tcl, after the final report has
# extracted them in a session of its own.
lassign [worst_slacks] setup_after hold_after
puts [format "eco: end setup %.1f ps, hold %.1f ps, with the start parasitics" $setup_after $hold_after]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(WUE_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
