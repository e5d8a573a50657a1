source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl
