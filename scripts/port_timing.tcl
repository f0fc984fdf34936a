set side $::env(TIMING_SIDE)
set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set out_dir $::env(TIMING_DIR)
if {$side ni {flat view}} {
  error "port timing: unknown side $side"
}

# Runs body with the timer's messages kept, and fails on any warning or error
# in them, because a name that matches nothing is only a warning.
proc run_checked {label body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  set problems [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
  if {$code} {
    lappend problems "error: $message"
  }
  if {[llength $problems]} {
    error "$label: [join [lrange $problems 0 4] {; }]"
  }
}

# libraries of one corner
set process [dict get {slow SS typical TT fast FF} $corner]
set macro_liberty 0
source flow/read_libraries.tcl

# design
# The view side times a top that holds the view alone, with the ports of the
# block's netlist, so the SRAM's Liberty is not read there.
set port_sdc $out_dir/ports_${corner}_$mode.sdc
if {$side eq "flat"} {
  read_liberty $lib_dir/fakeram_256x128.lib
  run_checked netlist {
    read_verilog $::env(NETLIST_FILE)
    if {![link_design jtx]} {
      error "link_design jtx failed"
    }
  }
  run_checked spef {
    read_spef $::env(SPEF_FILE)
  }
} else {
  run_checked view {
    read_liberty $::env(VIEW_FILE)
  }
  set input [open $::env(NETLIST_FILE)]
  set text [read $input]
  close $input
  set names {}
  set declarations {}
  set connections {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $text] {
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  if {![llength $names]} {
    error "view side: no port declarations in $::env(NETLIST_FILE)"
  }
  set wrapper $out_dir/wrapper_$corner.v
  set output [open $wrapper w]
  puts $output "module jtx_wrapper ([join $names {, }]);"
  puts $output [join $declarations "\n"]
  puts $output "  jtx u_block ([join $connections {, }]);"
  puts $output "endmodule"
  close $output
  run_checked wrapper {
    read_verilog $wrapper
    if {![link_design jtx_wrapper]} {
      error "link_design jtx_wrapper failed"
    }
  }
}

# constraints
# The flat side reads the mode's constraints as sign-off does, with the tree
# built. Each budget then counts from a register clock pin, which the top of
# the view cannot name, so the flat side writes the same port conditions with
# that pin's clock arrival added to the number, late for -max and early for
# -min, as the timer takes it. The view side reads that file.
if {$side eq "flat"} {
  set ::clock_tree_built 1
  run_checked sdc {
    read_sdc $::env(SDC_FILE)
  }
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out_dir/written_${corner}_$mode.sdc

  set input [open $out_dir/written_${corner}_$mode.sdc]
  set text [string map [list "\\\n" " "] [read $input]]
  close $input
  set commands {}
  set folded 0
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match {#*} $line] || [string match {current_design *} $line]} continue

    # The SRAM's own derate has no object in the top of the view.
    if {[string match {set_timing_derate *get_lib_cells*fakeram*} $line]} continue

    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
           -> command value before pin after]} {
      if {[regexp {(^| )-max( |$)} "$before$after"]} {
        set arrival [get_property [get_pins $pin] arrival_max_rise]
      } elseif {[regexp {(^| )-min( |$)} "$before$after"]} {
        set arrival [get_property [get_pins $pin] arrival_min_rise]
      } else {
        error "port conditions: a budget without -min or -max: $line"
      }
      if {![string is double -strict $arrival]} {
        error "port conditions: no clock arrival at $pin"
      }
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      set line [format "%s %.4f %s%s" $command [expr {$value + $sign * $arrival}] $before $after]
      incr folded
    }
    if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $line]} {
      error "port conditions: an object the top of the view lacks: $line"
    }
    lappend commands $line
  }
  if {!$folded} {
    error "port conditions: no budget has a reference pin, so the tree was not seen"
  }
  set output [open $port_sdc w]
  puts $output [join $commands "\n"]
  close $output
  puts "INFO port conditions: $folded budgets counted from the reference pins"
} else {
  run_checked "port conditions" {
    read_sdc $port_sdc
  }
}

# figures
# Input slack is the worst of the paths that start at the port, output arrival
# is that of the worst path to it. A bound from a reset port also ends where
# case analysis stops it, at a bypass gate with no clock, and such ends are
# left out because the view has no counterpart.
set result [open $out_dir/${side}_${corner}_$mode.txt w]
report_worst_slack -max
report_worst_slack -min
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
  if {$port in $clock_ports} continue
  set figures {}
  foreach {check side_name} {setup max hold min} {
    set slack untimed
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side_name -group_path_count 10 -endpoint_path_count 1] {
      if {[$path_end target_clk] eq "NULL"} continue
      set value [sta::time_sta_ui [$path_end slack]]
      if {$slack eq "untimed" || $value < $slack} {
        set slack $value
      }
    }
    lappend figures $check $slack
  }
  puts $result [list input $port {*}$figures]
}
foreach side_name {max min} {
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay $side_name -group_path_count 100000 -endpoint_path_count 1] {
    set output_arrival($side_name,[get_full_name [$path_end pin]]) [sta::time_sta_ui [$path_end data_arrival_time]]
  }
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  set figures {}
  foreach side_name {max min} {
    lappend figures $side_name [expr {[info exists output_arrival($side_name,$port)] ? $output_arrival($side_name,$port) : "untimed"}]
  }
  puts $result [list output $port {*}$figures]
}

# insertion delay without derate
# The timer applies no derate to a view's clock tree path, so both sides are
# read with the derate set to 1.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock [lmap object [all_clocks] {get_full_name $object}] {
  sta::redirect_string_begin
  if {$side eq "flat"} {
    report_clock_latency -clock $clock -digits 3
  } else {
    report_clock_latency -clock $clock -include_internal_latency -digits 3
  }
  set text [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n} $text -> early late]} {
    error "insertion delay of $clock: no latency in the report"
  }
  puts $result [list clock $clock early $early late $late]
}
close $result
puts "port timing $side $corner $mode: written"
