# Metal revision 1 on the 1.0 GHz base: the patched RTL, bench and model (make
# rev1-source), their synthesis (make rev1-synth) and the layout of the
# change list eco/jtx_rev1.eco on the checked base (make eco ECO=jtx_rev1).
# Named as its grade, so that the locked limits of that name apply.
name = "jtx"
include = ["signoff/jtx.limits.toml", "signoff/feed.toml", "signoff/block.toml"]
design = "eco/rev1/jtx.json"

# modes, at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/jtx.sdc"]
vars = { JTX_SDC_MODE = "func", JTX_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/jtx.sdc"]
vars = { JTX_SDC_MODE = "shift", JTX_CORE_PERIOD = "1000" }

# own checks, each shown failing on a bad input
[[fault]]
patch = "tests/faults/bank_active_no_reset.patch"
command = "make rev1-reset-check GRADE=jtx"
says = "RESET CHECK FAIL"

[files]
synth = "build/flow/sites4/rev1/synth/jtx.v"
def = "build/flow/sites4/eco/jtx_rev1/jtx.def"
gds = "build/flow/sites4/eco/jtx_rev1/jtx.gds"

[frozen]
start = "build/flow/sites4/final/jtx.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M8", "M9"]
except = ["eco_*", "_12098_", "_13848_"]
reason = "a metal-only change: cells, their places and the fill, M1 and the supply layers M8 and M9 stay those of the base whose digest is committed, and the function changes, so logic is not kept. The nets eco_* are driven by spare outputs, which have no via in the base, and each takes one new VIA12 inside the output pin's M1. Revision bit 0 moves its read-mux input from the tie-low u_metal_rev.bit0_lo (_12098_, left with its driver alone and without wire or VIA12) to the tie-high u_metal_rev.bit0_hi (_13848_, whose output takes a new VIA12). So V1 changes on these nets, and the drawn M1 does not"

# the base's cells stay as they are
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
