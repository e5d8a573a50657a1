# The platform estimates clock wires at 51 ohm/um, which is nearer M2 than
# the M5 and M6 that the tree is routed on.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder gives macros a tree of their own, apart from the
# registers behind the same bank-pair gate. The SRAM clock pins are taken
# off their gated nets here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
}
puts "clock pins of [llength $::sram_clock_pins] macros disconnected"
