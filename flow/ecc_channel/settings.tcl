# Partition layout settings

# Outline
# The core holds the 17,340 um2 that the synthesis at capture depth 9 needs
# for 52% routed utilization (3,891 um2 of cells, 434 um2 more for the scan
# flops, 12% growth to routing, 182 um2 of taps and 3,990 um2 of macros). It
# is wider than tall, so that eight partitions in a row with the top's west
# band and channels come to a top nine times as wide as tall.
set core_width 137.700
set core_height 126.360
set core_margin 0.540
set utilization_target 0.52
set placed_utilization_range {0.45 0.52}

# Register bands along the south and north edges
set south_band 20.0
set north_band 20.0

# Macros and their keep-outs
set macro_halo 2.0
set sram_stack_gap 2.0
set sram_corner_size 10.0
set sram_corner_density 50
set retry_data_master fakeram7_64x256
set retry_check_master fakeram7_64x28
set log_master fakeram_256x64
set pseudo_channel_patterns {0 {^g_pc\W+0\W} 1 {^g_pc\W+1\W}}

# Pins
set phy_pin_layer M5
set controller_pin_layer M5
set side_pin_layer M4
set edge_pin_margin 1.0
set side_pin_gap 2.0

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set m6_band_fraction [expr {1.0 / 3.0}]

# Power grid
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set supply_pin_layer M6
set m5_strap_offsets {0.3 3.0}

# Scan
set scan_chain_count 4
set scan_flop_masters {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
set scan_excluded_instances {*reset_sync*}
set scan_first_stage_instances {*first_stage*}
set scan_balance_limit 0.10

# Placement
set placement_density 0.60
set port_buffer_cell BUFx2_ASAP7_75t_R
set scan_enable_buffer_cell HB4xp67_ASAP7_75t_R

# Clock tree
# The SRAMs are clocked about 25 ps ahead of the registers. With their data
# paths that covers the macros' 50 ps hold at the address and data pins
# without hold strings. A larger lead takes as much from every stagger gap,
# because a partition SRAM is its group's earliest clock edge.
set clock_estimate_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
set sram_clock_lead 25.0
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_buffer_sizes {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_tap_delay_guess 40.0
set sram_tap_tries 40

# Repair after the tree
# Hold repair uses the delay cells and no buffers. At FF HB4 gives 42 ps for
# 0.102 um2 and BUFx2 21 ps for 0.073 um2, and most hold cells sit on the PHY
# and controller inputs, which take data 70 ps early. With buffers too, hold
# cells took 8.8% of cell area. The margin after the tree is 5 ps, since
# repair on the routes adds its own.
set cts_setup_margin 10
set cts_hold_margin 5
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_barred_cells {BUF*_ASAP7_75t_*}

# Routing and repair on routes
# M2 to M5 keep a smaller reserve than the stock 20%. On the square outline
# their only overflow was one to three tracks at the p0 data SRAM's pin-side
# corner on the south band, where the replay data leaves the macro for the
# PHY registers, and detailed routing closed it with no marker. The wider
# outline ran one M3 gcell over in the halo beside that corner with a 10%
# reserve, and with M3 at 5% single gcells of M4 and M2 over in the north third,
# whose horizontal routes have only M2 and M4 under the M6 band. M2 is 22%
# in use and M3 and M4 36%, so M2 keeps 15%, M3 5% and M4 10%.
set global_route_adjustments {M2-M6 0.15 M3 0.05 M4 0.10 M5 0.10}
set route_setup_margin 5
# Repair on the global routes keeps 5 ps of hold. Detailed routing then takes
# up to 12 ps from the early PHY inputs at FF, which the repair on extracted
# wires after detailed routing wins back. A 10 ps margin there took the hold
# cells from 8.5% to 8.8% of cell area on the wider outline.
set route_hold_margin 5
set detailed_route_iterations 64
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
