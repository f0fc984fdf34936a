# Each SRAM clock pin gets a buffer of its own beside the nearest leaf buffer
# of the register tree under its old clock net, driven from that buffer's
# input. The pin's 25 fF on a shared leaf net slowed the flops' clock edges
# there beyond the slew limit.
set block [ord::get_db_block]

proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB\d)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet]; break }
    }
  }
  return [$net getName]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  lappend leaves [list $net $driver [tree_root $net]]
}

set sram_index 0
dict for {name old_net} $::sram_clock_nets {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver root
    if {$root ne $old_net} continue
    lassign [$driver getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "$name: no leaf of $old_net found"
  }
  set leaf_driver [lindex [lsearch -inline -index 0 $leaves $best] 1]
  set parent ""
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
  }
  incr sram_index
  set sram_net [odb::dbNet_create $block "sram_clock_$sram_index"]
  $sram_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "sram_clock_buffer_$sram_index"]
  lassign [$leaf_driver getLocation] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent }
    if {[$iterm isOutputSignal]} { $iterm connect $sram_net }
  }
  $pin connect $sram_net
  utl::info FLW 942 "$name clock driven by [$buffer getName] from [$parent getName]"
}
global_connect

# Port budgets follow the built tree, so the constraints are read again with
# the clock latencies known, and timing is repaired against them.
set ::clock_tree_built 1
source $::env(JTX_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
