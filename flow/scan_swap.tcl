# Scan flops replace the plain ones after the floorplan. Synchronizer stages
# stay plain, and the reset synchronizers have no scan twin (no ASAP7 scan flop
# has an asynchronous reset).
source $::env(FLOW_DIR)/scan_lib.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "no scan_en net"
}

set keep [synchronizer_stages $block]
utl::info FLW 911 "synchronizer stages kept plain: [dict size $keep]"
foreach name [lsort [dict keys $keep]] {
  utl::info FLW 914 "kept plain: $name"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} $name -> size flavour]} continue
  if {[dict exists $keep [$inst getName]]} continue
  set twin [$db findMaster SDFHx$size$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 912 "no scan twin for $name"
  }

  # a new instance under the old name, with the old connections
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [pin_net $inst $pin]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 913 "flops swapped for scan flops: $swapped"

# every clock gate takes scan_en as its test enable
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
}
