# trial of the metal-only change on the 1.2 GHz base: three sample bits of
# the output stage behind spare cells, with the function kept

# smp_data[25] behind the inverter pair inv0, inv1 of grid island g09_5,
# whose inv0 stands 3.3 um (cell origins) from the bit's output buffer output753
create eco_smp_data_25_n                      # inverted bit between the pair
create eco_smp_data_25                        # bit restored for the port buffer
connect spare_g09_5_inv0/A net719             # sample bit moves to inv0, off the tie-low
connect spare_g09_5_inv0/Y eco_smp_data_25_n  # first inversion
connect spare_g09_5_inv1/A eco_smp_data_25_n  # second inversion, off the tie-low
connect spare_g09_5_inv1/Y eco_smp_data_25    # pair's output keeps the bit's polarity
connect output753/A eco_smp_data_25           # port buffer moves behind the pair

# smp_data[14] behind the inverter pair inv0, inv1 of grid island g09_3,
# 11.5 um from output741
create eco_smp_data_14_n                      # inverted bit between the pair
create eco_smp_data_14                        # bit restored for the port buffer
connect spare_g09_3_inv0/A net707             # sample bit moves to inv0, off the tie-low
connect spare_g09_3_inv0/Y eco_smp_data_14_n  # first inversion
connect spare_g09_3_inv1/A eco_smp_data_14_n  # second inversion, off the tie-low
connect spare_g09_3_inv1/Y eco_smp_data_14    # pair's output keeps the bit's polarity
connect output741/A eco_smp_data_14           # port buffer moves behind the pair

# smp_data[23] behind the buffer of grid island g09_5, 6.2 um from output751
create eco_smp_data_23                        # buffered bit for the port buffer
connect spare_g09_5_buf0/A net717             # sample bit, off the tie-low
connect spare_g09_5_buf0/Y eco_smp_data_23    # spare buffer drives the new net
connect output751/A eco_smp_data_23           # port buffer moves behind the spare
