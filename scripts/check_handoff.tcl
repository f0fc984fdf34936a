set failures 0
set mode $::env(CHECK_MODE)

proc result {name passed detail} {
  global failures mode
  if {$passed} {
    puts "PASS $mode $name: $detail"
  } else {
    puts "FAIL $mode $name: $detail"
    incr failures
  }
}

# Runs body with the timer's messages kept, and returns its error (empty when
# it ran) and the message lines that match pattern.
proc run_quiet {body pattern} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  set found [lsearch -all -inline -regexp [split $text "\n"] $pattern]
  if {$code} {
    lappend found "error: $message"
  }
  return $found
}

# kit and SRAM views
# The kit's own Liberty warnings (timing groups from output ports) are
# expected, so only errors fail here.
set problems [run_quiet {
  foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
  }
} {^Error}]
result liberty [expr {![llength $problems]}] \
  "[llength $::env(LIBERTY_FILES)] files[expr {[llength $problems] ? ", [join $problems {; }]" : ""}]"

# netlist
set problems [run_quiet {
  read_verilog $::env(NETLIST_FILE)
  if {![link_design jtx]} {
    error "link_design jtx failed"
  }
} {^(Warning|Error)}]
result netlist [expr {![llength $problems]}] \
  "[file tail $::env(NETLIST_FILE)] linked as jtx[expr {[llength $problems] ? ", [join $problems {; }]" : ""}]"

if {$failures} {
  puts "handoff check $mode: $failures failures"
  exit 1
}

# parasitics
set problems [run_quiet {
  read_spef $::env(SPEF_FILE)
} {^(Warning|Error)}]
result spef [expr {![llength $problems]}] \
  "[file tail $::env(SPEF_FILE)][expr {[llength $problems] ? ", [join $problems {; }]" : ""}]"
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "INFO $mode spef: $unannotated drivers without parasitics"

# constraint text
# Comments and braced object names are set aside first, because synthesis
# names may hold a $ and pin names a slash.
set input [open $::env(SDC_FILE)]
set text [read $input]
close $input
set bare [regsub -all -line {^\s*#.*$} $text {}]
set bare [regsub -all {\{[^{}]*\}} $bare {}]
set problems {}
foreach {label pattern} {source {\msource\M} variable {\$} environment {::env} "file path" {/}} {
  if {[regexp $pattern $bare]} {
    lappend problems $label
  }
}
if {[regexp -line {^\s*(if|else|elseif|set|proc|foreach|for|while|expr)\M} $bare]} {
  lappend problems "tcl command"
}
result sdc_text [expr {![llength $problems]}] \
  "[file tail $::env(SDC_FILE)][expr {[llength $problems] ? ": [join $problems {, }]" : " holds SDC commands and numbers alone"}]"

# constraints as the top reads them
# A name that matches nothing is only a warning in the timer, and the command
# then runs on no object, so every warning fails.
set problems [run_quiet {
  source $::env(SDC_FILE)
} {^(Warning|Error)}]
foreach problem $problems {
  result sdc 0 $problem
}
if {![llength $problems]} {
  result sdc 1 "[file tail $::env(SDC_FILE)] read without a warning"
}

# ports without a budget
# An input that starts a path bounded by set_max_delay (the asynchronous
# resets) needs no input delay.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set setup [sta::redirect_string_end]
set unconstrained {}
foreach line [split $setup "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match {Warning*} $name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} continue
  if {[get_property $port direction] eq "input"} {
    sta::redirect_string_begin
    report_checks -from $port -path_delay max -format end
    set bounded [sta::redirect_string_end]
    if {[regexp {group path delay} $bounded] && [regexp {\((MET|VIOLATED)\)} $bounded]} {
      puts "INFO $mode ports: $name bounded by set_max_delay alone"
      continue
    }
  }
  lappend unconstrained $name
}
result ports [expr {![llength $unconstrained]}] \
  "[llength [all_inputs]] inputs, [llength [all_outputs]] outputs[expr {[llength $unconstrained] ? ", unconstrained: [join $unconstrained { }]" : ", each constrained"}]"

# worst slack at the slow corner
sta::redirect_string_begin
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
set slack [sta::redirect_string_end]
regexp {worst slack max (\S+)} $slack -> setup_slack
regexp {worst slack min (\S+)} $slack -> hold_slack
puts "INFO $mode slack: setup $setup_slack ps, hold $hold_slack ps"

if {$failures} {
  puts "handoff check $mode: $failures failures"
  exit 1
}
puts "handoff check $mode: PASS"
