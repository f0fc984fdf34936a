# pins: M4 on the west and east edges, M5 on the north and south edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# bits of each bus in index order, single ports as they are
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# The flow sources this file inside a procedure, so procedures here read the
# die again rather than the variables above.
proc place_row {names layer edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double($dbu)}
  }] die_lx die_ly die_ux die_uy
  set count [llength $names]
  if {$count == 0} return
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list $die_lx $position] }
      east  { set location [list $die_ux $position] }
      south { set location [list $position $die_ly] }
      north { set location [list $position $die_uy] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# extent of the SRAM row
set row_lx $die_ux
set row_ux $die_lx
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row_lx [expr {min($row_lx, [$box xMin] / double($dbu))}]
  set row_ux [expr {max($row_ux, [$box xMax] / double($dbu))}]
}
set middle_y [expr {($die_ly + $die_uy) / 2}]

# west: layer input and pilot errors above the clock, weight load below it
set layer_pins [port_bits {lyr_valid lyr_sym_start lyr_slot_start lyr_data[*]}]
set pilot_pins [port_bits {plt_valid plt_site[*] plt_phase_err[*] plt_time_err[*]}]
set weight_pins [port_bits {wgt_valid wgt_site[*] wgt_bank wgt_group[*] wgt_port wgt_data[*]}]
place_pin -pin_name clk_core -layer M4 -location [list $die_lx $middle_y] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M4 -location [list $die_lx [expr {$middle_y - 1.0}]] -force_to_die_boundary
place_row [concat $pilot_pins $layer_pins] M4 west [expr {$middle_y + 1.0}] [expr {$die_uy - 1.0}]
place_row $weight_pins M4 west [expr {$die_ly + 1.0}] [expr {$middle_y - 2.0}]

# east: samples, around the middle
set sample_pins [port_bits {smp_valid smp_site[*] smp_port smp_sym_start smp_slot_start smp_data[*]}]
place_row $sample_pins M4 east [expr {$middle_y - 20.0}] [expr {$middle_y + 20.0}]

# south: the pass-through over the east half of the SRAM row, bit 0 westmost
# and the valid east of bit 255; north: each output at the x of its input
set uplink_pairs {}
foreach bit [lsort -integer [lmap port [get_ports {ul_in_data[*]}] {
    regexp {\[(\d+)\]} [get_full_name $port] -> bit
    set bit
  }]] {
  lappend uplink_pairs [list "ul_in_data\[$bit\]" "ul_out_data\[$bit\]"]
}
lappend uplink_pairs {ul_in_valid ul_out_valid}
set uplink_from [expr {($row_lx + $row_ux) / 2}]
set uplink_step [expr {($row_ux - $uplink_from) / [llength $uplink_pairs]}]
set x [expr {$uplink_from + $uplink_step / 2}]
foreach pair $uplink_pairs {
  lassign $pair in out
  place_pin -pin_name $in -layer M5 -location [list $x $die_ly] -force_to_die_boundary
  place_pin -pin_name $out -layer M5 -location [list $x $die_uy] -force_to_die_boundary
  set x [expr {$x + $uplink_step}]
}

# north, west of the pass-through: APB, its clock and reset
set apb_pins [concat clk_apb rst_apb_n [port_bits {apb_psel apb_penable apb_pwrite apb_pready apb_pslverr
  apb_paddr[*] apb_pwdata[*] apb_prdata[*]}]]
place_row $apb_pins M5 north [expr {max($die_lx + 2.0, $uplink_from - 90.0)}] [expr {$uplink_from - 2.0}]

# south, west of the SRAMs: test controls and scan ports
set test_pins [concat [port_bits {scan_en test_mode}] [port_bits {scan_in[*]}] [port_bits {scan_out[*]}]]
place_row $test_pins M5 south [expr {$die_lx + 0.5}] [expr {$row_lx - 0.5}]
