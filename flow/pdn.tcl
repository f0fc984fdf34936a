# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 pairs repeat at the mesh pitch, centred on the SRAM channels
# (MESH_SHIFT moves them east), so that the rows of a pair's own channel and
# of the west strip have a strap of each net over them. At 5.76 um a wide
# channel between two pairs has two straps of each net over its rows. The
# floorplan keeps the pairs of SRAMs on this pitch. The offset places the
# centre line of a pair's VSS strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set srams [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
}]]
set channel_middle [expr {([lindex $srams 0 1] + [lindex $srams 1 0]) / 2 + $::env(MESH_SHIFT)}]
set mesh_pitch $::env(MESH_PITCH)
set strap_width 1.2
set strap_spacing 1.0
set pair_offset [expr {fmod($channel_middle - $core_lx, $mesh_pitch) - ($strap_width + $strap_spacing) / 2}]
if {$pair_offset < 0} {
  set pair_offset [expr {$pair_offset + $mesh_pitch}]
}

# core grid: followpins and M9 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $mesh_pitch -offset $pair_offset
add_pdn_connect -grid core -layers {M1 M2}

# The stacks from M9 to the rails are two cuts wide, to leave most vertical
# tracks under each strap to the router. The cut pitch keeps the V6 and V8
# spacing rules, which the default arrays break.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# SRAMs: M5 straps over the M4 supply pins, and M8 straps over the SRAM row
# up to M9. M8 stays off the cell rows, where it would cover the rails and cut
# their stacks to M9.
# The M8 straps are narrower than the 640 nm that M6 allows a vertical shape,
# since the stacks from M5 take their landing pads on M6 and M7 from them.
# The SRAM grid's halo stays short of the rows, which end 2 um from each
# SRAM, because the grid builder drops a core stack inside the halo wherever
# the stack is level with one of the SRAM's M4 supply pins.
set sram_halo $::env(SRAM_GRID_HALO)
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.48 -pitch 2.88 -offset 1.0
add_pdn_stripe -grid sram -layer M8 -width 0.576 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
