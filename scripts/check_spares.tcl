# openroad -exit scripts/check_spares.tcl, with DEF_FILE and PLATFORM_DIR set;
# ECO_CHANGES (a change list), EXPECTED_REVISION (0 to 15) and SPARE_LAYOUT
# (placed or routed, routed by default) are optional
set failures 0
source [file dirname [info script]]/check_lib.tcl

proc finish {} { close_checks "spare check" }

proc examples {items} {
  if {[llength $items] == 0} { return "" }
  return " ([join [lrange $items 0 4] {; }][expr {[llength $items] > 5 ? "; ..." : ""}])"
}

proc plain {name} { string map {\\ {}} $name }

# cells of every island
set cells {
  inv0 INVx1 inv1 INVx1 buf0 BUFx4 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  aoi0 AOI22x1 oai0 OAI22x1 xor0 XOR2x1 muxao AO22x1 muxinv INVx1 dff0 DFFHQNx1
  tiehi TIEHIx1 tielo TIELOx1
}

# grid islands north of the SRAM row at every column, and in the channels
# at columns 2, 3, 4 and 9 beside it
set points {}
foreach row {0 1 2 3 4 5} {
  foreach column {0 1 2 3 4 5 6 7 8 9} {
    if {$row < 3 && $column ni {2 3 4 9}} continue
    dict set points [format g%02d_%d $column $row] [list [expr {12.5 + 25 * $column}] [expr {12.5 + 25 * $row}]]
  }
}
set units {
  apb {^u_apb\.} regs {^u_regs\.} input {^u_input\.} loop {^u_loop\.}
  bank0 {^site\[0\]\.u_bank\.} bank1 {^site\[1\]\.u_bank\.}
  bank2 {^site\[2\]\.u_bank\.} bank3 {^site\[3\]\.u_bank\.}
  output {}
}
set islands [concat [dict keys $points] [dict keys $units]]

# change list
set used {}
set revision_lines {}
if {[info exists ::env(ECO_CHANGES)] && $::env(ECO_CHANGES) ne ""} {
  check eco_changes {
    set file [open $::env(ECO_CHANGES)]
    set lines [split [read $file] "\n"]
    close $file
    set bad {}
    set number 0
    set changes 0
    foreach line $lines {
      incr number
      set line [string trim [regsub {#.*$} $line {}]]
      if {$line eq ""} continue
      incr changes
      set words [regexp -all -inline {\S+} $line]
      set verb [lindex $words 0]
      if {$verb eq "connect" && [llength $words] == 3 && [regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst pin]} {
        dict set used [plain $inst] $pin [plain [lindex $words 2]]
      } elseif {$verb eq "disconnect" && [llength $words] == 2 && [regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst pin]} {
        dict set used [plain $inst] $pin {}
      } elseif {$verb in {create create_net} && [llength $words] == 2} {
        continue
      } elseif {$verb eq "revision" && [llength $words] == 3 && [regexp {^[0-3]$} [lindex $words 1]]
                && [regexp {^[01]$} [lindex $words 2]]} {
        dict set revision_lines [lindex $words 1] [lindex $words 2]
      } else {
        lappend bad "line $number: $line"
      }
    }
    if {[llength $bad] > 0} { error "[llength $bad] lines not understood[examples $bad]" }
    set named [llength [lmap inst [dict keys $used] { if {![string match spare_* $inst]} continue; set inst }]]
    result eco_changes 1 "$changes changes in $::env(ECO_CHANGES), $named spares named, [dict size $revision_lines] revision bits"
  }
  if {$failures > 0} finish
}

# expected revision
set expected 0
dict for {bit value} $revision_lines {
  set expected [expr {$expected | ($value << $bit)}]
}
if {[info exists ::env(EXPECTED_REVISION)] && $::env(EXPECTED_REVISION) ne ""} {
  set given $::env(EXPECTED_REVISION)
  if {![string is integer -strict $given] || $given < 0 || $given > 15} {
    result revision 0 "EXPECTED_REVISION is '$given', not 0 to 15"
    finish
  }
  if {[dict size $revision_lines] > 0 && $given != $expected} {
    result revision 0 "EXPECTED_REVISION is $given, but the change list sets the revision to $expected"
    finish
  }
  set expected $given
}

# layout
check layout {
  read_layout $::env(PLATFORM_DIR) $::env(DEF_FILE)
}
if {$failures > 0} finish
source [file dirname [info script]]/../flow/scan_lib.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# spares by island and kind
set found {}
check spare_cells {
  set planned {}
  foreach island $islands {
    foreach {cell kind} $cells {
      dict set planned spare_${island}_$cell [list $island $cell ${kind}_ASAP7_75t_L]
    }
  }
  set other_master {}
  set unplanned {}
  set by_master {}
  set area 0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match spare_* $name]} continue
    if {![dict exists $planned $name]} {
      lappend unplanned $name
      continue
    }
    lassign [dict get $planned $name] island cell master
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      lappend other_master "$name is $actual"
      continue
    }
    dict set found $island $cell $inst
    dict lappend by_master $master $cell
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  set missing {}
  set whole 0
  foreach island $islands {
    set present [expr {[dict exists $found $island] ? [dict size [dict get $found $island]] : 0}]
    if {$present == [dict size $cells]} {
      incr whole
    } elseif {$present == 0} {
      lappend missing "$island: none"
    } else {
      set absent [lmap cell [dict keys $cells] { if {[dict exists $found $island $cell]} continue; set cell }]
      lappend missing "$island: [join $absent { }]"
    }
  }
  set count [tcl::mathop::+ 0 {*}[lmap island [dict keys $found] { dict size [dict get $found $island] }]]
  set kinds [lmap master [lsort [dict keys $by_master]] {
    set names [lsort -unique [dict get $by_master $master]]
    format "%s %d (%s)" $master [llength [dict get $by_master $master]] [join $names { }]
  }]
  puts "INFO spare_kinds: [join $kinds {, }]"
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  set area [expr {$area / $dbu / $dbu}]
  puts [format "INFO spare_area: %d cells, %.1f um2, %.2f%% of the core's %.0f um2" \
    $count $area [expr {100.0 * $area / $core_area}] $core_area]
  set planned_count [dict size $planned]
  result spare_cells [expr {$whole == [llength $islands] && [llength $other_master] == 0 && [llength $unplanned] == 0}] \
    "$whole of [llength $islands] islands whole ([dict size $points] grid, [dict size $units] unit),\
 $count of $planned_count spares of the planned master, [llength $missing] islands short[examples $missing],\
 [llength $other_master] of another master[examples $other_master], [llength $unplanned] unplanned[examples $unplanned]"
}

