# The revision edit of metal revision 1 alone (INFO[7:4] from 0 to 1) on
# the base of jtx, through the ECO stage and the frozen check ahead of the
# functional change list; only the frozen check is run on it.
name = "jtx"
include = ["signoff/jtx.limits.toml", "signoff/feed.toml", "signoff/block.toml", "signoff/jtx.common.toml"]

[files]
synth = "build/flow/sites4/synth/jtx.v"
def = "build/flow/sites4/eco/rev1_revision/jtx.def"
gds = "build/flow/sites4/eco/rev1_revision/jtx.gds"

[frozen]
start = "build/flow/sites4/final/jtx.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M8", "M9"]
except = ["_12098_", "_13848_"]
reason = "a metal-only change that sets revision bit 0: cells, their places and the fill, M1 and the supply layers M8 and M9 stay those of the base whose digest is committed. The read-mux input of bit 0 moves from the tie-low u_metal_rev.bit0_lo (_12098_, which keeps its driver alone and loses its wire and VIA12) to the tie-high u_metal_rev.bit0_hi (_13848_, whose output pin takes a new VIA12 inside its M1), so V1 changes on these two nets and the drawn M1 does not"
