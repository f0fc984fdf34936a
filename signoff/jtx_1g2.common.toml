# The settings of the 1.2 GHz grade that its own run and its ECO trial share.
design = "designs/jtx_1g2.json"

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
