# Loads a routed and filled block of an earlier stage with both corners'
# libraries, its constraints and its extracted parasitics at each corner.
proc load_routed_block {results} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $results/6_final.odb
    read_sdc $results/6_final.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $results/6_final.spef
    }
}
