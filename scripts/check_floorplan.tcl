# openroad -exit scripts/check_floorplan.tcl, with DEF_FILE, FLOW_CONFIG and PLATFORM_DIR set
set failures 0
source [file dirname [info script]]/check_lib.tcl
source [file dirname [info script]]/supply_lib.tcl

# flow settings, as config.mk sets them
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} { error "$name is not set in the flow's config.mk" }
  dict get $settings $name
}

# layout
read_layout $::env(PLATFORM_DIR) $::env(DEF_FILE)
source [file dirname [info script]]/../flow/scan_lib.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { microns $v }] die_lx die_ly die_ux die_uy
lassign [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { microns $v }] core_lx core_ly core_ux core_uy

# SRAMs by site and half
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {[regexp {site\\?\[(\d+)\\?\]\.u_bank\.u_sram([01])\.u_ram$} [$inst getName] -> site half]} {
    dict set srams $site $half $inst
  } else {
    result macro_names 0 "[$inst getName] is not under site\[s\].u_bank"
  }
}
set sites [dict size $srams]
proc box {inst} {
  set b [$inst getBBox]
  lmap v [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] { microns $v }
}

# settings of the flow
check settings {
  result outline_setting [expr {[setting DIE_AREA] eq "0 0 243.765 162.518" && [setting CORE_AREA] eq "1.620 1.080 242.136 161.190"}] \
    "DIE_AREA [setting DIE_AREA], CORE_AREA [setting CORE_AREA] (the outline of release 1.1)"
  result layers_setting [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
    "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] (M2 to M7)"
}

# outline: 1.5:1 with the long edges north and south, die and core
check outline {
  set die_ratio [expr {($die_ux - $die_lx) / ($die_uy - $die_ly)}]
  set core_ratio [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
  result outline [expr {abs($die_ratio - 1.5) <= 0.015 && abs($core_ratio - 1.5) <= 0.015}] \
    [format "die %.1f x %.1f um (%.3f), core %.1f x %.1f um (%.3f), 1.5 within 1%%" \
      [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}] $die_ratio \
      [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_ratio]
}

# utilization of cells, taps and macros over the core
check utilization {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
  result utilization [expr {$utilization >= 50.0 && $utilization <= 62.0}] \
    [format "%.1f%% of the core (52%% at the floorplan, at most 62%% after scan and placement)" $utilization]
}

# SRAM row: pairs in site order along the south edge, pins facing the channel
check macros {
  set previous_x $core_lx
  set channels {}
  for {set site 0} {$site < $sites} {incr site} {
    set west [dict get $srams $site 0]
    set east [dict get $srams $site 1]
    result orientation_$site [expr {[$west getOrient] eq "R180" && [$east getOrient] eq "MX"}] \
      "site $site: west [$west getOrient] (R180), east [$east getOrient] (MX)"
    lassign [box $west] west_lx west_ly west_ux west_uy
    lassign [box $east] east_lx east_ly east_ux east_uy
    set channel [expr {$east_lx - $west_ux}]
    lappend channels [format %.2f $channel]
    result pair_$site [expr {$west_lx >= $previous_x && $channel >= 8.0 && $channel <= 10.0
        && abs($west_ly - $core_ly) < 0.01 && abs($east_ly - $core_ly) < 0.01}] \
      [format "site %d at x %.2f, channel %.2f um (8 to 10), on the south edge" $site $west_lx $channel]
    set previous_x $east_ux
  }
  lassign [box [dict get $srams 0 0]] row_lx
  result west_strip [expr {$row_lx - $core_lx <= 10.0}] [format "%.2f um (at most 10)" [expr {$row_lx - $core_lx}]]
}

# keep-outs: rows and placement blockages stay 2 um off each SRAM (global
# placement is not legal yet, so cells may still spill over them)
check keepouts {
  set halo 2.0
  set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; box $inst }]
  proc overlaps {a b} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    expr {$aux > $blx + 0.001 && $alx < $bux - 0.001 && $auy > $bly + 0.001 && $aly < $buy - 0.001}
  }
  set rows_in 0
  foreach row [$block getRows] {
    set b [$row getBBox]
    set row_box [lmap v [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] { microns $v }]
    foreach macro $macros {
      lassign $macro mlx mly mux muy
      if {[overlaps $row_box [list [expr {$mlx - $halo}] [expr {$mly - $halo}] [expr {$mux + $halo}] [expr {$muy + $halo}]]]} {
        incr rows_in
      }
    }
  }
  set covered 0
  foreach macro $macros {
    lassign $macro mlx mly mux muy
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {[microns [$b xMin]] <= $mlx - $halo + 0.001 && [microns [$b xMax]] >= $mux + $halo - 0.001
          && [microns [$b yMin]] <= $mly - $halo + 0.001 && [microns [$b yMax]] >= $muy + $halo - 0.001} {
        incr covered
        break
      }
    }
  }
  set cells_on 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box $inst] lx ly ux uy
    set x [expr {($lx + $ux) / 2}]
    set y [expr {($ly + $uy) / 2}]
    foreach macro $macros {
      lassign $macro mlx mly mux muy
      if {$x > $mlx && $x < $mux && $y > $mly && $y < $muy} { incr cells_on }
    }
  }
  result keepouts [expr {$rows_in == 0 && $covered == [llength $macros]}] \
    "$rows_in rows within ${halo} um of an SRAM, $covered of [llength $macros] SRAMs under a blockage with that margin"
  puts "INFO keepouts: $cells_on cell centres on an SRAM before legalization"
}

