# Top constraints for every mode

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks $core_clocks]
set_clock_uncertainty -setup 100 [get_clocks pclk]
set_clock_uncertainty -setup 400 [get_clocks tck]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load of every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tap_outside [at_mean_arrival tck]

# TAP ports
# tap_tdo leaves a falling-edge register and is taken at the next rising edge.
set_input_delay {*}$tap_outside -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tap_tdo]

# Mode pins
# test_mode and scan_en are held by case analysis in every mode.
set_input_delay {*}$core_outside -max 2000 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en}]

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$core_outside 0 [get_ports presetn]
set_input_delay {*}$tap_outside 0 [get_ports trst_n]

# Bound the raw resets to one APB period
# They reach only reset synchronizers in func and mbist. In test modes
# core_rst_n passes the synchronizers and reaches every register, across the
# strip and through each partition's own reset fanout, but the tester holds
# it still from the rise of scan_en to the end of the capture window, and the
# scan load then sets every register.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n presetn trst_n}] 4000

# Drop the hold checks of the raw resets because they have no fixed timing
# against any clock.
set_false_path -hold -from [get_ports {core_rst_n presetn trst_n}]

# APB and core crossings
# Requests, acknowledges and status pass two-stage synchronizers, and the data
# beside them is held until the synchronized handshake has been seen. One core
# period keeps the bits of each word within a cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks $core_clocks] 1000
set_max_delay -ignore_clock_latency -from [get_clocks $core_clocks] -to [get_clocks pclk] 1000

# Drop the hold checks of the APB crossings because the clocks are asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks $core_clocks]
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks pclk]

# TAP and core crossings
# The MBIST start request and the status bits are synchronized, and the fail
# bits are read only while the synchronized done flag is set. The bound is the
# same as for APB.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $core_clocks] 1000
set_max_delay -ignore_clock_latency -from [get_clocks $core_clocks] -to [get_clocks tck] 1000

# Drop the hold checks of the TAP crossings because the clocks are asynchronous.
set_false_path -hold -from [get_clocks tck] -to [get_clocks $core_clocks]
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks tck]

# Group scan enables
# Scan flops appear only once the layout swaps them in, so the window is set
# only where they exist. The partitions time their own enable spread in shift.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops] > 0} {
  set group_enables [get_cells u_stagger.scan_enable_group*]
  set enable_loads [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

  # Give the group scan enables five core periods. The stagger switches an
  # enable only with every group gate closed at the edge before the switch,
  # at the switch and at the four edges after it, which the assertions
  # quiet_switch and quiet_settle in shift_stagger check in every bench run.
  set_multicycle_path -setup -start 5 -from $group_enables -to $enable_loads

  # Check hold against the group edge two core periods before the switch,
  # the last one that can pass before the closed edges.
  set_multicycle_path -hold -start 6 -from $group_enables -to $enable_loads
}

