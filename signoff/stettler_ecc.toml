include = "signoff/stettler_ecc.limits.toml"
design = "design.json"

# The top holds eight hardened partitions and is simulated with their RTL.
# Its constraint audits of each mode take up to about two and a half hours
# on the routed layout, past the 120 minutes that a patience of 2 allows.
patience = 4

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
from = ["u_mbist_ctrl.run_state*"]
reason = "MBIST run state, Gray coded so that every change moves one bit, a core reset included (assertion run_state_one_bit), and synchronized as one word in the APB registers and in the TAP, where the one-core-period bound on the crossing keeps each sample a state that the controller was in"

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
reason = "MBIST fail bits, written only while MBIST runs and kept through a core reset (assertion fail_only_while_running), and read by the TAP only while its synchronized run state reads done, at least a tck period after the last write"

# Scan, stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's two chains are stitched after the first global placement, and the partitions' chains are joined to the top's ports there"

# Bumps on the 50 um checkerboard, two feed points on the M9 straps under each
# The floorplan writes them into build/stettler_ecc/power_sources.toml, since
# they move with the die, and make signoff runs the sign-off command on a
# configuration that includes this file and that one.
