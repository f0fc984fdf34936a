# power grid of the floorplan: each supply net in one piece from its pins
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)

set failures 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "FAIL power grid $net_name: $message"
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
puts "grid check: PASS"
