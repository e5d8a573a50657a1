# Second part of the ECO stage: on the block that eco.tcl wrote and the final
# report extracted, cells move to another flavour until setup and hold meet
# their margins again. Swaps change no wire, so the database keeps the
# router's patches; it is read with the parasitics from file and written
# without extracting.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/routed.tcl
load_routed_block $::env(WUE_START)

set setup_margin 12.0
set hold_margin $::env(WUE_HOLD_MARGIN)
report_hold_margin eco_routed $hold_margin
lassign [swap_passes routed $setup_margin $hold_margin] setup_after hold_after
puts [format "eco: end setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
report_hold_margin eco $hold_margin

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(WUE_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
