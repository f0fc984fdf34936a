# libraries of one corner
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                  OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
                  SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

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
