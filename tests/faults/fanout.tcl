# openroad -exit tests/faults/fanout.tcl, with DEF_FILE, PLATFORM_DIR, BAD_DEF and LOADS set
set failures 0
source [file dirname [info script]]/../../scripts/check_lib.tcl
read_layout $::env(PLATFORM_DIR) $::env(DEF_FILE)
set block [ord::get_db_block]
set loads $::env(LOADS)

proc plain_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(BUF|INV|CKINV|HB\d)} [[[$iterm getInst] getMaster] getName]]} { return "" }
    lappend pins $iterm
  }
  return $pins
}

# a lane register whose output reaches its loads without buffers
set register ""
foreach inst [$block getInsts] {
  if {![regexp {^site\\\[0\\\]\.u_lane\.g_sum\\\[0\\\]\.stage2_sum} [$inst getName]]} continue
  set net [[$inst findITerm QN] getNet]
  set pins [plain_loads $net]
  if {[llength $pins] > 0 && [llength $pins] < $loads} {
    set register $inst
    break
  }
}
if {$register eq ""} { error "no register found to load" }

# input pins of logic cells elsewhere, moved onto its output net
set needed [expr {$loads - [llength $pins]}]
set moved 0
foreach inst [$block getInsts] {
  if {$moved == $needed} break
  if {![regexp {^(AND|OR|XOR|XNOR|NAND|NOR)} [[$inst getMaster] getName]]} continue
  set iterm [lindex [lmap pin [$inst getITerms] { if {![$pin isInputSignal]} continue; set pin }] 0]
  if {[$iterm getNet] eq $net} continue
  $iterm disconnect
  $iterm connect $net
  incr moved
}
if {$moved != $needed} { error "only $moved pins moved" }
puts "REGISTER [string map {\\ {}} [$register getName]]"
write_def $::env(BAD_DEF)
