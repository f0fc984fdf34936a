# one unit of the core alone, for its timing at the slow corner, at the
# speed grade's period (JTX_CORE_PERIOD in ps, 1000 unless set)
if {[info exists ::env(JTX_CORE_PERIOD)]} {
  set unit_period $::env(JTX_CORE_PERIOD)
} else {
  set unit_period 1000
}
create_clock -name clk_core -period $unit_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The units' inputs come from registers of other units and their outputs go
# to registers (for the phasor generator: from the loop's and the input's
# registers to the rotator's phasor registers), so each side is given the
# clock-to-output and setup of an ASAP7 flop at the slow corner and a wire.
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay 100 -clock clk_core $inputs
set_output_delay 60 -clock clk_core [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 2 [all_outputs]
