# read by the layout program with DB_FILE, BAD_DB and FAULT set; prints the
# line that the placed-design check must fail with after EXPECT
read_db $::env(DB_FILE)
set block [ord::get_db_block]

proc pattern {text} {
  regsub -all {[][\\.^$*+?(){}|]} $text {\\&}
}

switch $::env(FAULT) {
  clock_tied {
    # an input register's clock moved onto an island's tie-low net, as a
    # spare flop's clock is
    set register ""
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match u_input.* $name] && ![regexp {[][\\]} $name]
          && [regexp {^SDFH} [[$inst getMaster] getName]]} {
        set register $inst
        break
      }
    }
    if {$register eq ""} { error "no register of u_input found" }
    set tie [$block findNet spare_g05_3_lo]
    if {$tie eq "NULL"} { error "no net spare_g05_3_lo" }
    set clock [$register findITerm CLK]
    $clock disconnect
    $clock connect $tie
    puts "EXPECT ^FAIL timing setup: [pattern [$register getName]/CLK]\$"
  }
  spare_missing {
    set spare [$block findInst spare_g05_3_dff0]
    if {$spare eq "NULL"} { error "no spare flop spare_g05_3_dff0" }
    odb::dbInst_destroy $spare
    puts "EXPECT ^FAIL spare flops: 50 of 51 as planned \\(spare_g05_3_dff0 missing\\)"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(BAD_DB)
