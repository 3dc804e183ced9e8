# Partition constraints for every mode

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their views are typical only
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drive and load of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Clock offset from the top
# The top's tree holds this partition's clock pin, plus its mean insertion,
# between 25 ps ahead of the top's own registers and level with them, at SS
# and at FF. A partition that runs early sees data from the top late, so the
# input budgets take the 25 ps for setup, and it sends data early, so the
# outputs take it for hold. The other two cases gain from the offset.
set clock_offset 25

# PHY ports
# The top wires these ports straight to its own, over a few um of M5 (under
# 10 ps at SS with derate). The top's clock reaches this partition over about
# 0.6 ns of tree that shares nothing with the top register the budgets count
# from, so 5% OCV on both sides costs about 70 ps. 350 + 10 + 70 = 430 ps,
# and 455 ps for the inputs with the offset.
set phy_inputs [get_ports -filter "direction == input" phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$outside -max [expr {430 + $clock_offset}] $phy_inputs
set_output_delay {*}$outside -max 430 $phy_outputs
set_output_delay {*}$outside -min [expr {-$clock_offset}] $phy_outputs

# Controller ports
# The same allowances on the top's 500 ps give 580 ps, and 605 ps for the
# inputs.
set controller_inputs [get_ports -filter "direction == input" ctl_*]
set controller_outputs [get_ports -filter "direction == output" ctl_*]
set_input_delay {*}$outside -max [expr {580 + $clock_offset}] $controller_inputs
set_output_delay {*}$outside -max 580 $controller_outputs
set_output_delay {*}$outside -min [expr {-$clock_offset}] $controller_outputs

# Early data at the PHY and controller inputs
# The top times these inputs from a register on another branch of its tree,
# so 5% OCV on both branches works against hold here. Hold binds at FF, where
# the top's tree is about 450 ps to each side, which gives 45 ps. Earlier
# layouts took 70 ps, the SS figure, for the data inputs as well. At FF that
# padded them with delay cells of three times the delay at SS, which took the
# setup that the clock offset needs and 8.5% of cell area in hold cells,
# while the top kept more than 26 ps of hold at every such input.
set_input_delay {*}$outside -min -45 [concat $phy_inputs $controller_inputs]

# Ring ports
# A hop runs from a register in one partition to a register in its neighbour
# over a channel of at most 10 um. Neighbours skew by about 30 ps, and those in
# different stagger groups, and u_chan0 against the top's counter bank, hang
# on different branches below the group gates, which costs up to about 60 ps
# of OCV more. The two partitions' clock offsets may differ by the whole
# 25 ps. With period T = 1000, setup uncertainty U = 30, channel wire W = 10,
# skew S = 90 and offset O = 25, a budget D outside each pin leaves T - U - D
# inside, and the hop fits when 2 (T - U - D) + W + S + O <= T - U. That
# gives D = 547.5, and 555 ps keeps 7.5 ps in hand, so each side has 415 ps
# inside. Hold on the hop is left to the top's timing, which sees both ends.
# chan_id is tied at the top and takes the same budget.
set ring_inputs [get_ports {cmd_in_* rsp_in_* chan_id*}]
set ring_outputs [get_ports {cmd_out_* rsp_out_*}]
set_input_delay {*}$outside -max 555 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 555 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Scan and test pins
# The mode file sets scan_budget. test_mode is held by case analysis in every
# mode, so its delay only completes the port set.
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Reset
set_input_delay {*}$outside 0 [get_ports core_rst_n]

# Bound the raw reset to the top's 2 ns less the 800 ps of repeated wire
# along the strip to the farthest partition. It reaches only the reset
# synchronizer in func and mbist, and in test modes, where it bypasses the
# synchronizer, the tester holds it steady from before shift to the end of
# the capture window.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1200

# Drop the hold check on the raw reset because it has no fixed timing against
# the clock. Its release is resynchronized, or comes from the tester between
# capture windows.
set_false_path -hold -from [get_ports core_rst_n]
