source $::env(FLOW_DIR)/scan_chains.tcl
set block [ord::get_db_block]

lassign [scan_flops] flops root
set first_stage [first_stage_flops $flops $root]

# chain order
# Flops on clk_core are cut into eight bands of equal count from north to
# south, chain 0 in the north band. Each chain runs east along the south
# half of its band and back west along the north half, so both of its ends
# lie near the test pins on the west edge. The flops on clk_cfg form chain 8.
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

set ordered {}
foreach chain $chains {
    lappend ordered [end_off_first_stage $chain $first_stage]
}

# Port buffers from global placement stand between the scan ports and the
# chains, so scan_in is taken after its buffer and scan_out ahead of its own.
# The clock tree stage stitches the chains again in the order of the tree.
stitch_chains $ordered scan_chains.rpt
utl::info FLW 942 "scan: [llength $flops] flops stitched into [llength $ordered] chains, [dict size $first_stage] kept off chain ends"

# supply pins of the buffers that timing-driven placement added
global_connect
