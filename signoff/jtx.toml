include = ["signoff/jtx.limits.toml", "signoff/feed.toml"]
design = "design.json"

[files]
synth = "build/flow/sites4/synth/jtx.v"
def = "build/flow/sites4/final/jtx.def"
gds = "build/flow/sites4/final/jtx.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/jtx.sdc"]
vars = { JTX_SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/jtx.sdc"]
vars = { JTX_SDC_MODE = "shift" }

# sram model for simulation
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "both resets are asynchronous at the ports and enter only reset synchronizers, rst_core_n also the bridge's core-in-reset status"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers, and the resets are held inactive by the tester"

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_level", "u_regs.acknowledge_level", "u_core_status.stage4"]
reason = "four-phase request and acknowledge levels, and the core-in-reset status into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address_held", "u_apb.data_held", "u_apb.write_held", "u_regs.response_value", "u_regs.response_refused"]
reason = "held fields, stable from before the request (or acknowledge) is raised until it falls"
