global block db dbu rows taken row_height site_width hard_boxes
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc dbu {um} { expr {round($um * $::dbu)} }
proc um {value} { expr {double($value) / $::dbu} }

# island rows: lower row west to east, then upper row
# An empty site parts each tie from the logic cells beside it: where a tie
# abuts an inverter, the inverter's input via and the tie's output via share
# an M2 track one site apart, and the router can't put them on two nets.
set lower_row {dff0 DFFHQNx1 xor0 XOR2x1 aoi0 AOI22x1 {} gap tielo TIELOx1 {} gap inv0 INVx1 inv1 INVx1}
set upper_row {oai0 OAI22x1 muxao AO22x1 muxinv INVx1 buf0 BUFx4 nand0 NAND2x1 nand1 NAND2x1 \
  nor0 NOR2x1 nor1 NOR2x1 {} gap tiehi TIEHIx1}

# every input of an island on one of its ties, about half on each
set tied_low {dff0/CLK dff0/D inv0/A inv1/A muxinv/A buf0/A nand0/A nand0/B nand1/A nand1/B \
  xor0/A xor0/B muxao/A1 muxao/A2}
set tied_high {nor0/A nor0/B nor1/A nor1/B aoi0/A1 aoi0/A2 aoi0/B1 aoi0/B2 \
  oai0/A1 oai0/A2 oai0/B1 oai0/B2 muxao/B1 muxao/B2}

proc master {kind} {
  set master [$::db findMaster ${kind}_ASAP7_75t_L]
  if {$master eq "NULL"} { utl::error FLW 940 "no master ${kind}_ASAP7_75t_L" }
  return $master
}
proc row_width {cells} {
  set width 0
  foreach {name kind} $cells {
    if {$kind eq "gap"} {
      incr width $::site_width
    } else {
      incr width [[master $kind] getWidth]
    }
  }
  return $width
}

# rows by height, and what is already fixed in them
set row_height 0
set site_width 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set lower_width [row_width $lower_row]
set upper_width [row_width $upper_row]
set island_width [expr {max($lower_width, $upper_width)}]

set taken {}
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  take [$box yMin] [$box xMin] [$box xMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {y spans} $rows {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} { take $y [$box xMin] [$box xMax] }
  }
}

# A span is free where a row covers it and fixed cells keep two sites away,
# so that no gap of one site is left for the legalizer.
proc free {y x0 x1} {
  if {![dict exists $::rows $y]} { return 0 }
  set inside 0
  foreach span [dict get $::rows $y] {
    lassign $span row_x0 row_x1
    if {$x0 >= $row_x0 && $x1 <= $row_x1} { set inside 1; break }
  }
  if {!$inside} { return 0 }
  if {[dict exists $::taken $y]} {
    set margin [expr {2 * $::site_width}]
    foreach span [dict get $::taken $y] {
      lassign $span used_x0 used_x1
      if {$x0 < $used_x1 + $margin && $x1 > $used_x0 - $margin} { return 0 }
    }
  }
  return 1
}
proc row_orient {y x} {
  foreach span [dict get $::rows $y] {
    lassign $span row_x0 row_x1 orient
    if {$x >= $row_x0 && $x < $row_x1} { return $orient }
  }
}

