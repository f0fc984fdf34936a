# clock wires are priced on M5, where they will be routed
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the tree builder, which would put them on a tree
# of their own, far earlier than the flops; cts_post.tcl joins them to the
# register tree.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 940 "SRAM clock pins taken off the tree: [dict size $::sram_clock_nets]"
