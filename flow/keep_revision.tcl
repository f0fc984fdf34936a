# The floorplan stage removes a tie that drives nothing and replaces ties at
# their loads, which would leave a metal change no revision pair to rewire.
set block [ord::get_db_block]
foreach bit {0 1 2 3} {
  foreach side {hi lo} {
    set inst [$block findInst u_metal_rev.bit${bit}_$side]
    if {$inst eq "NULL"} { utl::error FLW 946 "metal revision cell u_metal_rev.bit${bit}_$side is missing" }
    $inst setDoNotTouch 1
  }
}
