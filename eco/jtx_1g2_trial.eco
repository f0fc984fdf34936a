# trial of the metal-only change on the 1.2 GHz base: three sample bits of
# the output stage behind spare cells, with the function kept

# smp_data[12] behind the output island's buffer
create eco_smp_data_12
connect spare_output_buf0/A net705
connect output739/A eco_smp_data_12
connect spare_output_buf0/Y eco_smp_data_12

# smp_data[20] behind an inverter pair of the grid island g09_4
# inv0 is left alone: its input via lies one site from the tie-low's output
# via on the same M2 track, and the two could not stay apart once on two nets.
create eco_smp_data_20_n
create eco_smp_data_20
connect spare_g09_4_inv1/A net714
connect spare_g09_4_inv1/Y eco_smp_data_20_n
connect spare_g09_4_muxinv/A eco_smp_data_20_n
connect spare_g09_4_muxinv/Y eco_smp_data_20
connect output748/A eco_smp_data_20

# smp_data[11] behind the buffer of the grid island g09_3
create eco_smp_data_11
connect spare_g09_3_buf0/A net704
connect output738/A eco_smp_data_11
connect spare_g09_3_buf0/Y eco_smp_data_11
