set out $::env(SYNTH_OUT)
file mkdir $out

# libraries: slow corner of every flavour, LVT first for the units, SRAM last
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] {
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# Besides the platform's weak cells, DFFHQx4 is barred because it has no
# scan twin, and SLVT because it comes only from timing repair in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# the speed grade's defines, none for jtx
set defines {}
if {[info exists ::env(JTX_DEFINES)]} {
  foreach name $::env(JTX_DEFINES) { lappend defines -define $name }
}
read_rtl -top jtx -parameter SITES=$::env(SITES) -parameter CHAINS=$::env(CHAINS) {*}$defines {*}$::env(RTL_FILES)

# registers stay as written, for the sign-off check that pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Lanes and banks keep their borders, so that their cells keep the instance
# path in their names and the floorplan can find them.
set_keep_hierarchy jtx_lane jtx_bank

link_design
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates] == 0} {
  error "no instantiated clock gates found"
}
set_dont_touch $clock_gates

# the reset bypass selects stay as instantiated, so that no raw reset path
# appears through a restructured mux
set bypass_cells [get_cells -hierarchical -filter {ref_name =~ AO22x1*}]
if {[llength $bypass_cells] == 0} {
  error "no reset bypass cells found"
}
set_dont_touch $bypass_cells

# the metal revision's tie pairs stay, and so does the read logic behind
# them, since a constant folded away leaves a metal change nothing to rewire
set revision_cells [get_cells -hierarchical -filter {ref_name =~ TIE*}]
if {[llength $revision_cells] != 8} {
  error "found [llength $revision_cells] metal revision tie cells, not 8"
}
set_dont_touch $revision_cells

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

set_thread_count $::env(THREADS)
synthesize -stages $out/stages
write_netlist -flat -paths $out/jtx.v

report_cell_usage
report_design_area
report_checks -path_count 5
