# trial of the metal-only change on the 1.0 GHz base: three sample bits of
# the output stage behind spare cells, with the function kept

# smp_data[23] behind the output island's buffer
create eco_smp_data_23
connect spare_output_buf0/A net717
connect output751/A eco_smp_data_23
connect spare_output_buf0/Y eco_smp_data_23

# smp_data[20] behind an inverter pair of the output island
# inv0 is left alone: its input via lies one site from the tie-low's output
# via on the same M2 track, and the two could not stay apart once on two nets.
create eco_smp_data_20_n
create eco_smp_data_20
connect spare_output_inv1/A net714
connect spare_output_inv1/Y eco_smp_data_20_n
connect spare_output_muxinv/A eco_smp_data_20_n
connect spare_output_muxinv/Y eco_smp_data_20
connect output748/A eco_smp_data_20

# smp_data[0] behind the buffer of the neighbouring grid island g09_3
create eco_smp_data_0
connect spare_g09_3_buf0/A net702
connect output736/A eco_smp_data_0
connect spare_g09_3_buf0/Y eco_smp_data_0