# rail stacks: one from M2 to M9 under each strap of the rail's own net that
# covers the rail by at least a stack's width
check rail_stacks {
  set stack_width [expr {round(0.168 * $dbu)}]
  set totals {}
  set short {}
  foreach net_name {VDD VSS} {
    set grid [supply_grid $block $net_name]
    set stacks [dict get $grid stacks]
    lassign {0 0 0 0} rails covered found short_rails
    set rails_by_y [dict get $grid rails]
    foreach y [lsort -integer [dict keys $rails_by_y]] {
      foreach span [dict get $rails_by_y $y] {
        lassign $span x0 x1
        incr rails
        set missing {}
        set over 0
        foreach strap [dict get $grid straps] {
          lassign $strap strap_x0 strap_x1 strap_y0 strap_y1
          set left [expr {max($x0, $strap_x0)}]
          set right [expr {min($x1, $strap_x1)}]
          if {$right - $left < $stack_width || $y < $strap_y0 || $y > $strap_y1} continue
          incr over
          set stacked 0
          if {[dict exists $stacks $y]} {
            foreach stack [dict get $stacks $y] {
              set middle [expr {([lindex $stack 0] + [lindex $stack 1]) / 2}]
              if {$middle >= $left && $middle <= $right} { set stacked 1 }
            }
          }
          if {$stacked} {
            incr found
          } else {
            lappend missing [format %.3f [microns [expr {($strap_x0 + $strap_x1) / 2}]]]
          }
        }
        incr covered $over
        if {$over == 0 || [llength $missing] > 0} {
          incr short_rails
          lappend short [format "%s y %.3f x %.3f-%.3f: %s" $net_name [microns $y] [microns $x0] [microns $x1] \
            [expr {$over == 0 ? "no strap over it" : "no stack under the strap at [join $missing {, }]"}]]
        }
      }
    }
    lappend totals "$net_name $rails rails, $covered straps over rails, $found stacks, $short_rails rails short"
  }
  set first ""
  if {[llength $short] > 0} {
    set first " ([join [lrange $short 0 4] {; }][expr {[llength $short] > 5 ? "; ..." : ""}])"
  }
  result rail_stacks [expr {[llength $short] == 0}] "[join $totals {; }]$first"
}

# each lane's column over its pair: cell area over free area
check lanes {
  set lane_area [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^site\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> site]} continue
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[dict exists $lane_area $site]} {
      set area [expr {$area + [dict get $lane_area $site]}]
    }
    dict set lane_area $site $area
  }
  set row_top 0.0
  dict for {site halves} $srams {
    dict for {half inst} $halves { set row_top [expr {max($row_top, [lindex [box $inst] 3])}] }
  }
  for {set site 0} {$site < $sites} {incr site} {
    set middle [expr {([lindex [box [dict get $srams $site 0]] 2] + [lindex [box [dict get $srams $site 1]] 0]) / 2}]
    if {$sites > 1} {
      set other [expr {$site == 0 ? 1 : $site - 1}]
      set other_middle [expr {([lindex [box [dict get $srams $other 0]] 2] + [lindex [box [dict get $srams $other 1]] 0]) / 2}]
      set width [expr {abs($middle - $other_middle)}]
    } else {
      set width [expr {$core_ux - $core_lx}]
    }
    set lx [expr {max($core_lx, $middle - $width / 2)}]
    set ux [expr {min($core_ux, $middle + $width / 2)}]
    set free [expr {($ux - $lx) * ($core_uy - $row_top - 2.0)}]
    if {![dict exists $lane_area $site]} {
      result lane_$site 0 "no cells of site\[$site\].u_lane"
      continue
    }
    set density [expr {100.0 * [dict get $lane_area $site] / $free}]
    result lane_$site [expr {$density <= 55.0}] \
      [format "site %d: %.0f um2 of cells in %.1f x %.1f um over its pair, %.1f%% (at most 55%%)" \
        $site [dict get $lane_area $site] [expr {$ux - $lx}] [expr {$core_uy - $row_top - 2.0}] $density]
  }
}

