# openroad -exit tests/faults/scan_chain.tcl, with NETLIST, PLATFORM_DIR, BAD_NETLIST, CHAIN and POSITION set
set failures 0
source [file dirname [info script]]/../../scripts/check_lib.tcl
read_views $::env(PLATFORM_DIR)
read_verilog $::env(NETLIST)
link_design jtx
set block [ord::get_db_block]

# the scan input that a net reaches through buffers and inverters
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    if {[regexp {^(BUF|INV|CKINV|HB\d)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [next_scan_input [$output getNet]]
          if {$found ne ""} { return $found }
        }
      }
    }
  }
  return ""
}

# scan inputs of the chain in order
set inputs {}
set net [[$block findBTerm "scan_in\[$::env(CHAIN)\]"] getNet]
while {[set scan_input [next_scan_input $net]] ne ""} {
  lappend inputs $scan_input
  set net [[[$scan_input getInst] findITerm QN] getNet]
}

# the flop at POSITION (from 1) takes the scan input of the flop before it,
# so that one flop drops out of the chain
set position $::env(POSITION)
if {[llength $inputs] < $position} { error "chain $::env(CHAIN) has [llength $inputs] flops" }
set skipped [lindex $inputs [expr {$position - 2}]]
set moved [lindex $inputs [expr {$position - 1}]]
$moved disconnect
$moved connect [$skipped getNet]
puts "CHAIN [llength $inputs] [[$moved getInst] getName] [[$skipped getNet] getName]"
write_verilog $::env(BAD_NETLIST)
