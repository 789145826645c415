# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7,
# which are nearer M5's 19 ohm/um, so buffers are sized for that.
set_wire_rc -clock -layer M5

# sram clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart
# from the registers around them. Their clock pins are left off the tree here, and
# post_cts.tcl joins them to the register tree.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}
puts "sram clocks: [expr {[llength $::sram_clocks] / 2}] clock pins taken off the tree"
