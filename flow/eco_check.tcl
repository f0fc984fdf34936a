# routed result of the ECO: opens and design rules, then its netlist
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(ECO_DEF)
set_thread_count $::env(THREADS)

# the router's own check of opens, dead ends and rings sets wiring_faults
source $::env(ECO_WIRING_TCL)
drt::check_drc -output_file $::env(ECO_DRC_REPORT)
set report [open $::env(ECO_DRC_REPORT)]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report

set status 0
if {$wiring_faults > 0} {
  puts "FAIL eco wiring: $wiring_faults opens, dead ends or rings"
  set status 1
} else {
  puts "PASS eco wiring: no opens, dead ends or rings"
}
if {$violations > 0} {
  puts "FAIL eco drc: $violations violations, listed in $::env(ECO_DRC_REPORT)"
  set status 1
} else {
  puts "PASS eco drc: no violations"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_NETLIST)

# the equivalence check holds scan_en at 0, so its netlist has no scan outputs
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ECO_EQUIV_NETLIST)
exit $status
