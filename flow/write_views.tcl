# DEF of a saved stage for sign-off, and its netlist for the equivalence check
read_db $::env(DB_FILE)
write_def $::env(VIEW_BASE).def

# The check holds scan_en at 0, so the scan outputs are left out of the
# netlist, and so are the taps, fill and decap cells.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_BASE).v
