# Stettler-ECC partition: one HBM4 channel, two pseudo-channels
kind = "block"
kit = "asap7"

# planned 26,000 cells; ceiling at twice that
cells = 52000

# partition share of the 3% static drop at 1.25x workload power (0.8125%),
# scaled to the 1.0x workload power at which the drop is computed; the top
# takes 1.75%, so the levels add to 2.4% at 1.0x
[limits]
ir_drop_pct = 0.65

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock: the stagger group's 200 MHz shift clock in shift mode
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# one write accepted or one read returned per pseudo-channel per cycle
[[goal]]
figure = "bench_pc_transfers_per_cycle"
min = 0.99

# PHY port to corrected data
[[goal]]
figure = "bench_max_read_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_write_latency_cycles"
max = 4

# outline at RTL freeze: 53.0% routed utilization, within two points of the
# 52% target, and about 1% for the reshape's grid snapping
[[goal]]
figure = "die_area_um2"
max = 17800
