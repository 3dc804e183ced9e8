# Top shift mode

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name pclk -period 4000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]

# Group clocks
# Gate g passes core cycle g of every five, so each group clock has a rising
# edge every 5000 ps, one core period after the group before it. The delay
# steps and muxes behind the gates carry them on to the partitions.
create_generated_clock -name shift_g0 -source [get_ports core_clk] -master_clock core_clk \
  -edges {1 2 11} [get_pins u_stagger.u_gate_g0*/GCLK]
create_generated_clock -name shift_g1 -source [get_ports core_clk] -master_clock core_clk \
  -edges {3 4 13} [get_pins u_stagger.u_gate_g1*/GCLK]
create_generated_clock -name shift_g2 -source [get_ports core_clk] -master_clock core_clk \
  -edges {5 6 15} [get_pins u_stagger.u_gate_g2*/GCLK]
create_generated_clock -name shift_g3 -source [get_ports core_clk] -master_clock core_clk \
  -edges {7 8 17} [get_pins u_stagger.u_gate_g3*/GCLK]
set core_clocks {core_clk shift_g0 shift_g1 shift_g2 shift_g3}

# Select test mode with the chains shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Cut the pclk leg of the APB clock mux
# Case analysis on test_mode selects group 0's clock, but the timer's clock
# search still sees pclk through the mux, so the leg is cut as well.
set_disable_timing -from A1 -to Y [get_cells u_pclk_mux]

# Cut the bypass legs of the group clock muxes
# The stagger holds each delay select high through shift, so the bypass legs
# carry no clock here.
set_disable_timing -from A1 -to Y [get_cells {u_stagger.u_mux_g1 u_stagger.u_mux_g2 u_stagger.u_mux_g3}]

source [file join [file dirname [info script]] common.sdc]

# APB ports
# In shift the APB registers run on group 0's clock.
set apb_outside [at_mean_arrival shift_g0]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 1800 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 1800 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, each chain against its group's clock
# Chains 4k to 4k + 3 belong to partition k, in group k / 2. Chains 32 and 33
# are the top's own, in groups 0 and 1.
foreach group {0 1 2 3} {
  set group_outside($group) [at_mean_arrival shift_g$group]
}
for {set chain 0} {$chain < 34} {incr chain} {
  set group [expr {$chain < 32 ? $chain / 8 : $chain - 32}]
  set_input_delay {*}$group_outside($group) -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$group_outside($group) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$group_outside($group) -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$group_outside($group) -min 0 [get_ports "scan_out\[$chain\]"]
}

# Phase marker, a register on group 0's clock
set_output_delay {*}$group_outside(0) -max 2000 [get_ports scan_phase]
set_output_delay {*}$group_outside(0) -min 0 [get_ports scan_phase]
