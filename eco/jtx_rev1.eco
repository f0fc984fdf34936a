# metal revision 1 on the 1.0 GHz base: VEC_DROPS counts no drop before the
# first symbol or slot start after a core reset, and INFO[7:4] reads 1
#
# The cells come from grid island g02_4 (61.0, 112.3), the island nearest
# the input unit's valid, symbol and slot registers (55, 100) that the new
# logic reads; the unit's own island lies at the west edge beside the data
# registers (15.6, 110.2), 60 um further from them.
#
#   start_or_seen = seen_start | (valid_in & restart)   muxao
#   seen_start_d  = ~(rst_n & start_or_seen)            nand0
#   seen_start    = QN of dff0, so rst_n & start_or_seen one cycle later
#   vec_drop      = drop & start_or_seen                nand1, inv1

# seen_start, set by a valid vector with a start (net1131 is valid_in,
# net2557 is restart = sym_in | slot_in)
create eco_start_or_seen
create eco_seen_start
connect spare_g02_4_muxao/A1 net1131
connect spare_g02_4_muxao/A2 net2557
connect spare_g02_4_muxao/B1 eco_seen_start
# B2 joins B1: left on the tie-high, its via would stand at the end of
# B1's new M2 and break the end-of-line keep-out
connect spare_g02_4_muxao/B2 eco_seen_start
connect spare_g02_4_muxao/Y eco_start_or_seen

# cleared by the core reset (net3974, a two-load branch of the synchronized
# reset's tree beside the island, low active)
create eco_seen_start_d
connect spare_g02_4_nand0/A net3974
connect spare_g02_4_nand0/B eco_start_or_seen
connect spare_g02_4_nand0/Y eco_seen_start_d

# The flop takes clknet_leaf_119_clk_core, a leaf of the ungated clk_core
# tree 10 um from the island: a leaf behind u_input_gate (enable lyr_valid
# | rst) would miss the cycle after a start vector. Its 11 other sinks are
# internal registers (lane cycle counters, bank and rotator flags) with at
# least 21.4 ps of hold at FF in the base, against the block's worst 12.7.
connect spare_g02_4_dff0/CLK clknet_leaf_119_clk_core
connect spare_g02_4_dff0/D eco_seen_start_d
connect spare_g02_4_dff0/QN eco_seen_start

# the drop event into VEC_DROPS (net5397 with net1131 at the counter's two
# gates) is gated before the counter alone
create eco_vec_drop_n
create eco_vec_drop
connect spare_g02_4_nand1/A net5397
connect spare_g02_4_nand1/B eco_start_or_seen
connect spare_g02_4_nand1/Y eco_vec_drop_n
connect spare_g02_4_inv1/A eco_vec_drop_n
connect spare_g02_4_inv1/Y eco_vec_drop
connect _23081_/B eco_vec_drop
connect _23086_/A2 eco_vec_drop

# INFO[7:4] = 1
revision 0 1
