include = "signoff/stettler_ecc.limits.toml"
design = "design.json"

# The top holds eight hardened partitions and is simulated with their RTL.
patience = 2

[files]
synth = "build/stettler_ecc/synth.v"
def = "build/stettler_ecc/final.def"
gds = "build/stettler_ecc/final.gds"

# Modes, func first as the main one
[[mode]]
name = "func"
sdc = ["constraints/stettler_ecc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stettler_ecc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/stettler_ecc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/stettler_ecc/mbist.sdc"]

# Hardened partition, placed eight times
[[macro]]
name = "ecc_channel"
lef = "build/ecc_channel/views/ecc_channel.lef"
gds = "build/ecc_channel/final.gds"
lib = { slow = "build/ecc_channel/views/ecc_channel_SS.lib", typical = "build/ecc_channel/views/ecc_channel_TT.lib", fast = "build/ecc_channel/views/ecc_channel_FF.lib" }

# SRAM macros inside the partitions, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "core_rst_n and presetn assert asynchronously and are released through two-stage reset synchronizers in their own domains, and core_rst_n also feeds the core-in-reset flag of the APB side through one"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the core and APB reset synchronizers so that the tester drives the resets directly, and it changes them only while the capture clocks are stopped"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "trst_n asserts asynchronously and is released through the TAP's own reset synchronizer, which test_mode never bypasses"

# Scan enable into the stagger
[[crossing]]
scheme = "synchroniser"
from = ["scan_en"]
reason = "scan_en is an outside pin, synchronized on the free-running core clock before the stagger acts on it"

# APB request to the core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request$*"]
reason = "four-phase request from the APB side, synchronized in the core side's handshake receiver"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_*"]
reason = "request fields held by the APB side from before the request rises until the acknowledge returns"

# Core acknowledge and response to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core_port.u_receiver.acknowledge$*"]
reason = "four-phase acknowledge from the core side, synchronized in the APB registers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core_port.response_*"]
reason = "response held by the core side from before the acknowledge rises until the request falls"

# MBIST state to APB and TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.running$*", "u_mbist_ctrl.done$*"]
reason = "MBIST running and done levels, synchronized separately in the APB registers and in the TAP"

# TAP start request to the core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_request$*"]
reason = "four-phase MBIST start request from the TAP, synchronized in the MBIST controller's handshake receiver"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.u_receiver.acknowledge$*"]
reason = "four-phase acknowledge of the MBIST start, synchronized in the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fail*"]
reason = "MBIST fail bits, stable while done is set and read by the TAP only while its synchronized copy of done is set"

# Scan, stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's two chains are stitched after the first global placement, and the partitions' chains are joined to the top's ports there"
