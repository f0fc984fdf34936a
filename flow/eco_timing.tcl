# libraries of one corner and the layout
set corner $::env(ECO_CORNER)
set process [dict get {slow SS fast FF} $corner]
source [file join [file dirname [info script]] read_platform.tcl]
read_def $::env(ECO_DEF)
set_thread_count $::env(THREADS)

# constraints of the functional mode, with the tree as built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics of the layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
file delete $::env(ECO_SPEF)

# worst slack of the block and through each touched net
proc slack_ps {value} {
  if {$value > 1e29 || $value < -1e29} { return "none" }
  format %.1f $value
}
puts [format "timing %s: setup %s ps, hold %s ps, setup tns %.1f ps" $corner \
  [slack_ps [sta::worst_slack -max]] [slack_ps [sta::worst_slack -min]] [sta::total_negative_slack -max]]

set file [open $::env(ECO_TOUCHED)]
set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    puts "timing $corner net $name: not in this layout"
    continue
  }
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    lappend slacks [expr {[llength $paths] > 0 ? [slack_ps [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts "timing $corner net $name: setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
}

# A touched clock net is routed anew from its driver, so every register on
# it gets its clock arrival and its worst hold over the data inputs
foreach name $names {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} continue
  set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
  set clocked [lsearch -all -inline [lmap pin $sinks { get_property $pin lib_pin_name }] CLK]
  if {[llength $clocked] == 0} continue
  foreach pin $sinks {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set cell [get_cells -of_objects $pin]
    set hold 1e30
    foreach data [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $data lib_pin_name] eq "CLK"} continue
      set paths [find_timing_paths -to $data -path_delay min -group_path_count 1]
      if {[llength $paths] > 0} {
        set hold [expr {min($hold, [get_property [lindex $paths 0] slack])}]
      }
    }
    puts [format "timing %s sink %s %s: arrival %s ps, hold %s ps" $corner $name [get_full_name $cell] \
      [slack_ps [get_property $pin arrival_max_rise]] [slack_ps $hold]]
  }
}
