# Top layout settings

# Clock tree
# The bound leaves the rest of the 100 ps core skew target to routing and to the
# partitions' own insertion, which their views give only as a single figure.
set clock_estimate_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 50
set clock_layers M4-M7

# Slew at the partitions' clock pins, at which their views' insertion is read
set partition_clock_slew 30.0

# Delay strings that balance the groups ahead of their gates
# The strings are LVT like the tree below the gates, so that they shrink from
# SS to FF as the trunks and the partitions' own trees do. With RVT strings
# group 0's eleven cells made the groups that are balanced at SS drift apart
# at FF, which put the partitions 60 ps behind the top's registers and
# missed hold on their inputs by 18 ps at FF.
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_guess 20.0
set clock_delay_step 30.0

# Partitions' clock ahead of the top's registers
# The partitions' port budgets allow their clock pin, plus their own mean
# insertion, to lead the top's registers by up to 25 ps, and never to lag
# them. The tree aims at the middle of that window, so that half a string
# cell either way keeps inside it.
set partition_clock_lead 12.5

# Repair after the tree
# Hold repair may take the kit's delay cells, which the flow bars otherwise.
# They give about three times a BUFx2's delay for less area, which keeps the
# hold cells on the ring hops between groups under the 8% target.
set cts_setup_margin 10
set cts_hold_margin 5
set hold_area_limit 0.08
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set signal_layers M2-M7
set global_route_adjustment 0.25
set global_route_iterations 100
set route_setup_margin 5
set route_hold_margin 5
set detailed_route_iterations 64
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO on the routed top
# The trim swaps shift string cells to RVT of the same size, about a third
# of a cell's delay at SS. Only the stagger reads these strings, at SS, so
# their drift to FF does not matter. The top's own scan inputs take one delay
# cell more, because the chip times them from the group's mean register, a
# partition register that leads the top's own by up to 120 ps at FF.
set shift_trim_master BUFx4_ASAP7_75t_R
set shift_trim_rounds 2
set scan_input_delay_cell HB3xp67_ASAP7_75t_R
