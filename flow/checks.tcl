set failures {}
read_db $::env(FLOW_PLACED)
set block [ord::get_db_block]

# slow corner views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# constraints
sta::redirect_string_begin
read_sdc $::env(WUE_SDC)
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log \n] {
    if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
        lappend failures "constraints: $line"
    }
}

sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
puts $setup_log
# In shift the clock gates have SE held at 1, and OpenSTA then passes no
# clock edge through them, so the registers behind them read as
# unconstrained. signoff times them, and its early run follows this check.
foreach line [split $setup_log \n] {
    if {![string match Warning* $line]} {
        continue
    }
    if {$::env(WUE_MODE) eq "shift" && [string match "*unconstrained endpoints*" $line]} {
        puts "note: $line, left to signoff in shift"
        continue
    }
    lappend failures "check_setup: $line"
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name stands [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
            [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            lappend failures "macro $name lies on row [$row getName]"
            break
        }
    }
}

# supplies
# Every supply pin is on its net, and each macro has cuts from the M5
# straps down to both of its M4 supply pins.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {[llength [$net getBTerms]] == 0} {
        lappend failures "$supply has no block pin"
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set cuts 0
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                if {![string match -nocase *45* [$via getName]]} {
                    continue
                }
                if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
                    [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    incr cuts
                }
            }
        }
        if {$cuts == 0} {
            lappend failures "$supply does not reach macro [$inst getName]"
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "flow checks failed: [llength $failures]"
    exit 1
}
puts "flow checks passed"
