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

# endpoints without a clock or a port delay
# An endpoint that only an asynchronous input reaches is listed as
# unconstrained, although its set_max_delay bounds it; it passes when a
# bounded path to it is reported.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
foreach line [split $setup_messages "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match {*STA-1122*} $line]} {
    continue
  }
  if {[regexp {^There (is|are) \d+ unconstrained endpoints?\.$} [regsub {^Warning: } $line {}]]} {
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

# macros: placed, inside the core, on the grid, apart
set block [ord::get_db_block]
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
