# Every row needs a tap of its own. The short rows in the SRAM channels and
# the west strip get one at their west end where the tap cell step left none.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped_x {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend tapped_x $y $x
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set found 0
  if {[dict exists $tapped_x $y]} {
    foreach x [dict get $tapped_x $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
    }
  }
  if {$found} continue
  set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] $y
  $tap setPlacementStatus LOCKED
  incr added
}
utl::info FLW 930 "taps added to rows without one: $added"
