# views and the patched layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(ECO_PATCHED_DEF)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# touched nets
set touched {}
set file [open $::env(ECO_TOUCHED)]
foreach name [split [read $file] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the patched layout" }
  if {[$net getWire] ne "NULL"} { error "net $name still has wiring" }
  dict set touched $name $net
}
close $file

# shapes of a pin on one layer, in the design's coordinates
proc pin_rects {iterm layer_name} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch $orient {
        R0 { }
        MX { lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2 }
        MY { lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2 }
        R180 {
          lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2
        }
        default { error "[$inst getName]: orientation $orient" }
      }
      lappend rects [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
  }
  return $rects
}

# pin vias
# A via onto a cell's M1 pin stays where the base has it, since M1 and its
# vias are held. Each touched net starts with those of its pins as FIXED
# wiring, which the router keeps, the vias of a moved pin coming from its old
# net.
set tech [ord::get_db_tech]
set m1 [$tech findLayer M1]
set base_vias {}
set file [open $::env(ECO_VIAS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 3} { lappend base_vias $line }
}
close $file
set kept_vias {}
set pins_without_via {}
set m2_pins {}
set open_pins {}
set encoder [odb::dbWireEncoder]
dict for {name net} $touched {
  set net_vias {}

  # a net left with one pin (a tie whose loads all moved) gets no wiring
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  # The pin's own M1 shapes, not its bounding box: the box of an output such
  # as a NAND2's Y spans the cell and holds the vias of its inputs.
  foreach iterm [$net getITerms] {
    set found 0
    set rects [pin_rects $iterm M1]
    foreach via $base_vias {
      lassign $via x y
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          lappend net_vias $via
          dict set kept_vias "$x $y" $name
          set found 1
          break
        }
      }
    }
    if {!$found} {
      lappend pins_without_via "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[llength [pin_rects $iterm M2]] > 0} {
        lappend m2_pins [pin_rects $iterm M1]
      } else {
        lappend open_pins {*}[pin_rects $iterm M1]
      }
    }
  }
  if {[llength $net_vias] == 0} continue
  $encoder begin [odb::dbWire_create $net]
  foreach via [lsort -unique $net_vias] {
    lassign $via x y via_name
    $encoder newPath $m1 FIXED
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia $via_name]
  }
  $encoder end
}
puts "pin vias: [dict size $kept_vias] kept from the base, [llength $pins_without_via] pins without one"

# A pin with its own M2 shape that the base reaches on M2 (XOR2's inputs)
# must not take a new via to M1 either, so V1 is blocked over it.
set v1 [$tech findLayer V1]
foreach rects $m2_pins {
  foreach rect $rects {
    odb::dbObstruction_create $block $v1 {*}$rect
  }
}
puts "pin vias: V1 blocked over [llength $m2_pins] pins reached on M2"

# layers
# A touched net that reaches a clock pin is a clock net here, and the flow's
# clock-layer hook keeps every clock net to the clock layers. The hook runs
# before the held nets become special, which it would refuse.
set clock_nets {}
dict for {name net} $touched {
  set is_clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { set is_clock 1 }
  }
  if {$is_clock} {
    $net setSigType CLOCK
    lappend clock_nets $name
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(PRE_GLOBAL_ROUTE_TCL)
puts "touched: [dict size $touched] nets, [llength $clock_nets] of them on the clock layers"

# held nets
# The router moves regular wires that are in its way, and FIXED wiring on
# every net stalls it, so each held net becomes a special net whose shapes
# are special wires. A net without wiring is made special too, or global routing
# would take it up.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held: $held nets, $held_shapes shapes as special wiring"

# routing
set_thread_count $::env(THREADS)
global_route -verbose

proc violation_count {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# A further call goes on from the wires of the last one, so a route that
# ends with violations gets two more tries.
for {set round 1} {$round <= 3} {incr round} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(ECO_DRC_REPORT)
  if {[violation_count $::env(ECO_DRC_REPORT)] == 0} break
}

# checks
set failures {}
if {[llength [$block getInsts]] != $cells_before} {
  lappend failures "the cell count went from $cells_before to [llength [$block getInsts]]"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "the layout has no GCELLGRID" }
set grid_x [$grid getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set routed_vias {}
set new_vias {}
set stray_vias {}
dict for {name net} $touched {
  set pins [llength [$net getITerms]]
  incr pins [llength [$net getBTerms]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$pins > 1} { lappend failures "$name has $pins pins and no wiring" }
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set is_clock [expr {$name in $clock_nets}]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set level [[$via getTopLayer] getRoutingLevel]
      set bottom [[$via getBottomLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
      set bottom $level
    }
    if {$level > 7} { lappend failures "$name has a shape above M7" }
    if {$bottom == 1 && ![$shape isVia]} { lappend failures "$name has an M1 wire" }
    if {$bottom == 1 && [$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[dict exists $kept_vias "$x $y"]} {
        dict set routed_vias "$x $y" 1
        continue
      }
      set where "$name ([expr {$x / 1000.0}] [expr {$y / 1000.0}])"
      lappend new_vias $where
      set on_open_pin 0
      foreach rect $open_pins {
        lassign $rect x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set on_open_pin 1 }
      }
      if {!$on_open_pin} { lappend stray_vias $where }
    }

    # the way into a pin may leave the clock layers by one routing cell
    if {$is_clock && $level < 4} {
      set near 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMin] >= $x1 - $gcell && [$shape xMax] <= $x2 + $gcell &&
            [$shape yMin] >= $y1 - $gcell && [$shape yMax] <= $y2 + $gcell} {
          set near 1
          break
        }
      }
      if {!$near} { lappend failures "clock net $name has wire below M4 away from its pins" }
    }
  }
}

# Only a pin that the base leaves without a via and that has no M2 shape (a
# spare cell's output) may take a new via.
set moved [expr {[dict size $kept_vias] - [dict size $routed_vias]}]
if {$moved > 0} { lappend failures "$moved vias of the base left their place" }
if {[llength $stray_vias] > 0} {
  lappend failures "[llength $stray_vias] new pin vias on pins that the base reaches otherwise: [lrange $stray_vias 0 4]"
}
puts "new pin vias: [llength $new_vias] ([join $new_vias {, }]) on pins without one in the base ([join $pins_without_via {, }])"

set violations [violation_count $::env(ECO_DRC_REPORT)]
if {$violations > 0} { lappend failures "$violations routing violations left" }

foreach failure [lsort -unique $failures] { puts "FAIL eco route: $failure" }
if {[llength $failures] > 0} { exit 1 }
puts "PASS eco route: [dict size $touched] nets routed, clock nets on M4 to M7, no violations left"

write_def $::env(ECO_ROUTED_DEF)
