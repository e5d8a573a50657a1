source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
source $::env(FLOW_DIR)/eco_route.tcl
load_routed_block $::env(WUE_START)
set block [ord::get_db_block]

# the endpoints as sign-off sees them, without the flow's extra hold margin
# on the macro clock pins
set_clock_uncertainty -hold 8 [get_pins */u_macro/clk]

# endpoint
# The worst hold endpoint at the fast corner whose net is driven by a cell
# and wired on M4 or below, since the whole net is routed again and M5 and
# above must keep their masks.
proc top_level {net} {
    set top 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set top [expr {max($top, [[$path_shape cget -layer] getRoutingLevel])}]
        }
    }
    return $top
}

set ends {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1] {
    lappend ends [list [sta::time_sta_ui [$path_end slack]] $path_end]
}
set sink NULL
foreach entry [lsort -real -index 0 $ends] {
    set path_end [lindex $entry 1]
    set pin [sta::sta_to_db_pin [$path_end pin]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getWire] eq "NULL"} {
        continue
    }
    set net [$pin getNet]
    set level [top_level $net]
    set driven [expr {[llength [$net getBTerms]] == 0}]
    puts [format "trial: %s at %.1f ps of hold, net %s up to level %d%s" [get_full_name [$path_end pin]] \
        [sta::time_sta_ui [$path_end slack]] [$net getName] $level [expr {$driven ? "" : ", from a port"}]]
    if {$driven && $level <= 4} {
        set sink $pin
        set endpoint_name [get_full_name [$path_end pin]]
        break
    }
}
if {$sink eq "NULL"} {
    utl::error FLW 980 "no hold endpoint among the 50 worst has a net on M4 or below"
}
lassign [[$sink getInst] getLocation] sink_x sink_y

# nearest free spare buffer
set spare NULL
set best 1e30
foreach inst [$block getInsts] {
    if {![string match spare_g*_buf_* [$inst getName]]} {
        continue
    }
    set input [$inst findITerm A]
    set tie [[$input getNet] getFirstOutput]
    if {$tie eq "NULL" || ![string match spare_g*_tie_gates [[$tie getInst] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
    if {$distance < $best} {
        set best $distance
        set spare $inst
    }
}
if {$spare eq "NULL"} {
    utl::error FLW 981 "no free spare buffer"
}
set dbu [$block getDbUnitsPerMicron]
puts [format "trial: %s (%s), %.1f um from %s" [$spare getName] [[$spare getMaster] getName] \
    [expr {$best / double($dbu)}] [[$sink getInst] getName]]

# connections
# The spare goes between the endpoint's net and its pin, so its delay adds
# to the hold path. Its input leaves the group's tie net, which is routed
# again as well. The new wires stay on M2 to M4, so that M5 and above keep
# their masks.
set_routing_layers -signal $::env(WUE_ROUTE_LAYERS)
global_route -start_incremental
set tie_net [[$spare findITerm A] getNet]
set new_net [odb::dbNet_create $block trial_hold_net]
$spare setDoNotTouch 0
[$spare findITerm A] disconnect
$sink disconnect
[$spare findITerm A] connect $net
[$spare findITerm Y] connect $new_net
$sink connect $new_net
$spare setDoNotTouch 1
set changed [list $net $new_net $tie_net]
foreach changed_net $changed {
    if {[$changed_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed_net getWire]
    }
}
global_route -end_incremental

set markers [route_changed_nets $changed $::env(REPORTS_DIR)/trial_route_drc.rpt]
set stream [open $::env(RESULTS_DIR)/eco_routed_nets.txt w]
foreach changed_net $changed {
    puts $stream [$changed_net getName]
}
close $stream
if {$markers > 0} {
    utl::error FLW 982 "the trial route leaves $markers violations"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(WUE_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
