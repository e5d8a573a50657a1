# Setup at the slow corner or hold at the fast corner (WORST_CORNER), in
# one mode of the constraints (WUE_MODE). Each corner is loaded in a session
# of its own, because a session with both corners can give the fast corner
# slow delays.
set results $::env(WORST_RESULTS)
set corner $::env(WORST_CORNER)
set mode $::env(WUE_MODE)
set count 5
foreach file [list $results/6_final.odb $results/6_final.spef $::env(WUE_SDC)] {
    if {![file readable $file]} {
        error "worst paths: cannot read $file"
    }
}
if {$corner eq "slow"} {
    set corner_tag SS
    set delay max
    set check setup
} elseif {$corner eq "fast"} {
    set corner_tag FF
    set delay min
    set check hold
} else {
    error "WORST_CORNER must be slow or fast, not $corner"
}

# libraries of one corner
# The kit has two FF views of the RVT SIMPLE cells. The flow reads the
# older one, which sorts first.
# The clock gates' falling arc from CLK to GCLK carries a condition on ENA
# and SE. Where the gate is held open (SE at 1 in shift), that condition
# disables the default arc, and the registers behind the lane and bank gates
# are left without a clock. A copy of each SEQ view without that condition
# is read instead, as sign-off does.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set work_dir [file dirname $::env(WORST_OUTPUT)]
foreach flavour {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_*.lib.gz]] 0]
    }
    set name asap7sc7p5t_SEQ_${flavour}VT_${corner_tag}_nldm_220123.lib
    set file [open $lib_dir/$name]
    set text [read $file]
    close $file
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set file [open $work_dir/$name w]
    puts -nonewline $file $text
    close $file
    read_liberty $work_dir/$name
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# The port delays count from the mean clock arrival, which needs the
# parasitics, and the SPEF is read again after the constraints because
# their set_load does not reach nets whose arrival was already asked for.
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(WUE_SDC)
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# every register must see a rising clock edge
sta::worst_slack_cmd max
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    if {![$paths has_next]} {
        incr unclocked
    }
    $paths finish
}
if {$unclocked > 0} {
    error "worst paths: $unclocked register clock pins without a rising clock edge in mode $mode"
}

sta::redirect_string_begin
report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full -fields {input_pin} -digits 2
set report [sta::redirect_string_end]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]

# Reads the paths of a report into dictionaries. Every line must be known,
# so that a change in the report's form stops the script.
proc read_paths {report} {
    set paths {}
    set path {}
    foreach line [split $report \n] {
        set line [string trimright $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^\s+Delay\s+Time\s+Description$} $line]
                || [regexp {^\s+\((rising|falling|positive|negative) .*\)$} $line]
                || [regexp {^\[WARNING} $line]} {
            continue
        }
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            if {[dict size $path] > 0} {
                lappend paths $path
            }
            set path [dict create start $name section arrival pins {} launch {} capture {} crpr 0.0 \
                library 0.0 before {}]
            continue
        }
        if {[dict size $path] == 0} {
            error "worst paths: line before any path: $line"
        }
        if {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set path end $name
            continue
        }
        if {[regexp {^Path Group: (.*)$} $line -> name]} {
            dict set path group $name
            continue
        }
        if {[regexp {^Path Type: (max|min)$} $line]} {
            continue
        }
        if {![regexp {^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+) ([v^ ]) (\S.*)$} $line -> amount time edge description]} {
            error "worst paths: unparsed line: $line"
        }
        set section [dict get $path section]
        if {$description eq "data arrival time"} {
            if {$section eq "arrival"} {
                dict set path arrival $time
                dict set path section required
            }
        } elseif {$description eq "data required time"} {
            dict set path section summary
        } elseif {[regexp {^slack \((MET|VIOLATED)\)$} $description]} {
            dict set path slack $time
        } elseif {$section eq "summary"} {
            error "worst paths: unparsed line: $line"
        } elseif {[regexp {^clock network delay \((propagated|ideal)\)$} $description]} {
            if {$section eq "arrival"} {
                dict set path launch $amount
                dict set path before $time
            } else {
                dict set path capture $amount
            }
        } elseif {$description eq "clock reconvergence pessimism"} {
            dict set path crpr $amount
        } elseif {[regexp {^library (setup|hold) time$} $description] || [regexp {^clock gating (setup|hold) time$} $description]} {
            dict set path library [expr {abs($amount)}]
        } elseif {[regexp {^(clock \S+ \((rise|fall) edge\)|clock source latency|clock uncertainty|(input|output) external delay|(max|min)_delay)$} $description]} {
            if {$section eq "arrival"} {
                dict set path before $time
            }
        } elseif {[regexp {^(\S+) \((in|out|\S+_ASAP7_75t_\S+|fakeram\S+)\)$} $description -> name cell]} {
            if {$section eq "arrival"} {
                dict lappend path pins [list $name $cell $amount]
            }
        } else {
            error "worst paths: unparsed line: $line"
        }
    }
    if {[dict size $path] > 0} {
        lappend paths $path
    }
    foreach path $paths {
        foreach key {end slack arrival} {
            if {![dict exists $path $key]} {
                error "worst paths: path from [dict get $path start] has no $key"
            }
        }
    }
    return $paths
}

