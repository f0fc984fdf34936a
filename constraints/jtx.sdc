# mode: func or shift from sign-off, flow for layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(JTX_SDC_MODE)]} {
  set mode $::env(JTX_SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "jtx.sdc: unknown mode $mode"
}

# clk_core
# The speed grade sets the functional period in ps (JTX_CORE_PERIOD): 1000
# for jtx, 833 for jtx_1g2. Scan shift runs at 100 MHz in every grade.
if {[info exists ::env(JTX_CORE_PERIOD)]} {
  set functional_period $::env(JTX_CORE_PERIOD)
} else {
  set functional_period 1000
}
if {![string is integer -strict $functional_period] || $functional_period <= 0} {
  error "jtx.sdc: JTX_CORE_PERIOD must be a period in whole ps, not $functional_period"
}
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $functional_period
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_apb
set apb_period 10000
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup 30 [get_clocks clk_apb]
set_clock_uncertainty -hold 10 [get_clocks clk_apb]

# test controls
# Held in each sign-off mode. The flow leaves both free, so that placement and
# repair see the functional and the shift paths together.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drive and load
# JTX_SDC_DRIVERS=0 leaves the driving cell out for the block's timing views,
# because the model writer would add the clock port's driver to every arc.
if {![info exists ::env(JTX_SDC_DRIVERS)] || $::env(JTX_SDC_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has one typical view only, so its arcs get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival clk_apb]

# layer input
set layer_ports [get_ports {lyr_valid lyr_data[*] lyr_sym_start lyr_slot_start}]
set_input_delay {*}$core_edge -max 400 $layer_ports
set_input_delay {*}$core_edge -min 0 $layer_ports

# weight load
set weight_ports [get_ports {wgt_valid wgt_data[*] wgt_site[*] wgt_bank wgt_group[*] wgt_port}]
set_input_delay {*}$core_edge -max 550 $weight_ports
set_input_delay {*}$core_edge -min 0 $weight_ports

# pilot errors
set pilot_ports [get_ports {plt_valid plt_site[*] plt_phase_err[*] plt_time_err[*]}]
set_input_delay {*}$core_edge -max 500 $pilot_ports
set_input_delay {*}$core_edge -min 0 $pilot_ports

# samples
set sample_ports [get_ports {smp_valid smp_data[*] smp_site[*] smp_port smp_sym_start smp_slot_start}]
set_output_delay {*}$core_edge -max 450 $sample_ports
set_output_delay {*}$core_edge -min 0 $sample_ports

# pass-through
set uplink_in [get_ports {ul_in_valid ul_in_data[*]}]
set_input_delay {*}$core_edge -max 500 $uplink_in
set_input_delay {*}$core_edge -min 0 $uplink_in
set uplink_out [get_ports {ul_out_valid ul_out_data[*]}]
set_output_delay {*}$core_edge -max 450 $uplink_out
set_output_delay {*}$core_edge -min 0 $uplink_out

# apb
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_edge -max 4000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# scan chains
# The shift budget is 2 ns of the 10 ns shift clock. At the functional period
# the chains get the same share of their clock's period, 200 ps on clk_core
# and 2 ns on clk_apb, taken to the picosecond below (166 ps at 833 ps).
# Chain 0 holds the clk_apb flops, since the stitch takes the domains in the
# order of their clock names; the other chains are on clk_core.
set chain_count [llength [get_ports {scan_in[*]}]]
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in [get_ports {scan_in[0]}]
set apb_scan_out [get_ports {scan_out[0]}]
if {$mode eq "shift"} {
  set scan_budget 2000
} else {
  set scan_budget [expr {$core_period / 5}]
}
set_input_delay {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 2000 $apb_scan_in
set_input_delay {*}$apb_edge -min 0 $apb_scan_in
set_output_delay {*}$apb_edge -max 2000 $apb_scan_out
set_output_delay {*}$apb_edge -min 0 $apb_scan_out

# resets
# Both resets are asynchronous at the ports, so each is bounded for recovery
# at its synchronizers, and its hold side is left to them. In func the bound
# is one clk_core period. In shift, and in the flow that leaves test_mode
# free, the bypass carries rst_core_n to every register, so it gets the
# 10 ns of the shift clock.
if {$mode eq "func"} {
  set reset_bound $core_period
} else {
  set reset_bound 10000
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# crossings
# Request, acknowledge and reset status pass through two-stage synchronizers,
# and the held APB fields and read data are stable by the time the far side
# samples them. Each direction is bounded to one clk_core period, so the
# skew between the bits of a field stays well inside a synchronizer's delay.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
