lassign $argv source target pin added
if {$added eq ""} {
  error "usage: edit_view_arc.tcl SOURCE TARGET PIN PS"
}

# The late arc of an output is the timing group without sdf_cond, so the
# second group of the pin's two rising_edge groups is changed.
set input [open $source]
set lines [split [read $input] "\n"]
close $input
set inside 0
set groups 0
set changing 0
set changed 0
set result {}
foreach line $lines {
  if {[string first "pin(\"$pin\")" $line] >= 0} {
    set inside 1
  }
  if {$inside && [string match {*timing()*} $line]} {
    incr groups
  }
  if {$changing} {
    if {[string match "*\}*" $line]} {
      set changing 0
      set inside 0
    } else {
      set line [regsub -all {\-?[0-9]+(\.[0-9]+)?} $line {[format %.2f [expr {\0 + $added}]]}]
      set line [subst -nobackslashes -novariables $line]
      incr changed
    }
  } elseif {$inside && $groups == 2 && [string match {*cell_rise(*} $line]} {
    set changing 1
  }
  lappend result $line
}
if {!$changed} {
  error "edit_view_arc: no late rise table of $pin in $source"
}
set output [open $target w]
puts -nonewline $output [join $result "\n"]
close $output
puts "edit_view_arc: $changed rows of the late rise delay of $pin raised by $added ps"
