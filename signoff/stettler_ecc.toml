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

# Port budgets in the modes that the specification leaves open
# In shift every input register of a partition shifts its scan input, so no
# register reads the PHY and controller inputs. The tester drives them with
# the scan inputs against the group's edge, no sooner than 0.5 ns after it,
# and the outputs have the scan budget. The APB registers run on group 0's
# clock in shift and keep their functional budget. In capture the tester sets
# the APB pins with the scan inputs of the last shift frame and holds them
# through the capture window, which opens ten core edges later, and compares
# the APB outputs with the scan outputs of the unload that follows.
[[timing.port]]
name = ["phy_*", "ctl_*"]
modes = ["shift"]
input_ns = [0.5, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["apb_*"]
modes = ["capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

# APB inputs that no register reads
# The registers are word-addressed, apb_pprot is ignored, and CTRL and LOG_SEL
# hold bits 2:0 and 15:8 only, so the other write bits and byte lanes 3:2
# reach nothing.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]",
         "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
         "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "word addresses, apb_pprot ignored, and write bits 7:3 and 31:16 with byte lanes 3:2 unused by CTRL and LOG_SEL, as the interface specification states"

# Reset synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_chan*"]
reason = "each partition synchronizes core_rst_n itself, which its own sign-off checks as a reset crossing"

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
scheme = "other"
from = ["u_tap.mbist_start_request$*"]
modes = ["shift"]
reason = "in shift the second stage of the start request's synchronizer is a link of a scan chain, whose scan mux passes the chain instead of the first stage, and the TAP, which is not scanned, holds the request low while the chains shift"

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

# Bumps on the 50 um checkerboard, two feed points on the M9 straps under each.
# Generated by flow/stettler_ecc/pdn.tcl into build/stettler_ecc/power_sources.toml;
# copy it here again whenever the die changes.
[power]
sources.VDD = [
  ["M9", 40.268, 20.740],
  ["M9", 30.268, 20.740],
  ["M9", 40.268, 120.740],
  ["M9", 30.268, 120.740],
  ["M9", 90.268, 70.740],
  ["M9", 80.268, 70.740],
  ["M9", 140.268, 20.740],
  ["M9", 130.268, 20.740],
  ["M9", 140.268, 120.740],
  ["M9", 130.268, 120.740],
  ["M9", 190.268, 70.740],
  ["M9", 180.268, 70.740],
  ["M9", 240.268, 20.740],
  ["M9", 230.268, 20.740],
  ["M9", 240.268, 120.740],
  ["M9", 230.268, 120.740],
  ["M9", 290.268, 70.740],
  ["M9", 280.268, 70.740],
  ["M9", 340.268, 20.740],
  ["M9", 330.268, 20.740],
  ["M9", 340.268, 120.740],
  ["M9", 330.268, 120.740],
  ["M9", 390.268, 70.740],
  ["M9", 380.268, 70.740],
  ["M9", 440.268, 20.740],
  ["M9", 430.268, 20.740],
  ["M9", 440.268, 120.740],
  ["M9", 430.268, 120.740],
  ["M9", 490.268, 70.740],
  ["M9", 480.268, 70.740],
  ["M9", 540.268, 20.740],
  ["M9", 530.268, 20.740],
  ["M9", 540.268, 120.740],
  ["M9", 530.268, 120.740],
  ["M9", 590.268, 70.740],
  ["M9", 580.268, 70.740],
  ["M9", 640.268, 20.740],
  ["M9", 630.268, 20.740],
  ["M9", 640.268, 120.740],
  ["M9", 630.268, 120.740],
  ["M9", 690.268, 70.740],
  ["M9", 680.268, 70.740],
  ["M9", 740.268, 20.740],
  ["M9", 730.268, 20.740],
  ["M9", 740.268, 120.740],
  ["M9", 730.268, 120.740],
  ["M9", 790.268, 70.740],
  ["M9", 780.268, 70.740],
  ["M9", 840.268, 20.740],
  ["M9", 830.268, 20.740],
  ["M9", 840.268, 120.740],
  ["M9", 830.268, 120.740],
  ["M9", 890.268, 70.740],
  ["M9", 880.268, 70.740],
  ["M9", 940.268, 20.740],
  ["M9", 930.268, 20.740],
  ["M9", 940.268, 120.740],
  ["M9", 930.268, 120.740],
  ["M9", 990.268, 70.740],
  ["M9", 980.268, 70.740],
  ["M9", 1040.268, 20.740],
  ["M9", 1030.268, 20.740],
  ["M9", 1040.268, 120.740],
  ["M9", 1030.268, 120.740],
  ["M9", 1090.268, 70.740],
  ["M9", 1080.268, 70.740],
  ["M9", 1140.268, 20.740],
  ["M9", 1130.268, 20.740],
  ["M9", 1140.268, 120.740],
  ["M9", 1130.268, 120.740],
]
sources.VSS = [
  ["M9", 35.268, 70.740],
  ["M9", 25.268, 70.740],
  ["M9", 85.268, 20.740],
  ["M9", 75.268, 20.740],
  ["M9", 85.268, 120.740],
  ["M9", 75.268, 120.740],
  ["M9", 135.268, 70.740],
  ["M9", 125.268, 70.740],
  ["M9", 185.268, 20.740],
  ["M9", 175.268, 20.740],
  ["M9", 185.268, 120.740],
  ["M9", 175.268, 120.740],
  ["M9", 235.268, 70.740],
  ["M9", 225.268, 70.740],
  ["M9", 285.268, 20.740],
  ["M9", 275.268, 20.740],
  ["M9", 285.268, 120.740],
  ["M9", 275.268, 120.740],
  ["M9", 335.268, 70.740],
  ["M9", 325.268, 70.740],
  ["M9", 385.268, 20.740],
  ["M9", 375.268, 20.740],
  ["M9", 385.268, 120.740],
  ["M9", 375.268, 120.740],
  ["M9", 435.268, 70.740],
  ["M9", 425.268, 70.740],
  ["M9", 485.268, 20.740],
  ["M9", 475.268, 20.740],
  ["M9", 485.268, 120.740],
  ["M9", 475.268, 120.740],
  ["M9", 535.268, 70.740],
  ["M9", 525.268, 70.740],
  ["M9", 585.268, 20.740],
  ["M9", 575.268, 20.740],
  ["M9", 585.268, 120.740],
  ["M9", 575.268, 120.740],
  ["M9", 635.268, 70.740],
  ["M9", 625.268, 70.740],
  ["M9", 685.268, 20.740],
  ["M9", 675.268, 20.740],
  ["M9", 685.268, 120.740],
  ["M9", 675.268, 120.740],
  ["M9", 735.268, 70.740],
  ["M9", 725.268, 70.740],
  ["M9", 785.268, 20.740],
  ["M9", 775.268, 20.740],
  ["M9", 785.268, 120.740],
  ["M9", 775.268, 120.740],
  ["M9", 835.268, 70.740],
  ["M9", 825.268, 70.740],
  ["M9", 885.268, 20.740],
  ["M9", 875.268, 20.740],
  ["M9", 885.268, 120.740],
  ["M9", 875.268, 120.740],
  ["M9", 935.268, 70.740],
  ["M9", 925.268, 70.740],
  ["M9", 985.268, 20.740],
  ["M9", 975.268, 20.740],
  ["M9", 985.268, 120.740],
  ["M9", 975.268, 120.740],
  ["M9", 1035.268, 70.740],
  ["M9", 1025.268, 70.740],
  ["M9", 1085.268, 20.740],
  ["M9", 1075.268, 20.740],
  ["M9", 1085.268, 120.740],
  ["M9", 1075.268, 120.740],
  ["M9", 1135.268, 70.740],
  ["M9", 1125.268, 70.740],
]
