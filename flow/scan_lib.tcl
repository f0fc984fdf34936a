# netlist tracing shared by the scan scripts

# the cell behind a net's driver, through buffers and inverters
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return {none {}} }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB\d)} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [input_net $inst]
  }
  return {none {}}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# the clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return "" }
    lassign [driver_through_buffers $net] kind object
    switch $kind {
      port { return $object }
      inst {
        if {![regexp {^ICG} [[$object getMaster] getName]]} { return "" }
        set net [pin_net $object CLK]
      }
      default { return "" }
    }
  }
  return ""
}

proc is_flop {inst} {
  regexp {^(DFFHQN|SDFH)} [[$inst getMaster] getName]
}

# Synchronizer stages: a flop whose data comes only from registers of
# another clock (through gates, ports aside) and whose output goes to one flop
# of its own clock alone, and that flop; also the plain flops that follow a
# reset synchronizer's asynchronous ones.
proc synchronizer_stages {block} {
  set stages [reset_stages $block]
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set root [clock_root $inst]
    if {[fed_from_other_clock [pin_net $inst D] $root 4] != 1} continue
    set loads [loads_through_buffers [pin_net $inst QN]]
    if {[llength $loads] != 1} continue
    set next [lindex $loads 0]
    if {$next ne "port" && [is_flop $next] && [clock_root $next] eq $root} {
      dict set stages [$inst getName] $inst
      dict set stages [$next getName] $next
    }
  }
  return $stages
}

# 1 if the registers in a net's fan-in, through gates up to a depth, are all
# of another clock than root; 0 if one is of root; -1 if there are none
proc fed_from_other_clock {net root depth} {
  if {$net eq "NULL" || $depth == 0} { return -1 }
  set result -1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL" && ![regexp {^ICG} [[$inst getMaster] getName]]} {
      return [expr {[clock_root $inst] ne $root}]
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set found [fed_from_other_clock [$input getNet] $root [expr {$depth - 1}]]
      if {$found == 0} { return 0 }
      if {$found == 1} { set result 1 }
    }
  }
  return $result
}

# the cells that a net reaches through buffers and inverters; ports count too
proc loads_through_buffers {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach bterm [$net getBTerms] {
    lappend found port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB\d)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend found {*}[loads_through_buffers [$output getNet]] }
      }
    } else {
      lappend found $inst
    }
  }
  return $found
}

proc reset_stages {block} {
  set stages {}
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      if {![is_flop $inst] || [dict exists $stages [$inst getName]]} continue
      lassign [driver_through_buffers [pin_net $inst D]] kind source
      if {$kind ne "inst"} continue
      set reset_flop [regexp {^DFFASR} [[$source getMaster] getName]]
      if {($reset_flop || [dict exists $stages [$source getName]]) && [clock_root $source] eq [clock_root $inst]} {
        dict set stages [$inst getName] $inst
        set grown 1
      }
    }
  }
  return $stages
}

# Hilbert index of a point on a 1024 x 1024 grid over the core
proc hilbert_index {x y} {
  set side 1024
  set index 0
  for {set half [expr {$side / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
    set right [expr {($x & $half) > 0}]
    set up [expr {($y & $half) > 0}]
    incr index [expr {$half * $half * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# registers held to the fanout limit: all but the APB side, the reset
# synchronizers and the crossing stages
proc is_datapath_register {inst} {
  if {![is_flop $inst]} { return 0 }
  set name [$inst getName]
  if {[regexp {^(u_regs|u_apb)\.} $name]} { return 0 }
  if {[regexp {(^|\.)(u_core_reset|u_apb_reset|u_core_status|u_\w+_sync)\.} $name]} { return 0 }
  return 1
}

# Loads are counted through buffers and inverters, because only a copy of
# the register meets the limit, not a buffer tree. Clock pins are not counted,
# and the next flop's scan input is.
proc fanout_loads {net} {
  set count 0
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB\d)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { incr count [fanout_loads [$output getNet]] }
      }
    } else {
      incr count
    }
  }
  return $count
}
