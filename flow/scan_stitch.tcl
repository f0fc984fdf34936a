# A first global placement without timing, then the scan chains stitched by
# location: at most 400 flops and one clock domain a chain.
source $::env(FLOW_DIR)/scan_lib.tcl

global_placement -density [place_density_with_lb_addon] -skip_io

# register copies from this placement
if {[env_var_exists_and_non_empty REGISTER_COPY_LIMIT]} {
  source $::env(FLOW_DIR)/register_copies.tcl
}

set block [ord::get_db_block]
set max_length 400

# scan flops by clock domain, in curve order
set core [$block getCoreArea]
set width [expr {double([$core dx])}]
set height [expr {double([$core dy])}]
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set root [clock_root $inst]
  if {$root eq ""} {
    utl::error FLW 920 "no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set grid_x [expr {min(1023, int(1024 * ($x - [$core xMin]) / $width))}]
  set grid_y [expr {min(1023, int(1024 * ($y - [$core yMin]) / $height))}]
  dict lappend domains $root [list [hilbert_index $grid_x $grid_y] $inst]
}

# chains: each domain gets as many as its length needs, the rest go by size
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  $bterm getName
}]]
set chain_count [llength $scan_inputs]
set shares {}
set flop_count 0
dict for {root flops} $domains {
  dict set shares $root [expr {([llength $flops] + $max_length - 1) / $max_length}]
  incr flop_count [llength $flops]
}
set spare [expr {$chain_count - [tcl::mathop::+ {*}[dict values $shares]]}]
if {$spare < 0} {
  utl::error FLW 921 "$flop_count scan flops need more than $chain_count chains"
}
while {$spare > 0} {
  set longest ""
  dict for {root count} $shares {
    set length [expr {double([llength [dict get $domains $root]]) / $count}]
    if {$longest eq "" || $length > $best} {
      set longest $root
      set best $length
    }
  }
  dict incr shares $longest
  incr spare -1
}

# stitch: scan_in, the flops in curve order, scan_out
set input_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach root [lsort [dict keys $domains]] {
  set flops [lmap entry [lsort -integer -index 0 [dict get $domains $root]] { lindex $entry 1 }]
  set count [dict get $shares $root]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]

    # The port meets its chain through a buffer of its own, since the port
    # buffering of placement passed one of them over. The port keeps its net,
    # so that the netlist needs no alias for it.
    set head_net [odb::dbNet_create $block "scan_head_$chain"]
    set buffer [odb::dbInst_create $block $input_buffer "scan_input_buffer_$chain"]
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $head_net
    set previous $head_net

    foreach inst [lrange $flops $first $last] {
      [$inst findITerm SI] connect $previous
      set previous [pin_net $inst QN]
    }

    # scan_out leaves its tie cell for the last flop
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[regexp {^TIE} [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      }
      if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
    puts $report "chain $chain $root [expr {$last - $first + 1}]"
    incr chain
  }
}
close $report
utl::info FLW 922 "$flop_count scan flops stitched into $chain chains"

# the port buffers join the supplies
global_connect