# status and rows
check spare_rows {
  set loose {}
  set bad_rows {}
  set row_starts {}
  foreach row [$block getRows] {
    dict set row_starts [[$row getBBox] yMin] 1
  }
  dict for {island members} $found {
    set by_row {}
    dict for {cell inst} $members {
      if {![$inst isFixed]} { lappend loose "[$inst getName] [$inst getPlacementStatus]" }
      set box [$inst getBBox]
      dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $cell]
    }
    set ys [lsort -integer [dict keys $by_row]]
    set height [[[dict get $members [lindex [dict keys $members] 0]] getMaster] getHeight]
    if {[llength $ys] != 2 || [lindex $ys 1] - [lindex $ys 0] != $height} {
      lappend bad_rows "$island on [llength $ys] rows at y [join [lmap y $ys { format %.3f [microns $y] }] {, }]"
      continue
    }
    foreach y $ys {
      if {![dict exists $row_starts $y]} { lappend bad_rows [format "%s off the rows at y %.3f" $island [microns $y]] }
      set spans [lsort -integer -index 0 [dict get $by_row $y]]
      for {set index 1} {$index < [llength $spans]} {incr index} {
        set previous [lindex $spans [expr {$index - 1}]]
        if {[lindex $previous 2] in {tielo tiehi} || [lindex $spans $index 2] in {tielo tiehi}} continue
        set gap [expr {[lindex $spans $index 0] - [lindex $previous 1]}]
        if {$gap != 0} {
          lappend bad_rows [format "%s row at y %.3f has a gap of %.3f um" $island [microns $y] [microns $gap]]
          break
        }
      }
    }
  }
  result spare_status [expr {[llength $loose] == 0 && [dict size $found] > 0}] \
    "[llength $loose] spares not FIXED[examples $loose]"
  result spare_rows [expr {[llength $bad_rows] == 0 && [dict size $found] > 0}] \
    "[dict size $found] islands, [llength $bad_rows] not on two adjacent rows with their logic cells\
 abutting[examples $bad_rows]"
}

