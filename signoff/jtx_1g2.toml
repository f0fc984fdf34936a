# The speed grade jtx_1g2: the block at 1.2 GHz (833 ps) with the added
# stages of its define, in the 1.0 GHz block's outline and pins. Its supply
# feed points are those of the 1.0 GHz block, whose grid it shares; make
# feed-check GRADE=jtx_1g2 compares them with its routed layout.
include = ["signoff/jtx_1g2.limits.toml", "signoff/feed.toml", "signoff/block.toml"]
design = "designs/jtx_1g2.json"

[files]
synth = "build/flow/jtx_1g2/synth/jtx.v"
def = "build/flow/jtx_1g2/final/jtx.def"
gds = "build/flow/jtx_1g2/final/jtx.gds"

# modes, at the 1.2 GHz period
[[mode]]
name = "func"
sdc = ["constraints/jtx.sdc"]
vars = { JTX_SDC_MODE = "func", JTX_CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/jtx.sdc"]
vars = { JTX_SDC_MODE = "shift", JTX_CORE_PERIOD = "833" }

# own checks, each shown failing on a bad input
[[fault]]
patch = "tests/faults/bank_active_no_reset.patch"
command = "make reset-check GRADE=jtx_1g2"
says = "RESET CHECK FAIL"
