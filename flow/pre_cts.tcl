# clock wires
# The platform estimates every clock wire at 51 ohm/um. The tree is routed on
# M4 to M6, so it is built and repaired with M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# sram clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers, and their 50 ps hold would then need several
# buffers on every input. Their clock pins are detached here and joined to the
# register tree once it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::memory_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match fakeram* [$master getName]]} {
        set pin [$inst findITerm clk]
        lappend ::memory_clocks [list [$inst getName] [[$pin getNet] getName]]
        $pin disconnect
    }
}
puts "cts: [llength $::memory_clocks] SRAM clock pins detached"
