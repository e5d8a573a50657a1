# Copies the wires of a net into special wires of the same shapes: segments
# and vias as the path iterator gives them, and the router's patches from
# the decoder, since the path iterator skips them.
proc hold_net_wires {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]

    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }

    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1F) == 14} {
            lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }
    if {[llength $patches] > 0} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set patch 0
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION || $opcode == $::odb::dbWireDecoder_SHORT} {
                set layer [$decoder getLayer]
            } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
            } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
                set layer [$decoder getLayer]
            } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
                lassign [lindex $patches $patch] x1 y1 x2 y2
                odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
                incr patch
            }
        }
    }
}

# Routes the given nets alone. Every other signal net is made special for
# the route, with its wires copied into special wires, because the detailed
# router otherwise takes every net with a guide as its own and routes the
# whole block again. The router also destroys the wires of special nets, so
# each held wire is detached from its net for the route and attached again.
proc route_changed_nets {nets report args} {
    set block [ord::get_db_block]
    set changed {}
    foreach net $nets {
        dict set changed [$net getName] 1
    }

    # The guides of held nets are set aside too, because the router stops on
    # guides that reach no pin of a routable net (DRT-0218).
    set held {}
    set guides {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        hold_net_wires $net
        foreach guide [$net getGuides] {
            lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        set wire [$net getWire]
        $wire detach
        $net setSpecial
        lappend held [list $net $wire]
    }
    puts "eco: [llength $held] nets held as special wiring, [llength $nets] nets to route"

    # The router writes back access points only for the pins it analysed,
    # and with the base route's points still stored it crashed in
    # dbITerm::setAccessPoint. They only serve the router, so they go.
    foreach access_point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
    }

    set start [clock seconds]
    detailed_route -output_drc $report -verbose 1 {*}$args
    puts [format "eco: detailed route of the changed nets took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

    foreach entry $held {
        lassign $entry net wire
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
    foreach entry $guides {
        lassign $entry net layer via_layer box congested jumper connected
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
    }

    set stream [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $markers
}

# Returns the markers that the router's checker finds on the given nets,
# around their guides, each as its layer, box in database units and nets.
# A wire held as special is an obstruction to the router, against which it
# misses corner spacing (run eco_route_2: two M3 corner-spacing markers at
# sign-off), so the check reads the written database in a session of its
# own. In the routing session the checker reuses the router's view.
proc route_markers {nets report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set routed {}
    set boxes {}
    foreach net $nets {
        dict set routed [$net getName] 1
        set x0 1e30
        set y0 1e30
        set x1 -1e30
        set y1 -1e30
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        if {$x0 <= $x1} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    if {[llength $boxes] == 0} {
        return {}
    }

    write_db $report.odb
    set script [open $report.tcl w]
    puts $script "read_db $report.odb"
    # a fix kept to low layers stores them in the block, and the checker
    # then stops on nets with wires above them (DRT-0415)
    puts $script {[ord::get_db_block] setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]}
    set index 0
    foreach box $boxes {
        puts $script "drt::check_drc -box {$box} -output_file $report.$index -marker_name check_$index"
        incr index
    }
    close $script
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    exec $openroad -threads [thread_count] -no_init -no_splash -exit $report.tcl > $report.log 2>@1
    file delete $report.odb

    set markers {}
    for {set index 0} {$index < [llength $boxes]} {incr index} {
        set stream [open $report.$index]
        set text [read $stream]
        close $stream
        foreach {match sources x0 y0 x1 y1 layer} [regexp -all -inline \
                {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
            set names [regexp -all -inline {net:\S+} $sources]
            set ours 0
            foreach name $names {
                if {[dict exists $routed [string range $name 4 end]]} {
                    incr ours
                }
            }
            if {$ours > 0} {
                set key [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
                dict set markers $key [lmap name $names {string range $name 4 end}]
            }
        }
    }
    return $markers
}

# In a session of its own after the route: where the checker pairs a routed
# net with a neighbour, that routed net is routed again around an
# obstruction on the marker, 50 nm wider on each side, so that the held
# neighbour keeps its wires. Fails if markers remain.
proc clear_route_markers {nets report args} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set markers [route_markers $nets $report.check1]
    puts "eco: [dict size $markers] markers on the routed nets"
    if {[dict size $markers] == 0} {
        return 0
    }

    set obstructions {}
    set again {}
    set names {}
    foreach net $nets {
        dict set names [$net getName] $net
    }
    dict for {key sources} $markers {
        lassign $key layer x0 y0 x1 y1
        puts "eco: marker on $layer at [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}], nets $sources"
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {$x0 - 50}] [expr {$y0 - 50}] [expr {$x1 + 50}] [expr {$y1 + 50}]]
        foreach name $sources {
            if {[dict exists $names $name]} {
                dict set again $name [dict get $names $name]
            }
        }
    }
    foreach net [dict values $again] {
        odb::dbWire_destroy [$net getWire]
    }
    set route_markers [route_changed_nets [dict values $again] $report {*}$args]
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set left [dict size [route_markers $nets $report.check2]]
    puts "eco: [dict size $again] nets routed again around [llength $obstructions] markers, $route_markers router markers and $left checker markers left"
    return [expr {$route_markers + $left}]
}
