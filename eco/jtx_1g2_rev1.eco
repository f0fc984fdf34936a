# metal revision 1 on the 1.2 GHz base: VEC_DROPS counts no drop before the
# first symbol or slot start after a core reset, and INFO[7:4] reads 1
#
# The cells come from grid island g01_3 (36.0, 87.2), the island nearest
# the input unit's valid, symbol and slot registers (24.5, 91) that the new
# logic reads; the unit's own island lies at (79.3, 99.9), 55 um from them.
# The island is far from the SRAM channel between sites 1 and 2, whose
# supply drop has the least margin in this grade.
#
#   restart       = ~restart_n                          muxinv
#   start_or_seen = seen_start | (valid_in & restart)   muxao
#   seen_start_d  = ~(rst_n & start_or_seen)            nand0
#   seen_start    = QN of dff0, so rst_n & start_or_seen one cycle later
#   vec_drop      = drop & start_or_seen                nand1, inv1

# restart from the unit's own ~(sym_in | slot_in) beside it (_03251_)
create eco_restart
connect spare_g01_3_muxinv/A _03251_
connect spare_g01_3_muxinv/Y eco_restart

# seen_start, set by a valid vector with a start (_03260_ is valid_in)
create eco_start_or_seen
create eco_seen_start
connect spare_g01_3_muxao/A1 _03260_
connect spare_g01_3_muxao/A2 eco_restart
connect spare_g01_3_muxao/B1 eco_seen_start
# B2 joins B1: left on the tie-high, its via would stand at the end of
# B1's new M2 and break the end-of-line keep-out
connect spare_g01_3_muxao/B2 eco_seen_start
connect spare_g01_3_muxao/Y eco_start_or_seen

# cleared by the core reset (site[3].u_lane._01156_, a three-load branch of
# the synchronized reset's tree beside the island, low active)
create eco_seen_start_d
connect spare_g01_3_nand0/A site[3].u_lane._01156_
connect spare_g01_3_nand0/B eco_start_or_seen
connect spare_g01_3_nand0/Y eco_seen_start_d

# The flop takes clknet_leaf_43_clk_core, a leaf of the ungated clk_core
# tree 9 um from the island: a leaf behind u_input_gate (enable lyr_valid
# | rst) would miss the cycle after a start vector. Its 13 other sinks are
# internal registers (bank flags of sites 0 and 1, a counter bit, a site
# enable and the last core reset stage) with at least 16.2 ps of hold at FF
# in the base, against the block's worst 11.1. The nearer leaf 45 was left
# out, since it clocks the port register of lyr_valid.
connect spare_g01_3_dff0/CLK clknet_leaf_43_clk_core
connect spare_g01_3_dff0/D eco_seen_start_d
connect spare_g01_3_dff0/QN eco_seen_start

# the drop event into VEC_DROPS (net4991, read by the counter alone) is
# gated before the counter
create eco_vec_drop_n
create eco_vec_drop
connect spare_g01_3_nand1/A net4991
connect spare_g01_3_nand1/B eco_start_or_seen
connect spare_g01_3_nand1/Y eco_vec_drop_n
connect spare_g01_3_inv1/A eco_vec_drop_n
connect spare_g01_3_inv1/Y eco_vec_drop
connect _23868_/B eco_vec_drop
connect _23872_/A1 eco_vec_drop

# INFO[7:4] = 1
revision 0 1
