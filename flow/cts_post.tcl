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

# Clock buffers in the SRAM row's channels. A channel's rails are fed only
# by the stacks under the M9 straps over it, so a buffer above the leaf level
# leaves the channel for the row's north edge, and a leaf or SRAM clock
# buffer moves, in its own row, to the gap between the closest VSS and VDD
# straps, where it stands within about 1 um of a stack of each net. The
# latter are FIRM, so that later legalization leaves them there.
global row_top channels rows held
set dbu [$block getDbUnitsPerMicron]
set srams [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMax]
}]]
set row_top [expr {[tcl::mathfunc::max {*}[lmap sram $srams { lindex $sram 2 }]] + 2 * $dbu}]
set channels {}
foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
  lappend channels [list [lindex $west 1] [lindex $east 0]]
}
proc channel_of {x y} {
  if {$y >= $::row_top} { return "" }
  foreach channel $::channels {
    lassign $channel x0 x1
    if {$x >= $x0 && $x < $x1} { return $channel }
  }
  return ""
}

set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list [$box xMin] [$box xMax]]
    }
  }
}
# gaps of a strap pair, 1.0 um between its VSS and VDD straps, by channel;
# the 2.36 um between neighbouring pairs leaves a buffer over 1 um from both
set gaps {}
foreach channel $channels {
  lassign $channel x0 x1
  foreach vss [dict get $straps VSS] {
    foreach vdd [dict get $straps VDD] {
      set left [expr {min([lindex $vss 1], [lindex $vdd 1])}]
      set right [expr {max([lindex $vss 0], [lindex $vdd 0])}]
      if {$right < $left || $right - $left > 1.5 * $dbu} continue
      set middle [expr {($left + $right) / 2}]
      if {$middle > $x0 && $middle < $x1} { dict lappend gaps $channel $middle }
    }
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend held [$box yMin] [list [$box xMin] [$box xMax]]
}
proc spot_free {y x0 x1} {
  if {![dict exists $::rows $y]} { return "" }
  set orient ""
  foreach span [dict get $::rows $y] {
    lassign $span row_x0 row_x1 row_orient
    if {$x0 >= $row_x0 && $x1 <= $row_x1} { set orient $row_orient }
  }
  if {$orient eq "" || ![dict exists $::held $y]} { return $orient }
  foreach span [dict get $::held $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return "" }
  }
  return $orient
}

# A buffer that leaves a channel drives the wire back down to its leaves, and
# a leaf buffer in a strap gap may reach sinks of the neighbouring channels
# across an SRAM. With CHANNEL_CLOCK_STRENGTHEN each takes about twice the
# drive, since the port registers in the channels came out over sign-off's
# port skew window without it (57 ps in jtx).
set ::stronger_buffers {
  BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10 BUFx6f BUFx12f
  BUFx8 BUFx16f BUFx10 BUFx16f BUFx12 BUFx24 BUFx12f BUFx24 BUFx16f BUFx24
}
proc strengthen {inst} {
  if {!$::env(CHANNEL_CLOCK_STRENGTHEN)} { return 0 }
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUFx\d+f?)(_.*)$} $name all size suffix]} { return 0 }
  if {![dict exists $::stronger_buffers $size]} { return 0 }
  set master [[ord::get_db] findMaster "[dict get $::stronger_buffers $size]$suffix"]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  return 1
}

set moved_out 0
set moved_in 0
set collapsed 0
set strengthened 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$output eq "NULL" || $output eq ""} continue
  if {[$output getSigType] ne "CLOCK" && ![string match clk* [$output getName]]} continue
  set box [$inst getBBox]
  set channel [channel_of [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  if {$channel eq ""} continue

  set above_leaf 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set above_leaf 1
    }
  }
  set width [$master getWidth]

  # A gated tree's root behind a clock gate that stands in the channel would
  # leave and come back, some 120 um of clock wire (80 ps late at SS on the
  # bank registers, over the port skew limit). The gate, at size x4, drives
  # the root's loads itself and the root is removed.
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
  }
  set gate ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$above_leaf && $gate ne ""} {
    set gate_box [$gate getBBox]
    if {[channel_of [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}] [$gate_box yMin]] ne ""} {
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set stronger [[ord::get_db] findMaster [regsub {^ICGx\d+} [[$gate getMaster] getName] ICGx4]]
      if {$stronger eq "NULL"} { utl::error FLW 951 "no stronger master for [$gate getName]" }
      $gate swapMaster $stronger
      incr collapsed
      continue
    }
  }

  if {$above_leaf} {
    incr strengthened [strengthen $inst]
    set width [[$inst getMaster] getWidth]
    set placed 0
    set first_row [expr {$row_top + $row_height}]
    foreach y [lsort -integer [dict keys $rows]] {
      if {$y < $first_row || $placed} continue
      foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set x [expr {[$box xMin] + $step * $width}]
        set x [expr {$x - ($x % $site_width)}]
        set orient [spot_free $y $x [expr {$x + $width}]]
        if {$orient eq ""} continue
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend held $y [list $x [expr {$x + $width}]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      utl::error FLW 949 "[$inst getName]: no free place north of the SRAM row"
    }
    incr moved_out
    continue
  }

  if {![dict exists $gaps $channel]} {
    utl::error FLW 946 "[$inst getName]: no strap gap over its channel"
  }
  lassign $channel x0 x1
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load_box [[$iterm getInst] getBBox]
    set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
    if {$load_x < $x0 || $load_x >= $x1} {
      incr strengthened [strengthen $inst]
      set width [[$inst getMaster] getWidth]
      break
    }
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set middles [lsort -command [list apply {{centre a b} {
    expr {abs($a - $centre) < abs($b - $centre) ? -1 : 1}
  }} $centre] [dict get $gaps $channel]]
  set placed 0
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set y [expr {[$box yMin] + $step * $row_height}]
    foreach middle $middles {
      set x [expr {$middle - $width / 2}]
      set x [expr {$x - ($x % $site_width)}]
      set orient [spot_free $y $x [expr {$x + $width}]]
      if {$orient eq ""} continue
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend held $y [list $x [expr {$x + $width}]]
      set placed 1
      break
    }
    if {$placed} break
  }
  if {!$placed} {
    utl::error FLW 947 "[$inst getName]: no free place between the straps of its channel"
  }
  incr moved_in
}
detailed_placement
utl::info FLW 948 "channel clock buffers: $moved_out moved north of the SRAM row, $moved_in beside the stacks, $collapsed gated roots taken into their gates, $strengthened made stronger"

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
