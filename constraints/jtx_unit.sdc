# phasor generator alone, for its timing at the slow corner
create_clock -name clk_core -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Its inputs come from the loop's and the input's registers, and its outputs
# go to the rotator's phasor registers, so each side is given the
# clock-to-output and setup of an ASAP7 flop at the slow corner and a wire.
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay 100 -clock clk_core $inputs
set_output_delay 60 -clock clk_core [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 2 [all_outputs]
