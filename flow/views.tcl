# Run once for each corner (WUE_CORNER slow or fast), once for each mode's
# constraints (WUE_SDC_MODE func or shift), and once with neither for the
# abstract. A session with both corners loaded writes the slow
# clock-to-output into the fast model, and constraints read twice add up.
set results $::env(WUE_RESULTS)
set views $::env(WUE_VIEWS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner ""
if {[info exists ::env(WUE_CORNER)]} {
    set corner $::env(WUE_CORNER)
}

# libraries of one corner
# The kit has two FF views of the RVT SIMPLE cells. The flow reads the
# older one, which sorts first.
set corner_tag SS
if {$corner eq "fast"} {
    set corner_tag FF
}
foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner_tag}_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $results/6_final.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# constraints of one mode, resolved
if {[info exists ::env(WUE_SDC_MODE)]} {
    set ::env(WUE_MODE) $::env(WUE_SDC_MODE)
    set ::clock_tree_built 1
    read_sdc $::env(WUE_SDC)
    write_sdc -no_timestamp $views/wue_$::env(WUE_MODE).sdc
    exit
}

# abstract
if {$corner eq ""} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    write_abstract_lef -bloat_occupied_layers $views/wue.lef
    exit
}

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/wue_$corner.spef
read_spef $views/wue_$corner.spef

# timing model
# Read with no driving cell on the ports, because write_timing_model would
# count the clock driver into every arc.
set ::env(WUE_MODE) func
set ::env(WUE_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(WUE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name wue_$corner -cell_name wue $views/wue_$corner.lib
