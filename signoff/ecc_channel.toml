include = "signoff/ecc_channel.limits.toml"
design = "designs/ecc_channel.json"

# The build folder can be named on the command line (-D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/ecc_channel/synth.v"
def = "$build/ecc_channel/final.def"
gds = "$build/ecc_channel/final.gds"

# Modes, func first as the main one
[[mode]]
name = "func"
sdc = ["constraints/ecc_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecc_channel/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ecc_channel/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ecc_channel/mbist.sdc"]

# Port budgets, derived from the top's in the constraints
# The PHY and controller inputs take data 45 ps early, for the top's OCV
# between clock branches at FF.
# Inputs take 25 ps more for setup and outputs 25 ps for hold, the offset
# that the top's tree allows this partition's clock against its registers.
[[timing.port]]
name = ["phy_*"]
input_ns = [-0.045, 0.455]
output_ns = [-0.025, 0.43]

[[timing.port]]
name = ["ctl_*"]
input_ns = [-0.045, 0.605]
output_ns = [-0.025, 0.58]

[[timing.port]]
name = ["cmd_*", "rsp_*", "chan_id"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

# Outside shift the chain ends carry no data and take the ring's budget.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAM macros, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "core_rst_n asserts asynchronously and is released through the partition's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer so that the tester drives the reset directly, and it changes only while the capture clocks are stopped"

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
