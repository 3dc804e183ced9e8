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

# Stop the core clock at the group gates
# In shift a gate passes one core edge in five, which its group clock already
# describes, so the core clock's own edges reach only the stagger registers.
set gate_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_stagger.u_gate_g*/GCLK]] -filter "direction == input"]
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] $gate_loads

# Select test mode with the chains shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the core reset inactive
# The tester holds core_rst_n high from the rise of scan_en to the end of the
# capture window, so no shift edge sees it move. In test mode the partitions'
# reset synchronizers are bypassed, and the raw reset would otherwise reach
# each partition's wr_ready gate and output ports against the scan budget.
set_case_analysis 1 [get_ports core_rst_n]

# Cut the pclk leg of the APB clock mux
# Case analysis on test_mode selects group 0's clock, but the timer's clock
# search still sees pclk through the mux, so the leg is cut as well.
set_disable_timing -from A1 -to Y [get_cells u_pclk_mux]

# Cut the bypass legs of the group clock muxes
# The stagger holds each delay select high through shift, so the bypass legs
# carry no clock here.
set_disable_timing -from A1 -to Y [get_cells {u_stagger.u_mux_g1 u_stagger.u_mux_g2 u_stagger.u_mux_g3}]

source [file join [file dirname [info script]] common.sdc]

# Reference of each partition's ports
# Each group counts from the register nearest its mean arrival, like the core
# clock in func. Where the partitions are timed by their views, no register
# of the top runs on groups 2 and 3, so their partitions count from their own
# clock pin instead, ahead of their registers by the insertion that the view
# gives. The setup budgets and the hold budgets of the outputs then add that
# insertion, the largest of the corners loaded. Before the tree every group
# counts from its ideal edge.
foreach group {0 1 2 3} {
  set group_outside($group) [at_mean_arrival shift_g$group]
}
with_output_to_variable latency_report {report_clock_latency -include_internal_latency -clock shift_g2}
set register_insertions [lmap {line taps registers} [regexp -all -inline -line {^\s*([0-9.]+)\s+([0-9.]+)\s+internal clock latency} $latency_report] {set registers}]
set register_insertion [tcl::mathfunc::max 0 {*}$register_insertions]
for {set channel 0} {$channel < 8} {incr channel} {
  set group [expr {$channel / 2}]
  if {[lsearch -exact $group_outside($group) -reference_pin] >= 0 || ![info exists ::clock_tree_built]} {
    set channel_outside($channel) $group_outside($group)
    set channel_insertion($channel) 0
  } else {
    set channel_outside($channel) [list -clock shift_g$group -reference_pin [get_pins u_chan$channel/core_clk]]
    set channel_insertion($channel) $register_insertion
  }
}

# PHY and controller ports, each channel against its group's clock
# The top adds no register here, so these pass straight to the partitions.
# In shift every input register of a partition shifts its scan input and no
# register reads these inputs. The tester drives them with the scan inputs,
# but no sooner than 500 ps after the group's edge, and the outputs have the
# scan budget.
for {set channel 0} {$channel < 8} {incr channel} {
  set inputs [get_ports -filter "direction == input" [list phy_c${channel}_* ctl_c${channel}_*]]
  set outputs [get_ports -filter "direction == output" [list phy_c${channel}_* ctl_c${channel}_*]]
  set_input_delay {*}$channel_outside($channel) -max [expr {2000 + $channel_insertion($channel)}] $inputs
  set_input_delay {*}$channel_outside($channel) -min 500 $inputs
  set_output_delay {*}$channel_outside($channel) -max 2000 $outputs
  set_output_delay {*}$channel_outside($channel) -min [expr {-$channel_insertion($channel)}] $outputs
}

# APB ports
# In shift the APB registers run on group 0's clock.
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$group_outside(0) -max 1800 $apb_inputs
set_input_delay {*}$group_outside(0) -min 0 $apb_inputs
set_output_delay {*}$group_outside(0) -max 1800 $apb_outputs
set_output_delay {*}$group_outside(0) -min 0 $apb_outputs

# Scan ports, each chain against its group's clock
# Chains 4k to 4k + 3 belong to partition k, in group k / 2. Chains 32 and 33
# are the top's own, in groups 0 and 1. The chain inputs keep their hold
# budget at the partition's clock pin, ahead of its registers.
for {set chain 0} {$chain < 34} {incr chain} {
  if {$chain < 32} {
    set outside $channel_outside([expr {$chain / 4}])
    set insertion_here $channel_insertion([expr {$chain / 4}])
  } else {
    set outside $group_outside([expr {$chain - 32}])
    set insertion_here 0
  }
  set_input_delay {*}$outside -max [expr {2000 + $insertion_here}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min [expr {-$insertion_here}] [get_ports "scan_out\[$chain\]"]
}

# Phase marker, a register on group 0's clock
set_output_delay {*}$group_outside(0) -max 2000 [get_ports scan_phase]
set_output_delay {*}$group_outside(0) -min 0 [get_ports scan_phase]
