# libraries of one process corner ($process: SS, TT or FF), and the SRAM's
# unless macro_liberty is 0
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                  OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
                  SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
if {![info exists macro_liberty] || $macro_liberty} {
  read_liberty $lib_dir/fakeram_256x128.lib
}