# tie gaps: one site between each tie and the logic cell beside it, empty
# or holding filler alone. A placed layout is not legalized yet, so a logic
# cell that global placement left over a gap is only counted there; the
# routed layout judges it.
check spare_gaps {
  set legalized [expr {![info exists ::env(SPARE_LAYOUT)] || $::env(SPARE_LAYOUT) ne "placed"}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set gaps {}
  set faults {}
  dict for {island members} $found {
    foreach {west east} {aoi0 tielo tielo inv0 nor1 tiehi} {
      if {![dict exists $members $west] || ![dict exists $members $east]} continue
      set west_box [[dict get $members $west] getBBox]
      set east_box [[dict get $members $east] getBBox]
      set gap [expr {[$east_box xMin] - [$west_box xMax]}]
      if {[$west_box yMin] != [$east_box yMin]} {
        lappend faults "spare_${island}_$west and spare_${island}_$east on two rows"
      } elseif {$gap == 0} {
        lappend faults "spare_${island}_$west abuts spare_${island}_$east"
      } elseif {$gap != $site_width} {
        lappend faults [format "spare_%s_%s %.3f um from spare_%s_%s" $island $west [microns $gap] $island $east]
      } else {
        dict lappend gaps [$west_box yMin] [list [$west_box xMax] [$east_box xMin] "$island $west|$east"]
      }
    }
  }
  set filled {}
  set occupied {}
  set unlegalized {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $gaps [$box yMin]]} continue
    foreach gap [dict get $gaps [$box yMin]] {
      lassign $gap x0 x1 name
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
      if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
        dict set filled $name 1
      } elseif {!$legalized && ![$inst isFixed]} {
        dict lappend unlegalized $name [$inst getName]
      } else {
        dict lappend occupied $name [$inst getName]
      }
    }
  }
  set count [tcl::mathop::+ 0 {*}[lmap y [dict keys $gaps] { llength [dict get $gaps $y] }]]
  set filler_alone [llength [lmap name [dict keys $filled] { if {[dict exists $occupied $name]} continue; set name }]]
  set held [dict values [dict map {name cells} $occupied { set cells "$name holds [join $cells {, }]" }]]
  result spare_gaps [expr {[llength $faults] == 0 && [dict size $occupied] == 0 && $count > 0}] \
    [format "%d gaps of one site (%.3f um) between ties and logic cells, %d empty, %d with filler alone,\
 %d with another cell%s; %d ties abutting a logic cell or apart by another width%s%s" \
      $count [microns $site_width] [expr {$count - $filler_alone - [dict size $occupied] - [dict size $unlegalized]}] \
      $filler_alone [dict size $occupied] [examples $held] [llength $faults] [examples $faults] \
      [expr {$legalized ? "" : "; [dict size $unlegalized] overlapped by a logic cell before legalization, not judged"}]]
}

# island places
# A bank's cells spread from its channel towards the lanes, so its centroid
# can fall on an SRAM, far from every cell of the unit. An island is judged
# by how much farther it lies from the centroid than the unit's nearest cell,
# which is its distance from the centroid wherever the centroid lies among
# the unit's cells.
proc unit_centroid {unit pattern} {
  global block
  set members {}
  if {$unit eq "output"} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT" || ![string match smp_* [$bterm getName]]} continue
      lassign [driver_through_buffers [$bterm getNet]] kind inst
      if {$kind eq "inst" && [is_flop $inst]} { dict set members [$inst getName] $inst }
    }
  } else {
    foreach inst [$block getInsts] {
      if {[regexp $pattern [plain [$inst getName]]]} { dict set members [$inst getName] $inst }
    }
  }
  if {[dict size $members] == 0} { error "no cells of unit $unit" }
  set sum_x 0
  set sum_y 0
  foreach inst [dict values $members] {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {double($sum_x) / [dict size $members]}]
  set centre_y [expr {double($sum_y) / [dict size $members]}]
  set nearest ""
  foreach inst [dict values $members] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  list [microns $centre_x] [microns $centre_y] [microns $nearest] [dict size $members]
}

