# Reads one stage of the base flow at the fast corner alone: the tree
# (SURVEY_STAGE tree, 4_1_cts.odb with placement parasitics) or the routed
# block (routed, 6_final.odb with its SPEF). A session with both corners
# loaded can give the fast corner slow delays.
set results $::env(SURVEY_RESULTS)
set stage $::env(SURVEY_STAGE)
set output [open $::env(SURVEY_OUTPUT) w]

if {$stage eq "tree"} {
    set database $results/4_1_cts.odb
    set constraints $results/4_cts.sdc
    set inputs [list $database $constraints]
} elseif {$stage eq "routed"} {
    set database $results/6_final.odb
    set constraints $results/6_final.sdc
    set parasitics $results/6_final.spef
    set inputs [list $database $constraints $parasitics]
} else {
    error "SURVEY_STAGE must be tree or routed, not $stage"
}
foreach file $inputs {
    if {![file readable $file]} {
        error "hold survey: cannot read $file"
    }
}

# fast libraries
# The kit has two FF views of the RVT SIMPLE cells. The flow reads the
# older one, which sorts first.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_FF_nldm_*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_FF_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $database
read_sdc $constraints

# The flow's constraints add the SRAM inputs' 20 ps margin as hold
# uncertainty on the macro clock pins, less the stage's repair margin, so
# the tree and the routed block would read them with different
# uncertainties. Both sessions give those pins the clock's own 8 ps, so that
# every class is read against the same requirement as in sign-off.
set_clock_uncertainty -setup 35 [get_pins */u_macro/clk]
set_clock_uncertainty -hold 8 [get_pins */u_macro/clk]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
if {$stage eq "tree"} {
    # the tree stage estimates clock wires at M5
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}
puts $output "database\t$stage\t$database"

set block [ord::get_db_block]

# Returns the nearest clock gate above a clock net, or the clock port.
proc clock_gate {net} {
    global gate_of_net
    set key [$net getName]
    if {[info exists gate_of_net($key)]} {
        return $gate_of_net($key)
    }
    set gate ""
    set current $net
    while {$gate eq ""} {
        set driver [$current getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$current getBTerms]
            if {[llength $ports] == 0} {
                error "hold survey: clock net [$current getName] has no driver"
            }
            set gate [[lindex $ports 0] getName]
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
            break
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            error "hold survey: clock cell [$inst getName] has no input net"
        }
        set current $next
    }
    set gate_of_net($key) $gate
    return $gate
}

proc clock_net {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "hold survey: register [$inst getName] has no clock net"
    }
    return [$iterm getNet]
}

# Sorts an endpoint into its class. A scan input is sorted by the leaf nets
# of its launch and capture registers.
proc endpoint_class {pin start} {
    if {[$pin is_top_level_port]} {
        return output_gate
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    set pin_name [lindex [split [get_full_name $pin] /] end]
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {$pin_name eq "SE"} {
        return scan_enable
    }
    if {[string match ICG* $master]} {
        return output_gate
    }
    if {[$start is_top_level_port]} {
        return port
    }
    if {$pin_name ne "SI"} {
        return functional
    }
    set launch [sta::sta_to_db_inst [$start instance]]
    set launch_net [clock_net $launch]
    set capture_net [clock_net $inst]
    if {$launch_net eq $capture_net} {
        return scan_leaf
    }
    if {[clock_gate $launch_net] eq [clock_gate $capture_net]} {
        return scan_gate
    }
    return scan_across
}

# worst hold path of each endpoint
# The path ends are read out before any other query, which can free them.
set worst {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
        continue
    }
    set path [$path_end path]
    set required [sta::time_sta_ui [$path_end data_required_time]]
    set hold_time [sta::time_sta_ui [$path_end margin]]
    dict set worst $name [list $slack [$path_end pin] [get_property $path_end startpoint] \
        [$path edge] [$path pins] $required $hold_time]
}
if {[dict size $worst] == 0} {
    error "hold survey: no hold path in $database"
}

# Returns the effective skew, clock-to-QN and hold time of a scan hop. The
# skew is the capture clock's late arrival less the common path pessimism,
# less the launch clock's early arrival.
proc hop_parts {name entry} {
    lassign $entry slack pin start edge pins required hold_time
    set launch_name [get_full_name [$start instance]]
    set qn ""
    foreach path_pin $pins {
        if {[get_full_name $path_pin] eq "$launch_name/QN"} {
            set qn $path_pin
            break
        }
        if {[$path_pin is_driver] && [string match INV* [get_property [$path_pin instance] ref_name]]} {
            set edge [expr {$edge eq "^" ? "v" : "^"}]
        }
    }
    if {$qn eq ""} {
        error "hold survey: no $launch_name/QN on the hold path to $name"
    }
    set launch [get_property [sta::find_pin $launch_name/CLK] arrival_min_rise]
    set output_arrival [get_property $qn [expr {$edge eq "^" ? "arrival_min_rise" : "arrival_min_fall"}]]
    set capture [expr {$required - 8.0 - $hold_time}]
    return [list [expr {$capture - $launch}] [expr {$output_arrival - $launch}] $hold_time]
}

set classes {}
foreach {name entry} $worst {
    lassign $entry slack pin start
    set class [endpoint_class $pin $start]
    dict set classes $name $class
    puts $output [format "endpoint\t%s\t%.2f\t%s\t%s" $class $slack $name [get_full_name $start]]
    if {$class in {scan_leaf scan_gate scan_across}} {
        lassign [hop_parts $name $entry] skew clock_to_output hold_time
        puts $output [format "hop\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%s" $class $skew $clock_to_output $hold_time $slack $name]
    }
}
puts $output "endpoints\t[dict size $worst]"

# hold buffers
# Each is traced forward to the endpoints that it feeds, and is counted once,
# under the first class in this order.
set order {sram scan_leaf scan_gate scan_across port functional scan_enable output_gate}
set buffers 0
foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        continue
    }
    set fed {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach pin [get_fanout -from [sta::find_pin [$iterm getName /]] -endpoints_only -flat] {
            set name [get_full_name $pin]
            if {[dict exists $classes $name]} {
                dict set fed [dict get $classes $name] 1
            }
        }
    }
    set class none
    foreach candidate $order {
        if {[dict exists $fed $candidate]} {
            set class $candidate
            break
        }
    }
    puts $output "buffer\t$class\t[$inst getName]\t[[$inst getMaster] getName]"
    incr buffers
}
puts $output "buffers\t$buffers"

# worst scan hop on one leaf net, as the timer reports it
set worst_hop ""
foreach {name class} $classes {
    if {$class eq "scan_leaf" && ($worst_hop eq "" || [lindex [dict get $worst $name] 0] < [lindex [dict get $worst $worst_hop] 0])} {
        set worst_hop $name
    }
}
if {$worst_hop ne ""} {
    sta::redirect_string_begin
    report_checks -path_delay min -to [get_pins $worst_hop] -format full_clock_expanded -digits 2
    foreach line [split [sta::redirect_string_end] \n] {
        puts $output "report\t$line"
    }
}

puts $output "end\t$stage"
close $output
