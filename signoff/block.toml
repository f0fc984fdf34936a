# The parts of the sign-off configuration that both speed grades share:
# the SRAM's simulation model, scan, crossings and the APB bits that no
# register uses. signoff/jtx.toml (1.0 GHz) and signoff/jtx_1g2.toml
# (1.2 GHz) include it beside their own limits.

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
reason = "in scan shift test_mode bypasses the reset synchronizers of both domains, and the resets are held inactive by the tester"

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_level", "u_regs.acknowledge_level", "u_core_status.stage4"]
reason = "four-phase request and acknowledge levels, and the core-in-reset status into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address_held", "u_apb.data_held", "u_apb.write_held", "u_regs.response_value", "u_regs.response_refused"]
reason = "held fields, stable from before the request (or acknowledge) is raised until it falls"

# apb bits that no register uses
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register is wider than 24 bits, so the top byte of read data is always 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, and the writable registers hold only bits 11:8 and 3:0 (4:0 with five sites)"
