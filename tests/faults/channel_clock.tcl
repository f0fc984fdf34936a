# openroad -exit tests/faults/channel_clock.tcl, with DEF_FILE, PLATFORM_DIR,
# BAD_DEF and FAULT set; prints each line that the channel clock check must
# print on the copy after EXPECT
set failures 0
source [file dirname [info script]]/../../scripts/check_lib.tcl
read_layout $::env(PLATFORM_DIR) $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc pattern {text} {
  regsub -all {[][\\.^$*+?(){}|]} $text {\\&}
}

# SRAMs west to east, and the channel rows' top
set srams [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMax]
}]]
set channel_top [expr {[tcl::mathfunc::max {*}[lmap sram $srams { lindex $sram 2 }]] + round(2.0 * $dbu)}]

# clock buffers and inverters by name, with their level
set buffers {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$output eq "" || $output eq "NULL" || ![regexp {^(clknet_|sram_clock_)} [$output getName]]} continue
  set level leaf
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} { set level above }
  }
  dict set buffers [$inst getName] [list $inst $level]
}

# the row that holds a point, as {x0 y0 site_width}
proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return [list [$box xMin] [$box yMin] [[$row getSite] getWidth]]
    }
  }
  error "no row at ($x, $y)"
}

# the channel step leaves its buffers FIRM, which the database won't move
proc move {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

proc in_channel {box first last} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] >= $::channel_top} { return 0 }
  for {set index $first} {$index < $last} {incr index} {
    if {$x > [lindex $::srams $index 1] && $x < [lindex $::srams [expr {$index + 1}] 0]} { return 1 }
  }
  return 0
}

switch $::env(FAULT) {
  above_leaf {
    # a buffer above the leaf level moved from outside the row into the wide
    # channel between sites 1 and 2, where release 1.3 had one
    set moved ""
    foreach name [lsort [dict keys $buffers]] {
      lassign [dict get $buffers $name] inst level
      if {$level eq "above" && ![in_channel [$inst getBBox] 0 [expr {[llength $srams] - 1}]]} {
        set moved $inst
        break
      }
    }
    if {$moved eq ""} { error "no buffer above the leaf level outside the channels" }
    set middle [expr {([lindex $srams 3 1] + [lindex $srams 4 0]) / 2}]
    lassign [row_at $middle [expr {round(36.6 * $dbu)}]] row_x0 row_y site_width
    move $moved [expr {$middle - ($middle - $row_x0) % $site_width}] $row_y
    puts "EXPECT ^INFO channel_buffer: [pattern [$moved getName]] \\S+ at \\(\[0-9.\]+, \[0-9.\]+\\) in the channel of sites 1 and 2, above leaf,"
    puts "EXPECT ^FAIL channel_tree: "
  }
  leaf_far {
    # a leaf buffer of a pair's own channel moved along its row to the row's
    # west end, over 2 um from the nearest stack of one net
    set moved ""
    foreach name [lsort [dict keys $buffers]] {
      lassign [dict get $buffers $name] inst level
      if {$level ne "leaf"} continue
      set box [$inst getBBox]
      for {set pair 0} {$pair + 1 < [llength $srams]} {incr pair 2} {
        if {[in_channel $box $pair [expr {$pair + 1}]]} { set moved $inst }
      }
      if {$moved ne ""} break
    }
    if {$moved eq ""} { error "no leaf buffer in a pair's own channel" }
    set box [$moved getBBox]
    lassign [row_at [$box xMin] [$box yMin]] row_x0 row_y
    move $moved $row_x0 $row_y
    puts "EXPECT ^INFO channel_buffer: [pattern [$moved getName]] .*, leaf, .*, farther than 1\\.0 um\$"
    puts "EXPECT ^FAIL channel_stacks: "
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_def $::env(BAD_DEF)
