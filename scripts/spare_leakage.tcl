if {![info exists ::env(WUE_ODB)] || ![file exists $::env(WUE_ODB)]} {
    puts "FAIL no database in WUE_ODB"
    exit 1
}

# typical corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(WUE_ODB)

# leakage in W, every cell against the spares
set corner [sta::cmd_scene]
set total 0.0
set spares 0.0
set count 0
foreach cell [get_cells *] {
    set leakage [lindex [sta::instance_power $cell $corner] 2]
    set total [expr {$total + $leakage}]
    if {[string match spare_g* [get_full_name $cell]]} {
        set spares [expr {$spares + $leakage}]
        incr count
    }
}
if {$count == 0 || $total <= 0} {
    puts "FAIL no spare cells or no leakage in $::env(WUE_ODB)"
    exit 1
}
puts [format "leakage at TT: %.4f mW in all, %.2f uW in %d spare cells (%.3f%%)" \
    [expr {$total * 1e3}] [expr {$spares * 1e6}] $count [expr {100 * $spares / $total}]]
