# Register copies from the first placement. Every datapath register over the
# share size gets copies until each share of its loads is at most that size,
# and the loads are shared by place: sorted along the Hilbert curve of the core
# and cut into equal runs. The share size stays below the limit, since the
# scan stitch adds one load and timed placement and repair may copy a load's
# gate (up to 25 loads at placement with copies only over the limit).
# REGISTER_COPY_SKIP names registers to leave alone, for the stage's
# self-test: those must fail the count at the end. REGISTER_COPY_SINGLE names
# registers that stay single while their loads are within the limit (over it,
# they are copied as any other).
source $::env(FLOW_DIR)/scan_lib.tcl

set block [ord::get_db_block]
set copy_limit $::env(REGISTER_COPY_LIMIT)
set share_size [expr {[info exists ::env(REGISTER_COPY_SHARE)] ? $::env(REGISTER_COPY_SHARE) : $copy_limit - 4}]
set skip_patterns [expr {[info exists ::env(REGISTER_COPY_SKIP)] ? $::env(REGISTER_COPY_SKIP) : ""}]
set single_patterns [expr {[info exists ::env(REGISTER_COPY_SINGLE)] ? $::env(REGISTER_COPY_SINGLE) : ""}]
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set core [$block getCoreArea]

# the input pins behind a net, through buffers and inverters, each with its
# polarity against the net; the buffers and inverters on the way
proc tree_loads {net parity loads_name cells_name} {
  upvar 1 $loads_name loads $cells_name cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB\d)} $master]} {
      lappend cells $inst
      set next [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          tree_loads [$output getNet] $next loads cells
        }
      }
    } else {
      lappend loads [list $iterm $parity]
    }
  }
}

proc curve_index {inst core} {
  lassign [$inst getLocation] x y
  set grid_x [expr {max(0, min(1023, int(1024.0 * ($x - [$core xMin]) / [$core dx])))}]
  set grid_y [expr {max(0, min(1023, int(1024.0 * ($y - [$core yMin]) / [$core dy])))}]
  return [hilbert_index $grid_x $grid_y]
}

# a copy's name keeps the synthesis suffix of its source last
proc copy_name {name index} {
  if {[regexp {^(.*)(\$_[A-Z0-9_]+_)$} $name -> base suffix]} {
    return "${base}_copy$index$suffix"
  }
  return "${name}_copy$index"
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# candidates, heaviest first
set candidates {}
foreach inst [$block getInsts] {
  if {![is_datapath_register $inst]} continue
  set loads [fanout_loads [pin_net $inst QN]]
  if {$loads > $share_size} {
    lappend candidates [list $loads $inst]
  }
}
set candidates [lsort -integer -decreasing -index 0 $candidates]

set report [open $::env(REPORTS_DIR)/register_copies.rpt w]
puts $report "loads copies register"
set copy_count 0
set removed_count 0
foreach candidate $candidates {
  lassign $candidate total register
  set name [$register getName]
  set skipped 0
  foreach pattern $skip_patterns {
    if {[string match $pattern [string map {\\ {}} $name]]} { set skipped 1 }
  }
  if {$skipped} {
    puts $report "$total skipped [string map {\\ {}} $name]"
    continue
  }
  set single 0
  foreach pattern $single_patterns {
    if {$total <= $copy_limit && [string match $pattern [string map {\\ {}} $name]]} { set single 1 }
  }
  if {$single} {
    puts $report "$total single [string map {\\ {}} $name]"
    continue
  }
  set net [pin_net $register QN]

  # loads in curve order, ports stay on the source's own tree
  set loads {}
  set cells {}
  tree_loads $net 0 loads cells
  set ports [expr {$total - [llength $loads]}]
  set ordered [lmap entry [lsort -integer -index 0 [lmap load $loads {
    list [curve_index [[lindex $load 0] getInst] $core] $load
  }]] { lindex $entry 1 }]
  set shares [expr {($total + $share_size - 1) / $share_size}]

  # shares: the source keeps the first, with the ports
  set master [$register getMaster]
  for {set share 0} {$share < $shares} {incr share} {
    set first [expr {$share * [llength $ordered] / $shares}]
    set last [expr {($share + 1) * [llength $ordered] / $shares - 1}]
    set members [lrange $ordered $first $last]
    if {[llength $members] == 0} continue
    if {$share == 0} {
      set driver $register
      set share_net $net
    } else {
      set driver [odb::dbInst_create $block $master [copy_name $name $share]]
      foreach iterm [$register getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || $pin eq "SI" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        [$driver findITerm $pin] connect [$iterm getNet]
      }
      set share_net [odb::dbNet_create $block "[$driver getName]_qn"]
      [$driver findITerm QN] connect $share_net
      incr copy_count
    }

    # loads of the other polarity take an inverter of the share's own
    set inverted_net ""
    set pins [lmap member $members { lindex $member 0 }]
    foreach member $members {
      lassign $member iterm parity
      if {$parity} {
        if {$inverted_net eq ""} {
          set inverter [odb::dbInst_create $block $inverter_master "[$driver getName]_inv"]
          [$inverter findITerm A] connect $share_net
          set inverted_net [odb::dbNet_create $block "[$driver getName]_qn_inv"]
          [$inverter findITerm Y] connect $inverted_net
        }
        set target $inverted_net
      } else {
        set target $share_net
      }
      if {[$iterm getNet] ne $target} {
        $iterm disconnect
        $iterm connect $target
      }
    }

    # each driver among its loads
    lassign [centre_of $pins] x y
    if {$share > 0 || $ports == 0} {
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
    }
    if {$inverted_net ne ""} {
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
    }
  }

  # buffers and inverters left without loads go
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell $cells {
      if {[lsearch -exact $cells $cell] < 0} continue
      set output_net NULL
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
      }
      set used 0
      if {$output_net ne "NULL"} {
        set used [expr {[llength [$output_net getBTerms]] > 0}]
        foreach iterm [$output_net getITerms] {
          if {[$iterm isInputSignal]} { set used 1 }
        }
      }
      if {!$used} {
        set cells [lsearch -all -inline -not -exact $cells $cell]
        odb::dbInst_destroy $cell
        if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0} {
          odb::dbNet_destroy $output_net
        }
        incr removed_count
        set changed 1
      }
    }
  }
  puts $report "$total [expr {$shares - 1}] [string map {\\ {}} $name]"
}

# count again: no datapath register may be left over the limit
set over {}
set registers 0
foreach inst [$block getInsts] {
  if {![is_datapath_register $inst]} continue
  incr registers
  set loads [fanout_loads [pin_net $inst QN]]
  if {$loads > $copy_limit} {
    lappend over "[string map {\\ {}} [$inst getName]] ($loads)"
  }
}
puts $report "after: [llength $over] of $registers datapath registers over $copy_limit loads"
close $report
utl::info FLW 930 "register copies: [llength $candidates] registers over $share_size loads, $copy_count copies, $removed_count buffers and inverters removed"
if {[llength $over] > 0} {
  utl::error FLW 931 "register copies: [llength $over] datapath registers still over $copy_limit loads: [join [lrange $over 0 4] {, }]"
}

# legalize
detailed_placement
global_connect
