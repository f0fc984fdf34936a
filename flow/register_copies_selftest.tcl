# The copy stage on a first placement, told to leave the heaviest register
# alone: it must stop on that register.
read_db $::env(DB_FILE)
global_placement -skip_io -density 0.62

if {[catch {source $::env(FLOW_DIR)/register_copies.tcl} message]} {
  set report [open $::env(REPORTS_DIR)/register_copies.rpt]
  set text [read $report]
  close $report
  if {[string match "*FLW-0931*" $message] && [regexp {\mskipped u_rotator\.load_busy} $text]
      && [regexp {after: 1 of} $text]} {
    puts "PASS register-copies-selftest: the stage fails on a register left over the limit ($message)"
    exit 0
  }
  puts "FAIL register-copies-selftest: the stage stopped for another reason: $message"
  exit 1
}
puts "FAIL register-copies-selftest: the stage passed with u_rotator.load_busy left alone"
exit 1
