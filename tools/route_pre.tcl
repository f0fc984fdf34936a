# Hook before global routing (PRE_GLOBAL_ROUTE_TCL), in the router's own
# command. The flow's clock layers (MIN_CLK_ROUTING_LAYER to
# MAX_ROUTING_LAYER) bind only the clock nets above the last buffers, so
# every clock net, the leaf nets to the registers' clock pins too, is held to
# them here. Only the way into each pin leaves them.
set clock_net_names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_net_names [$net getName]
  }
}
if {[llength $clock_net_names] == 0} {
  error "no clock nets to hold to the clock layers"
}
set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) [get_nets $clock_net_names]
puts "clock layers: [llength $clock_net_names] clock nets held to $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
