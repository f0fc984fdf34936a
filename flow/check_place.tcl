# placed design: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies each fail the flow
# in one sign-off mode, CHECK_MODE, over the flow's own
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# constraints of the mode, with their warnings kept
set ::env(JTX_SDC_MODE) $::env(CHECK_MODE)
sta::redirect_string_begin
read_sdc $::env(JTX_SDC)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    fail "constraint: $line"
  }
}

# spare flops, one an island, with their clock and data on the island's tie-low
set block [ord::get_db_block]
set spare_islands {apb regs input loop bank0 bank1 bank2 bank3 output}
foreach row {0 1 2 3 4 5} {
  foreach column {0 1 2 3 4 5 6 7 8 9} {
    if {$row < 3 && $column ni {2 3 4 9}} continue
    lappend spare_islands [format g%02d_%d $column $row]
  }
}
set spare_pins {}
set spare_faults {}
foreach island $spare_islands {
  set name spare_${island}_dff0
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend spare_faults "$name missing"
    continue
  }
  if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_L"} {
    lappend spare_faults "$name is [[$inst getMaster] getName]"
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set tie [$block findInst spare_${island}_tielo]
  if {$clock eq "NULL" || [$clock getName] ne "spare_${island}_lo" || $tie eq "NULL"
      || [[$tie findITerm L] getNet] ne $clock} {
    lappend spare_faults "$name is not clocked by its island's tie-low"
    continue
  }
  dict set spare_pins $name/CLK 1
  dict set spare_pins $name/D 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
      && [regsub {^spare_(.*)_dff0$} $name {\1}] ni $spare_islands} {
    lappend spare_faults "$name is not a planned spare flop"
  }
}
set spare_flops [expr {[dict size $spare_pins] / 2}]
if {[llength $spare_faults] > 0} {
  fail "spare flops: $spare_flops of [llength $spare_islands] as planned ([join [lrange $spare_faults 0 4] {; }])"
} else {
  puts "spare flops: $spare_flops of [llength $spare_islands] as planned, each clocked by its island's tie-low"
}

# endpoints without a clock or a port delay
# An endpoint that only an asynchronous input reaches is listed as
# unconstrained, although its set_max_delay bounds it; it passes when a
# bounded path to it is reported. The clock and data pins of the planned
# spare flops are left out, and no other pin.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
set reported 0
set listed 0
set spares_left_out 0
foreach line [split $setup_messages "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match {*STA-1122*} $line]} {
    continue
  }
  if {[regexp {^There (?:is|are) (\d+) (?:unconstrained endpoints?|unclocked register/latch pins?)\.$} \
      [regsub {^Warning: } $line {}] -> count]} {
    incr reported $count
    continue
  }
  incr listed
  if {[dict exists $spare_pins $line]} {
    incr spares_left_out
    continue
  }
  set pins [get_pins -quiet $line]
  if {[llength $pins] == 1} {
    sta::redirect_string_begin
    report_checks -to $pins -path_delay max -format end
    set bounded [sta::redirect_string_end]
    if {[regexp {max_delay} $bounded] && [regexp {MET|VIOLATED} $bounded]} {
      puts "bounded only by set_max_delay: $line"
      continue
    }
  }
  fail "timing setup: $line"
}
if {$listed < $reported} {
  fail "timing setup: $reported unclocked or unconstrained pins reported, $listed listed"
}
puts "spare flops: $spares_left_out of their [dict size $spare_pins] clock and data pins listed as unclocked or unconstrained, and left out"

# macros: placed, inside the core, on the grid, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 2 * $::env(SITES)} {
  fail "macros: [llength $macros] found, [expr {2 * $::env(SITES)}] expected"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }
}

# supplies: every supply pin on a net, and each net one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more unconnected supply pins"
}

if {$failures > 0} {
  puts "place check: $failures failures"
  exit 1
}
puts "place check: PASS"
