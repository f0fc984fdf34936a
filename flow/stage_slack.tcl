# Worst setup slack of each register group at the slow corner, with placement
# parasitics, for the stage list of a placed trial. A group is an endpoint's
# register name with its indices and bit taken out (site[2].u_lane.hold0[7]
# counts as site.u_lane.hold0), or an output port's bus name. Groups whose
# worst slack is below STAGE_SLACK_LIMIT (ps, default 0) are printed, the
# worst first, with the number of endpoints below the limit and the worst
# path's start.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
estimate_parasitics -placement

set limit 0.0
if {[info exists ::env(STAGE_SLACK_LIMIT)]} {
  set limit $::env(STAGE_SLACK_LIMIT)
}
set period [get_property [get_clocks clk_core] period]

proc group_name {name} {
  regsub {\$_.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  regsub -all {_copy[0-9]+$} $name {} name
  return $name
}

array set worst {}
array set count {}
array set start {}
array set seen {}
set ends 0
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 1000000] {
  set pin [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  if {$slack eq "" || $slack eq "INF"} continue
  incr ends
  set pin_name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set group "port [group_name $pin_name]"
  } else {
    set group [group_name [get_full_name [get_property $pin instance]]]
  }
  set start_pin [get_property [get_property $path_end startpoint] full_name]
  if {![info exists worst($group)] || $slack < $worst($group)} {
    set worst($group) $slack
    set start($group) [group_name [regsub {/[A-Za-z0-9_]+$} $start_pin {}]]
  }
  if {![info exists count($group)]} { set count($group) 0 }
  if {$slack < $limit} { incr count($group) }
}
if {$ends == 0} {
  utl::error FLW 950 "no timed endpoint found"
}

set rows {}
foreach group [array names worst] {
  lappend rows [list $group $worst($group) $count($group) $start($group)]
}
set rows [lsort -real -index 1 $rows]
puts [format "stage slack at the slow corner, clk_core %.1f ps, limit %.1f ps, %d endpoints" $period $limit $ends]
puts [format "%-60s %9s %7s  %s" group "worst ps" "below" "worst path from"]
foreach row $rows {
  lassign $row group slack below from
  if {$slack >= $limit} continue
  puts [format "%-60s %9.1f %7d  %s" $group $slack $below $from]
}
puts "stage slack end"
