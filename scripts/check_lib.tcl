# Shared by the project's layout checks (check_floorplan.tcl, check_routed.tcl):
# result lines, the reading of a layout, and the scan chain trace. Each script
# sets failures to 0 before sourcing this file.

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# the closing line, and the exit status
proc close_checks {label} {
  global failures
  if {$failures > 0} {
    puts "$label: $failures failed"
    exit 1
  }
  puts "$label: all passed"
  exit 0
}

# a check that cannot run fails
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

# the kit's technology and cell views and the SRAM's
proc read_views {platform} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
}

# the views, then a layout's DEF
proc read_layout {platform def} {
  read_views $platform
  read_def $def
}

proc microns {value} { expr {$value / $::dbu} }

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB\d)} [[$inst getMaster] getName]
}

# the scan flops (by SI) and output ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend found {*}[scan_loads [$output getNet]] }
      }
    } elseif {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    }
  }
  return $found
}

# Each chain from its scan_in through the flops' QN to its own scan_out, at
# most 400 flops of one clock. Returns a dict: chains (count), lengths (chain
# to flops), bad (findings), stitched and scan_flops.
proc trace_chains {block} {
  set on_chain {}
  set bad {}
  set lengths {}
  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} continue
    $bterm getName
  }]]
  if {[llength $inputs] == 0} { error "no scan_in ports" }
  foreach input $inputs {
    regexp {\[(\d+)\]} $input -> chain
    set net [[$block findBTerm $input] getNet]
    set length 0
    set roots {}
    set end ""
    while {1} {
      set loads [scan_loads $net]
      set flops [lmap load $loads { if {[lindex $load 0] ne "flop"} continue; lindex $load 1 }]
      set ports [lmap load $loads { if {[lindex $load 0] ne "port"} continue; lindex $load 1 }]
      if {[llength $flops] > 1} { lappend bad "chain $chain forks"; break }
      if {[llength $flops] == 0} {
        set end [expr {"scan_out\[$chain\]" in $ports ? "scan_out\[$chain\]" : [lindex $ports 0]}]
        break
      }
      set flop [lindex $flops 0]
      if {[dict exists $on_chain [$flop getName]]} { lappend bad "chain $chain loops"; break }
      dict set on_chain [$flop getName] $chain
      dict set roots [clock_root $flop] 1
      incr length
      set net [pin_net $flop QN]
    }
    if {$end ne "scan_out\[$chain\]"} { lappend bad "chain $chain ends at '$end'" }
    if {$length > 400} { lappend bad "chain $chain has $length flops" }
    if {[dict size $roots] > 1} { lappend bad "chain $chain mixes [dict keys $roots]" }
    dict set lengths $chain $length
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} { incr scan_flops }
  }
  dict create chains [llength $inputs] lengths $lengths bad $bad \
    stitched [dict size $on_chain] scan_flops $scan_flops
}
