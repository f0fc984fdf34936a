# libraries of one corner
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
source [file join [file dirname [info script]] read_libraries.tcl]

# routed design
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)

# constraints, with the tree as built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# timing view
write_timing_model -library_name jtx_$corner -cell_name jtx $::env(VIEWS_DIR)/jtx_$corner.lib

# abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/jtx.lef
}
