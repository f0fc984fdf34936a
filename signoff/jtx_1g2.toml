# The speed grade jtx_1g2: the block at 1.2 GHz (833 ps) with the added
# stages of its define, in the 1.0 GHz block's outline and pins. Its supply
# feed points are those of the 1.0 GHz block, whose grid it shares; make
# feed-check GRADE=jtx_1g2 compares them with its routed layout.
include = ["signoff/jtx_1g2.limits.toml", "signoff/feed.toml", "signoff/block.toml", "signoff/jtx_1g2.common.toml"]

[files]
synth = "build/flow/jtx_1g2/synth/jtx.v"
def = "build/flow/jtx_1g2/final/jtx.def"
gds = "build/flow/jtx_1g2/final/jtx.gds"
