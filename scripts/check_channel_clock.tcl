# openroad -exit scripts/check_channel_clock.tcl, with DEF_FILE and PLATFORM_DIR set
set failures 0
source [file dirname [info script]]/check_lib.tcl
source [file dirname [info script]]/supply_lib.tcl

proc finish {} { close_checks "channel clock check" }

proc examples {items} {
  if {[llength $items] == 0} { return "" }
  return " ([join [lrange $items 0 4] {; }][expr {[llength $items] > 5 ? "; ..." : ""}])"
}

check layout {
  read_layout $::env(PLATFORM_DIR) $::env(DEF_FILE)
}
if {$failures > 0} finish
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stack_reach 1.0

# channels between neighbouring SRAMs, from the core's south edge to 2 um
# above the SRAM row
set channels {}
check channels {
  set srams [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![regexp {site\\?\[(\d+)\\?\]} [$inst getName] -> site]} { error "[$inst getName] is not under site\[s\]" }
    list $site [$box xMin] [$box xMax] [$box yMax]
  }]]
  if {[llength $srams] < 2} { error "[llength $srams] SRAMs" }
  set channel_top [expr {[tcl::mathfunc::max {*}[lmap sram $srams { lindex $sram 3 }]] + round(2.0 * $dbu)}]
  set channel_bottom [[$block getCoreArea] yMin]
  foreach west [lrange $srams 0 end-1] east [lrange $srams 1 end] {
    set name [expr {[lindex $west 0] == [lindex $east 0] ? "site [lindex $west 0]" : "sites [lindex $west 0] and [lindex $east 0]"}]
    lappend channels [list $name [lindex $west 2] [lindex $east 1]]
  }
}
if {$failures > 0} finish

proc channel_of {box} {
  global channels channel_top channel_bottom
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $channel_bottom || $y > $channel_top} { return "" }
  foreach channel $channels {
    lassign $channel name x0 x1
    if {$x > $x0 && $x < $x1} { return $name }
  }
  return ""
}

# clock trees: every net reached from clk_core and clk_apb through buffers,
# inverters and clock gates, with the buffers and inverters that drive them
set drivers {}
check clock_trees {
  set pending {}
  foreach port {clk_core clk_apb} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $port" }
    lappend pending [$bterm getNet]
  }
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer $inst] && ![regexp {^ICG} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend pending [$output getNet]
        if {[is_buffer $inst]} { dict set drivers [$inst getName] [list $inst [$output getNet]] }
      }
    }
  }
  puts "INFO clock_trees: [dict size $seen] nets, [dict size $drivers] clock buffers and inverters"
  if {[dict size $drivers] == 0} { error "no clock buffer found" }
}
if {$failures > 0} finish

# Distance along the rail at a cell's edge, from the cell's outline to the
# nearest stack of the net on the same rail; empty where the rail or its
# stacks are missing.
proc stack_distance {grid box} {
  set nearest ""
  foreach y [list [$box yMin] [$box yMax]] {
    if {![dict exists $grid rails $y]} continue
    foreach rail [dict get $grid rails $y] {
      lassign $rail rail_x0 rail_x1
      if {$rail_x0 > [$box xMin] || $rail_x1 < [$box xMax] || ![dict exists $grid stacks $y]} continue
      foreach stack [dict get $grid stacks $y] {
        lassign $stack stack_x0 stack_x1
        if {$stack_x0 < $rail_x0 || $stack_x1 > $rail_x1} continue
        set gap [expr {max(0, $stack_x0 - [$box xMax], [$box xMin] - $stack_x1) / $::dbu}]
        if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
      }
    }
  }
  return $nearest
}

# clock buffers in the channels, with their level and the nearest stack of each net
set above {}
set far {}
set listed 0
check channel_buffers {
  set grids [dict create VDD [supply_grid $block VDD] VSS [supply_grid $block VSS]]
  dict for {name entry} $drivers {
    lassign $entry inst output
    set box [$inst getBBox]
    set channel [channel_of $box]
    if {$channel eq ""} continue
    incr listed
    set level leaf
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        set level "above leaf"
      } elseif {[[$load getMaster] isBlock] && $level eq "leaf"} {
        set level SRAM
      }
    }
    set distances {}
    set too_far {}
    foreach net_name {VDD VSS} {
      set distance [stack_distance [dict get $grids $net_name] $box]
      if {$distance eq ""} {
        lappend distances "$net_name none"
        lappend too_far "$net_name none"
      } else {
        lappend distances [format "%s %.2f um" $net_name $distance]
        if {$distance > $stack_reach} { lappend too_far [format "%s %.2f um" $net_name $distance] }
      }
    }
    set place [format "(%.2f, %.2f)" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set verdict ""
    if {$level eq "above leaf"} {
      lappend above "$name at $place in the channel of $channel"
    } elseif {[llength $too_far] > 0} {
      lappend far "$name ($level) at $place in the channel of $channel, [join $too_far {, }]"
      set verdict ", farther than $stack_reach um"
    }
    puts [format "INFO channel_buffer: %s %s at %s in the channel of %s, %s, nearest stack %s%s" \
      $name [[$inst getMaster] getName] $place $channel $level [join $distances {, }] $verdict]
  }
}

result channel_tree [expr {[llength $above] == 0}] \
  "$listed clock buffers and inverters in the SRAM row's channels, [llength $above] above the leaf level[examples $above]"
result channel_stacks [expr {[llength $far] == 0}] \
  "[expr {$listed - [llength $above]}] leaf and SRAM clock buffers there, [llength $far] farther than\
 $stack_reach um from a stack of VDD or VSS[examples $far]"
finish
