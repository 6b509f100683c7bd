# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers. Their
# clock pins leave the net here and join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above at about 19.
set_wire_rc -clock -layer M5
