source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_route.tcl
read_db $::env(WUE_START)/6_1_fill.odb
set block [ord::get_db_block]

set nets {}
set stream [open $::env(WUE_START)/eco_routed_nets.txt]
foreach name [split [read $stream] \n] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 971 "routed net $name is not in the database"
    }
    lappend nets $net
}
close $stream
if {[llength $nets] == 0} {
    puts "eco: no net was routed"
    exit
}

if {[info exists ::env(WUE_ROUTE_LAYERS)]} {
    set_routing_layers -signal $::env(WUE_ROUTE_LAYERS)
}
set left [clear_route_markers $nets $::env(REPORTS_DIR)/eco_clean]
if {$left > 0} {
    utl::error FLW 972 "$left markers are left on the routed nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
