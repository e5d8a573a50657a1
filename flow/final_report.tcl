# The stock report reads the SPEF once, which leaves the fast corner on the
# slow corner's annotation. Each corner gets its own here.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 1
}
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $::env(FLOW_DIR)/routed.tcl
report_hold_margin final $::env(WUE_HOLD_MARGIN)
