# trial of the metal-only change on the 1.0 GHz base: three sample bits of
# the output stage behind spare cells, with the function kept

# smp_data[4] behind the inverter pair inv0, inv1 of the output island, 5.7 um
# (cell origins) from the bit's output buffer output762
create eco_smp_data_4_n                       # inverted bit between the pair
create eco_smp_data_4                         # bit restored for the port buffer
connect spare_output_inv0/A net728            # sample bit moves to inv0, off the tie-low
connect spare_output_inv0/Y eco_smp_data_4_n  # first inversion
connect spare_output_inv1/A eco_smp_data_4_n  # second inversion, off the tie-low
connect spare_output_inv1/Y eco_smp_data_4    # pair's output keeps the bit's polarity
connect output762/A eco_smp_data_4            # port buffer moves behind the pair

# smp_data[3] behind the inverter pair inv0, inv1 of grid island g09_3, 5.1 um
# from output761
create eco_smp_data_3_n                       # inverted bit between the pair
create eco_smp_data_3                         # bit restored for the port buffer
connect spare_g09_3_inv0/A net727             # sample bit moves to inv0, off the tie-low
connect spare_g09_3_inv0/Y eco_smp_data_3_n   # first inversion
connect spare_g09_3_inv1/A eco_smp_data_3_n   # second inversion, off the tie-low
connect spare_g09_3_inv1/Y eco_smp_data_3     # pair's output keeps the bit's polarity
connect output761/A eco_smp_data_3            # port buffer moves behind the pair

# smp_data[30] behind the buffer of grid island g09_4, 4.2 um from output759
create eco_smp_data_30                        # buffered bit for the port buffer
connect spare_g09_4_buf0/A net725             # sample bit, off the tie-low
connect spare_g09_4_buf0/Y eco_smp_data_30    # spare buffer drives the new net
connect output759/A eco_smp_data_30           # port buffer moves behind the spare
