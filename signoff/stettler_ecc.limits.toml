# Stettler-ECC top: eight hardened channel partitions and the top logic
kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own; ceiling at twice that
cells = 28000

# top share of the 3% static drop at 1.25x workload power (2.1875%),
# scaled to the 1.0x workload power at which the drop is computed; each
# partition takes 0.65%, so the levels add to 2.4% at 1.0x
[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# shift: four staggered 200 MHz group clocks generated from core_clk
[[timing.clock]]
name = ["shift_g*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.400]

# PHY, DFI-style, south edge
[[timing.port]]
name = ["phy_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# memory controller, valid/ready, north edge
[[timing.port]]
name = ["ctl_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# APB4
[[timing.port]]
name = ["apb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# IEEE 1149.1 TAP
[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# scan chains and scan enable
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drive and load of every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_pc_transfers_per_cycle"
min = 0.99

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_write_latency_cycles"
max = 4

# outline at RTL freeze: eight partitions in one row, about nine times as
# wide as tall, and about 1% for the reshape's grid snapping
[[goal]]
figure = "die_area_um2"
max = 167000
