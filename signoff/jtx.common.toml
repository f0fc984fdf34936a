# The settings of the 1.0 GHz block that its own run and its ECO trial share.
design = "design.json"

# modes, at the 1.0 GHz period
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
command = "make reset-check"
says = "RESET CHECK FAIL"
