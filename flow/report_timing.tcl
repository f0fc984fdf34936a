# timing of a saved stage at both corners, with placement parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
estimate_parasitics -placement

puts "timing of $::env(STAGE_DB)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
foreach scene {slow fast} {
  puts "scene $scene, setup"
  report_checks -path_delay max -scene $scene -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}
puts "scene fast, hold"
report_checks -path_delay min -scene fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scene slow -group_path_count 2 -fields {slew cap fanout} -digits 1
