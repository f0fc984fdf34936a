# One unit of the RTL synthesized alone and timed at the slow corner:
# UNIT, SDC_FILE, RTL_FILES, SITES, JTX_DEFINES, PLATFORM_DIR, UNIT_OUT, THREADS.
set out $::env(UNIT_OUT)
file mkdir $out

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] {
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

set defines {}
if {[info exists ::env(JTX_DEFINES)]} {
  foreach name $::env(JTX_DEFINES) { lappend defines -define $name }
}
# SITES only for a unit that declares it
set parameters {}
foreach file $::env(RTL_FILES) {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp "module\\s+$::env(UNIT)\\s*#\\s*\\(\[^;\]*parameter\\s+SITES" $text]} {
    set parameters [list -parameter SITES=$::env(SITES)]
  }
}
read_rtl -top $::env(UNIT) {*}$parameters {*}$defines {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]
read_sdc $::env(SDC_FILE)

set_thread_count $::env(THREADS)
synthesize
write_netlist -flat $out/$::env(UNIT).v

report_design_area
report_checks -path_count 3
report_checks -group_path_count 20 -format end