# pins: sides and layers
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return [list [[$shape getTechLayer] getName] \
        [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]] [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]]
    }
  }
  error "[$bterm getName] has no pin shape"
}
proc pin_side {x y} {
  global die_lx die_ly die_ux die_uy
  set distances [list [expr {$x - $die_lx}] west [expr {$die_ux - $x}] east [expr {$y - $die_ly}] south [expr {$die_uy - $y}] north]
  lindex [lsort -real -stride 2 -index 0 $distances] 1
}
check pins {
  set expected {
    {lyr_*} west M4   {wgt_*} west M4   {plt_*} west M4   {clk_core} west M4   {rst_core_n} west M4
    {smp_*} east M4   {ul_in_*} south M5   {scan_*} south M5   {test_mode} south M5
    {ul_out_*} north M5   {apb_*} north M5   {clk_apb} north M5   {rst_apb_n} north M5
  }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_box $bterm] layer x y
    set side [pin_side $x $y]
    set matched 0
    foreach {pattern want_side want_layer} $expected {
      if {[string match $pattern $name]} {
        set matched 1
        if {$side ne $want_side || $layer ne $want_layer} { lappend wrong "$name ($side $layer)" }
        break
      }
    }
    if {!$matched} { lappend wrong "$name (no rule)" }
    incr count
    dict set pins $name [list $x $y]
  }
  result pin_sides [expr {[llength $wrong] == 0}] "$count pins, [llength $wrong] misplaced [lrange $wrong 0 5]"

  set clock_y [lindex [dict get $pins clk_core] 1]
  set middle [expr {($die_ly + $die_uy) / 2}]
  result clock_pin [expr {abs($clock_y - $middle) <= 0.05 * ($die_uy - $die_ly)}] \
    [format "clk_core at y %.2f, middle %.2f" $clock_y $middle]

  # pass-through: bit order west to east, each output over its input,
  # inputs over the east part of the SRAM row
  set order_ok 1
  set above_ok 1
  set previous -1.0
  set row_lx [lindex [box [dict get $srams 0 0]] 0]
  set row_ux [lindex [box [dict get $srams [expr {$sites - 1}] 1]] 2]
  set row_middle [expr {($row_lx + $row_ux) / 2}]
  set over_ok 1
  for {set bit 0} {$bit < 256} {incr bit} {
    set in_x [lindex [dict get $pins "ul_in_data\[$bit\]"] 0]
    set out_x [lindex [dict get $pins "ul_out_data\[$bit\]"] 0]
    if {$in_x <= $previous} { set order_ok 0 }
    if {abs($in_x - $out_x) > 0.05} { set above_ok 0 }
    if {$in_x < $row_middle || $in_x > $row_ux} { set over_ok 0 }
    set previous $in_x
  }
  result passthrough_order $order_ok "ul_in_data bit 0 westmost, rising to bit 255"
  result passthrough_columns $above_ok "each ul_out_data bit at the x of its ul_in_data bit"
  result passthrough_over_row $over_ok [format "ul_in_data over the east half of the SRAM row (%.1f to %.1f um)" $row_middle $row_ux]

  set west_of_row 1
  foreach name [dict keys $pins] {
    if {[string match scan_* $name] || $name eq "test_mode"} {
      if {[lindex [dict get $pins $name] 0] >= $row_lx} { set west_of_row 0 }
    }
  }
  result test_pins $west_of_row "scan and test pins west of the SRAM row"
}

# scan chains: at most 400 flops and one clock a chain, every scan flop on one chain
check chains {
  set trace [trace_chains $block]
  set lengths [dict values [dict get $trace lengths]]
  set bad [dict get $trace bad]
  set stitched [dict get $trace stitched]
  set scan_flops [dict get $trace scan_flops]
  result chains [expr {[llength $bad] == 0 && $stitched == $scan_flops}] \
    "[dict get $trace chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
 $stitched of $scan_flops scan flops stitched [lrange $bad 0 4]"
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