# nearest free place for one or two rows of the given widths, within 6 um
proc find_place {point_x point_y widths} {
  set best {}
  set best_distance [dbu 6]
  set height [expr {[llength $widths] * $::row_height}]
  set reach [dbu 6]
  set width [tcl::mathfunc::max {*}$widths]
  dict for {y spans} $::rows {
    set centre_y [expr {$y + $height / 2.0}]
    if {abs($centre_y - $point_y) > $reach} continue
    set first_x [expr {$point_x - $width / 2 - $reach}]
    set first_x [expr {$first_x - ($first_x % $::site_width)}]
    for {set x $first_x} {$x <= $point_x - $width / 2 + $reach} {incr x $::site_width} {
      set distance [expr {hypot($x + $width / 2.0 - $point_x, $centre_y - $point_y)}]
      if {$distance >= $best_distance} continue
      set fits 1
      set row_y $y
      foreach row_width $widths {
        if {![free $row_y $x [expr {$x + $row_width}]]} { set fits 0; break }
        incr row_y $::row_height
      }
      if {$fits} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc place_row {cells prefix x y} {
  set orient [row_orient $y $x]
  foreach {name kind} $cells {
    if {$kind eq "gap"} {
      incr x $::site_width
      continue
    }
    set inst [$::block findInst ${prefix}$name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $::block [master $kind] ${prefix}$name]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x_end [expr {$x + [[$inst getMaster] getWidth]}]
    take $y $x $x_end
    set x $x_end
  }
}

# grid points over the standard-cell area: every column north of the SRAM
# row, and the channel columns beside the SRAMs
set points {}
foreach row_index {0 1 2 3 4 5} {
  foreach column {0 1 2 3 4 5 6 7 8 9} {
    if {$row_index < 3 && $column ni {2 3 4 9}} continue
    set name [format "g%02d_%d" $column $row_index]
    dict set points $name [list [dbu [expr {12.5 + 25 * $column}]] [dbu [expr {12.5 + 25 * $row_index}]]]
  }
}

# unit points: the centroid of each unit after global placement
set units {}
foreach {unit pattern} {apb {^u_apb\.} regs {^u_regs\.} input {^u_input\.} loop {^u_loop\.} output {^u_rotator\.smp_}} {
  dict set units $unit $pattern
}
foreach site {0 1 2 3} {
  dict set units bank$site [format {^site\\?\[%d\\?\]\.u_bank\.} $site]
}
set unit_sums {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict for {unit pattern} $units {
    if {[regexp $pattern $name]} {
      lassign [$inst getLocation] x y
      if {[dict exists $unit_sums $unit]} {
        lassign [dict get $unit_sums $unit] count sum_x sum_y
      } else {
        lassign {0 0 0} count sum_x sum_y
      }
      dict set unit_sums $unit [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
      break
    }
  }
}
# A centroid can fall on an SRAM, so each unit's point is the place of its
# cell nearest to the centroid. Global placement may leave a cell over an SRAM
# or its halo, so only cells outside the SRAMs' hard blockages count.
set hard_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc in_hard_box {x y} {
  foreach box $::hard_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}
set unit_points {}
dict for {unit pattern} $units {
  if {![dict exists $unit_sums $unit]} { utl::error FLW 941 "no cells match $pattern" }
  lassign [dict get $unit_sums $unit] count sum_x sum_y
  dict set unit_points $unit [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] {}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict for {unit pattern} $units {
    if {![regexp $pattern $name]} continue
    lassign [dict get $unit_points $unit] centre_x centre_y nearest
    lassign [$inst getLocation] x y
    if {[in_hard_box $x $y]} break
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      dict set unit_points $unit [list $centre_x $centre_y [list $distance $x $y]]
    }
    break
  }
}
dict for {unit point} $unit_points {
  dict set points $unit [lrange [lindex $point 2] 1 2]
}

# revision pairs first, each at its tie-low's place with the tie-high to its east
set report [open $::env(REPORTS_DIR)/3_spares.rpt w]
foreach bit {0 1 2 3} {
  set low [$block findInst u_metal_rev.bit${bit}_lo]
  set high [$block findInst u_metal_rev.bit${bit}_hi]
  if {$low eq "NULL" || $high eq "NULL"} { utl::error FLW 942 "metal revision pair $bit is missing" }
  lassign [$low getLocation] x y
  set widths [list [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]]
  set place [find_place $x $y $widths]
  if {$place eq {}} { utl::error FLW 943 "no room for metal revision pair $bit" }
  lassign $place place_x place_y
  place_row [list bit${bit}_lo TIELOx1 bit${bit}_hi TIEHIx1] u_metal_rev. $place_x $place_y
  puts $report [format "revision bit %d at %.3f %.3f" $bit [um $place_x] [um $place_y]]
}

# islands
dict for {island point} $points {
  lassign $point point_x point_y
  set place [find_place $point_x $point_y [list $lower_width $upper_width]]
  if {$place eq {}} { utl::error FLW 944 [format "no room for spare island %s within 6 um of its point (%.3f, %.3f)" $island [um $point_x] [um $point_y]] }
  lassign $place x y
  place_row $lower_row spare_${island}_ $x $y
  place_row $upper_row spare_${island}_ $x [expr {$y + $row_height}]

  set low [odb::dbNet_create $block spare_${island}_lo]
  set high [odb::dbNet_create $block spare_${island}_hi]
  [[$block findInst spare_${island}_tielo] findITerm L] connect $low
  [[$block findInst spare_${island}_tiehi] findITerm H] connect $high
  foreach pin $tied_low {
    lassign [split $pin /] name terminal
    [[$block findInst spare_${island}_$name] findITerm $terminal] connect $low
  }
  foreach pin $tied_high {
    lassign [split $pin /] name terminal
    [[$block findInst spare_${island}_$name] findITerm $terminal] connect $high
  }

  set centre_x [expr {$x + $island_width / 2.0}]
  set centre_y [expr {$y + $row_height}]
  puts $report [format "island %s point %.3f %.3f place %.3f %.3f distance %.3f" $island \
    [um $point_x] [um $point_y] [um $centre_x] [um $centre_y] \
    [um [expr {hypot($centre_x - $point_x, $centre_y - $point_y)}]]]
}
close $report

# Spare gates and ties are dont_touch so that repair neither sizes nor removes
# them. Spare flops are not, because a dont_touch flop stops the tree builder.
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] && ![string match u_metal_rev.* $name]} continue
  $inst setPlacementStatus FIRM
  if {![string match *_dff0 $name]} { $inst setDoNotTouch 1 }
  incr count
}
global_connect
utl::info FLW 945 "spare stage: [dict size $points] islands, $count cells with the revision pairs"