check spare_places {
  set far {}
  set worst {grid {-1 ""} unit {-1 ""}}
  foreach island $islands {
    if {![dict exists $found $island]} {
      lappend far "$island missing"
      continue
    }
    set boxes [lmap inst [dict values [dict get $found $island]] { $inst getBBox }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set place_x [microns [expr {($x0 + $x1) / 2.0}]]
    set place_y [microns [expr {($y0 + $y1) / 2.0}]]
    if {[dict exists $points $island]} {
      lassign [dict get $points $island] point_x point_y
      set distance [expr {hypot($place_x - $point_x, $place_y - $point_y)}]
      set kind grid
      set limit 6
      set line [format "%s %.2f um from (%.2f %.2f)" $island $distance $point_x $point_y]
    } else {
      lassign [unit_centroid $island [dict get $units $island]] point_x point_y nearest members
      set distance [expr {hypot($place_x - $point_x, $place_y - $point_y) - $nearest}]
      set kind unit
      set limit 15
      set line [format "%s %.2f um from the centroid (%.2f %.2f), %.2f um beyond the unit's nearest cell" \
        $island [expr {$distance + $nearest}] $point_x $point_y $distance]
      puts [format "INFO unit_island: %-6s %4d cells, centroid (%.2f %.2f), nearest cell %.2f um from it, island at (%.2f %.2f)" \
        $island $members $point_x $point_y $nearest $place_x $place_y]
    }
    if {$distance > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $distance $line] }
    if {$distance > $limit} { lappend far "$line, more than $limit" }
  }
  result spare_places [expr {[llength $far] == 0}] \
    "grid islands within 6 um of their points, unit islands within 15 um of their units' centroids\
 (beyond the nearest cell), [llength $far] not[examples $far]; farthest grid [lindex [dict get $worst grid] 1];\
 farthest unit [lindex [dict get $worst unit] 1]"
}

# revision pairs and the tie that drives each bit
proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set count [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other isInputSignal]} { incr count }
  }
  return $count
}

check revision_pairs {
  set bad {}
  set read 0
  set drivers {}
  set wrong {}
  for {set bit 3} {$bit >= 0} {incr bit -1} {
    set low [$block findInst u_metal_rev.bit${bit}_lo]
    set high [$block findInst u_metal_rev.bit${bit}_hi]
    if {$low eq "NULL" || $high eq "NULL"} {
      lappend bad "bit $bit: pair incomplete"
      lappend wrong "bit $bit unread"
      continue
    }
    if {[[$low getMaster] getName] ne "TIELOx1_ASAP7_75t_L" || [[$high getMaster] getName] ne "TIEHIx1_ASAP7_75t_L"} {
      lappend bad "bit $bit: [[$low getMaster] getName] and [[$high getMaster] getName]"
    }
    if {![$low isFixed] || ![$high isFixed]} { lappend bad "bit $bit: not FIXED" }
    set low_box [$low getBBox]
    set high_box [$high getBBox]
    if {[$low_box yMin] != [$high_box yMin] || [$high_box xMin] != [$low_box xMax]} {
      lappend bad [format "bit %d: tie-high at (%.3f %.3f), not abutting the tie-low's east side at (%.3f %.3f)" $bit \
        [microns [$high_box xMin]] [microns [$high_box yMin]] [microns [$low_box xMax]] [microns [$low_box yMin]]]
    }
    set low_loads [loads [$low findITerm L]]
    set high_loads [loads [$high findITerm H]]
    set want [expr {($expected >> $bit) & 1}]
    if {$low_loads > 0 && $high_loads == 0} {
      lappend drivers "bit $bit lo ($low_loads loads)"
      set value 0
    } elseif {$high_loads > 0 && $low_loads == 0} {
      lappend drivers "bit $bit hi ($high_loads loads)"
      set value 1
      set read [expr {$read | (1 << $bit)}]
    } else {
      lappend drivers "bit $bit lo $low_loads and hi $high_loads loads"
      lappend wrong "bit $bit driven by [expr {$low_loads > 0 ? "both ties" : "neither tie"}]"
      continue
    }
    if {$value != $want} {
      lappend wrong "bit $bit driven by its [expr {$value ? "hi" : "lo"}] cell, expected [expr {$want ? "hi" : "lo"}]"
    }
  }
  result revision_pairs [expr {[llength $bad] == 0}] \
    "4 pairs, each tie-high abutting its tie-low's east side in one row, FIXED, [llength $bad] faults[examples $bad]"
  result revision [expr {[llength $wrong] == 0}] \
    "read $read ([join $drivers {, }]), expected $expected[examples $wrong]"
}