# Returns the main contributors of a path: effective clock skew, data path
# delay, cell count and the largest cell and wire delays.
proc contributors {path} {
    set skew "-"
    if {[dict get $path launch] ne "" && [dict get $path capture] ne ""} {
        set skew [format %+.1f [expr {[dict get $path capture] + [dict get $path crpr] - [dict get $path launch]}]]
    }
    set cells 0
    set cell_delay 0.0
    set cell_name "-"
    set wire_delay 0.0
    set wire_name "-"
    foreach point [dict get $path pins] {
        lassign $point name cell amount
        if {$cell eq "in"} {
            set driver 1
        } elseif {$cell eq "out"} {
            set driver 0
        } else {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "worst paths: no pin $name"
            }
            set driver [$pin is_driver]
        }
        if {$driver && $cell ne "in"} {
            incr cells
            if {$amount > $cell_delay} {
                set cell_delay $amount
                set cell_name "[file dirname $name] ([regsub {_ASAP7_75t} $cell {}])"
            }
        } elseif {!$driver && $amount > $wire_delay} {
            set wire_delay $amount
            set wire_name $name
        }
    }
    set data [expr {[dict get $path arrival] - [dict get $path before]}]
    return [list $skew [format %.1f $data] $cells [format %.1f $cell_delay] $cell_name [format %.1f $wire_delay] $wire_name]
}

set paths [lrange [read_paths $report] 0 [expr {$count - 1}]]
if {[llength $paths] == 0} {
    error "worst paths: no $check path"
}
set first [dict get [lindex $paths 0] slack]
if {abs($first - $worst) > 0.01} {
    error "worst paths: the first path has $first ps against a worst slack of $worst ps"
}

set output [open $::env(WORST_OUTPUT) w]
puts $output [format "%s at the %s corner, mode %s: %s/6_final.odb with 6_final.spef, worst slack %.2f ps" \
    $check $corner $mode $results $worst]
puts $output ""
puts $output [format "%-4s %8s %8s %8s %5s %8s %8s %8s" rank slack skew data cells $check "cell" "wire"]
set rank 0
foreach path $paths {
    incr rank
    lassign [contributors $path] skew data cells cell_delay cell_name wire_delay wire_name
    puts $output [format "%-4d %8.2f %8s %8s %5d %8.1f %8s %8s" $rank [dict get $path slack] $skew $data $cells \
        [dict get $path library] $cell_delay $wire_delay]
    set pins [dict get $path pins]
    set start [expr {[llength $pins] > 0 ? [lindex $pins 0 0] : [dict get $path start]}]
    set end [expr {[llength $pins] > 0 ? [lindex $pins end 0] : [dict get $path end]}]
    puts $output "     from $start ([dict get $path group])"
    puts $output "     to   $end"
    puts $output "     cell $cell_name, wire to $wire_name"
}
puts $output ""
close $output
