# Rails, straps and via stacks of one supply net, in database units, as a
# dict: rails (rail y to its merged M2 followpin spans {x0 x1}), straps (M9
# boxes {x0 x1 y0 y1}) and stacks (rail y to the M2 spans {x0 x1} of the
# places where a via of every level from M2 up to M9 stands).
proc supply_grid {block net_name} {
  set levels {M2 M3 M4 M5 M6 M7 M8}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no supply net $net_name" }
  set spans {}
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom ni $levels} continue
        lassign [$box getViaXY] x y
        dict set vias $y $x $bottom [list [$box xMin] [$box xMax]]
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend spans [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      } elseif {$layer eq "M9"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }

  # touching followpin pieces make one rail
  set rails {}
  dict for {y pieces} $spans {
    set merged {}
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece x0 x1
      if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
      } else {
        lappend merged $piece
      }
    }
    dict set rails $y $merged
  }

  set stacks {}
  dict for {y places} $vias {
    dict for {x found} $places {
      if {[llength [lmap level $levels { if {[dict exists $found $level]} continue; set level }]] > 0} continue
      dict lappend stacks $y [dict get $found M2]
    }
  }
  dict create rails $rails straps $straps stacks $stacks
}