# Ties and connections. A spare that the change list names may be connected
# as the list says, pin by pin; its other pins and every other spare must be
# as in the base.
check spare_connections {
  set off_tie {}
  set open_loaded {}
  set not_as_listed {}
  set tie_faults {}
  dict for {island members} $found {
    set low_name spare_${island}_lo
    set high_name spare_${island}_hi
    foreach {tie pin net_name} [list tielo L $low_name tiehi H $high_name] {
      if {![dict exists $members $tie]} continue
      set inst [dict get $members $tie]
      set net [[$inst findITerm $pin] getNet]
      set name [$inst getName]
      if {[dict exists $used $name $pin]} continue
      if {$net eq "NULL" || [plain [$net getName]] ne $net_name} {
        lappend tie_faults "$name/$pin not on $net_name"
      }
    }
    foreach net_name [list $low_name $high_name] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        lappend tie_faults "no net $net_name"
        continue
      }
      if {[llength [$net getBTerms]] > 0} { lappend tie_faults "$net_name reaches a port" }
      foreach iterm [$net getITerms] {
        set name [plain [[$iterm getInst] getName]]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $used $name $pin] && [dict get $used $name $pin] eq $net_name} continue
        if {![string match spare_${island}_* $name]} {
          lappend tie_faults "$net_name reaches $name/$pin"
        }
      }
    }
    dict for {cell inst} $members {
      set name [$inst getName]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
        if {[dict exists $used $name $pin]} {
          set listed [dict get $used $name $pin]
          if {$net_name ne $listed} {
            lappend not_as_listed "$name/$pin on '$net_name', listed '$listed'"
          }
          continue
        }
        if {$cell in {tielo tiehi}} continue
        if {[$iterm isInputSignal]} {
          set allowed [expr {$cell eq "dff0" && $pin eq "CLK" ? [list $low_name] : [list $low_name $high_name]}]
          if {$net_name ni $allowed} {
            lappend off_tie "$name/$pin on '$net_name'"
          }
        } elseif {$net ne "NULL"} {
          set others [llength [$net getBTerms]]
          foreach other [$net getITerms] {
            if {$other ne $iterm} { incr others }
          }
          lappend open_loaded "$name/$pin on $net_name with $others other pins"
        }
      }
    }
  }
  set named [lmap name [dict keys $used] { if {![string match spare_* $name]} continue; set name }]
  foreach name $named {
    if {[$block findInst $name] eq "NULL"} { lappend not_as_listed "$name not in the layout" }
  }
  result spare_ties [expr {[llength $tie_faults] == 0 && [dict size $found] > 0}] \
    "each island's tie nets driven by its own tie cells and reaching only its own spares,\
 [llength $tie_faults] faults[examples $tie_faults]"
  result spare_inputs [expr {[llength $off_tie] == 0 && [dict size $found] > 0}] \
    "[llength $off_tie] inputs of unused spares off their island's tie nets (flop clocks on _lo)[examples $off_tie]"
  result spare_outputs [expr {[llength $open_loaded] == 0 && [dict size $found] > 0}] \
    "[llength $open_loaded] outputs of unused spares on a net[examples $open_loaded]"
  if {[llength $named] > 0} {
    result spare_used [expr {[llength $not_as_listed] == 0}] \
      "[llength $named] spares named in the change list, [llength $not_as_listed] pins not as listed[examples $not_as_listed]"
  }
}

# used and left, by kind
check spare_count {
  set used_names {}
  set left {}
  set total {}
  set inv0_left 0
  dict for {island members} $found {
    dict for {cell inst} $members {
      set name [$inst getName]
      set master [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}]
      dict incr total $master
      if {[dict exists $used $name]} {
        lappend used_names "$name ([join [lsort [dict keys [dict get $used $name]]] { }])"
        continue
      }
      dict incr left $master
      if {$cell eq "inv0"} { incr inv0_left }
    }
  }
  puts "INFO spare_used: [llength $used_names] spares[expr {[llength $used_names] > 0 ? ": [join [lsort $used_names] {, }]" : ""}]"
  set kinds [lmap master [lsort [dict keys $total]] {
    set count [expr {[dict exists $left $master] ? [dict get $left $master] : 0}]
    set note [expr {$master eq "INVx1" ? " ($inv0_left of them inv0 beside the tie)" : ""}]
    format "%s %d of %d%s" $master $count [dict get $total $master] $note
  }]
  puts "INFO spare_left: [join $kinds {, }]"
}

finish
