# SRAM row along the south edge: one face-to-face pair per site, in site order
# from the west strip eastward, with the area east of the row left to the
# shared units.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# find the SRAMs by master and sort them by site and half
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {site\\?\[(\d+)\\?\]\.u_bank\.u_sram([01])\.u_ram$} [$inst getName] -> site half]} {
    utl::error FLW 900 "SRAM [$inst getName] is not under site\[s\].u_bank"
  }
  lappend srams [list $site $half $inst]
}
set srams [lsort -integer -index 0 [lsort -integer -index 1 $srams]]
set sites [expr {[llength $srams] / 2}]
if {$sites < 1 || [llength $srams] != 2 * $sites} {
  utl::error FLW 901 "expected two SRAMs a site, found [llength $srams]"
}
set master [[lindex $srams 0 2] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]

# row geometry
set west_strip [expr {floor(10.0 / $site_width) * $site_width}]
set channel [expr {round(9.0 / $site_width) * $site_width}]
set pair_width [expr {2 * $sram_width + $channel}]

# The shared units east of the row get a full-height strip sized for their
# cells at 55% density, and the pairs spread over the rest. The pair pitch is
# a multiple of the power mesh pitch, so that every channel lies under the
# same pair of M9 straps.
set lane_pattern {^site\\?\[\d+\\?\]\.}
set shared_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [regexp $lane_pattern [$inst getName]]} continue
  set shared_area [expr {$shared_area + [$cell getWidth] * [$cell getHeight] / double($dbu) / $dbu}]
}
set east_strip [expr {$shared_area / 0.55 / ($core_uy - $core_ly)}]
set pair_pitch [expr {($core_ux - $core_lx - $west_strip - $east_strip) / $sites}]
set mesh_pitch $::env(MESH_PITCH)
set pair_pitch [expr {ceil(max($pair_pitch, $pair_width) / $mesh_pitch) * $mesh_pitch}]
if {$core_lx + $west_strip + $sites * $pair_pitch > $core_ux} {
  utl::error FLW 902 "the SRAM row does not fit in the core"
}
utl::info FLW 903 [format "SRAM row: %d pairs at %.3f um pitch, channel %.3f um, east strip %.1f um" \
  $sites $pair_pitch $channel $east_strip]

# west SRAM R180 and east SRAM MX, so that the pins of a pair face each other
# across the channel and the read data faces the lanes
foreach {west east} $srams {
  lassign $west site half west_inst
  set pair_x [expr {$core_lx + $west_strip + $site * $pair_pitch}]
  place_macro -macro_name [$west_inst getName] -location [list $pair_x $core_ly] -orientation R180
  place_macro -macro_name [[lindex $east 2] getName] \
    -location [list [expr {$pair_x + $sram_width + $channel}] $core_ly] -orientation MX
}

# Keep cells 2 um off each SRAM, as the rows are, so that the pins stay
# reachable and global placement puts nothing where legalization can't.
set halo [expr {round(2.0 * $dbu)}]
foreach entry $srams {
  set box [[lindex $entry 2] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
