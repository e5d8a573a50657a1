set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# scan swap
# Done before the floorplan is sized, which counts the scan flops' area.
# SDFH keeps the QN output of DFFHQN, so the functional connections carry
# over. SE goes to scan_en now and SI is stitched after global placement.
set swapped 0
set other_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]} {
        continue
    }
    if {[regexp {^ICG} $master_name] || [regexp {^SDFH} $master_name]} {
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        lappend other_flops "[$inst getName] ($master_name)"
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach term {D CLK QN} {
        lappend connections $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {term net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $other_flops]} {
    utl::error FLW 901 "flops with no scan twin: [join [lrange $other_flops 0 9] {, }]"
}
utl::info FLW 902 "scan swap: $swapped DFFHQN flops replaced by SDFH"
