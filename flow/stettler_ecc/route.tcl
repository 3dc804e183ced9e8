# Top routing

source $::env(FLOW_DIR)/stettler_ecc/corners.tcl
source $::env(FLOW_DIR)/stettler_ecc/settings.tcl
source $::env(FLOW_DIR)/stettler_ecc/stagger.tcl
source $::env(FLOW_DIR)/stettler_ecc/clocks.tcl
source $::env(FLOW_DIR)/common/stage_checks.tcl
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# Return the total overflow from a global route's log
proc global_route_overflow {log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/} $log -> overflow]} {
    error "global route: no overflow total in the log"
  }
  return $overflow
}

# Count the markers in a route check report
proc route_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Report setup and hold of every scene under a label
proc report_corners {label} {
  foreach scene {SS FF shift_SS shift_FF capture_SS capture_FF} {
    puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# Route globally, judging congestion first
# Signals stop at M7. M8 and M9 carry only the supply mesh.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
tee -variable route_log [list global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $global_route_iterations]
set overflow [global_route_overflow $route_log]
puts "global route: overflow $overflow"
if {$overflow > 0} {
  error "global route: $overflow gcells overflow, see $reports/route_congestion.rpt"
}

# Balance the groups again on the global routes
# The tree was balanced on placement wires, and the routes move the groups
# apart by up to 110 ps, and the partitions of groups 0 and 1 from the
# registers beside them by up to 60 ps, which hold repair on the ring hops
# between the groups would pay for. The partitions are aligned first, then the
# groups.
estimate_parasitics -global_routing
read_test_modes -global_routing
report_corners "global route before repair"
set insertion [partition_insertion $::env(CHANNEL_VIEW_SS) $partition_clock_slew]
set inside [dict create SS [lindex $insertion 1] \
              FF [lindex [partition_insertion $::env(CHANNEL_VIEW_FF) $partition_clock_slew] 1]]
set string_master [[ord::get_db] findMaster $clock_delay_buffer]
clock_data_arcs cut
set cell_steps [string_steps u_stagger.clock_string_g0 $clock_delay_step]
clock_data_arcs restore
puts [format "clock align: %.1f ps a string cell at SS, %.1f ps at FF" [dict get $cell_steps SS] [dict get $cell_steps FF]]
foreach group {0 1} {
  align_partitions $group $inside $string_master $cell_steps
}
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
rebalance_groups $inside $string_master $clock_delay_step
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Set the shift strings again on the global routes
# The groups moved by the rebalance, and the routes shift the gaps by up to
# 60 ps from what the placement wires gave.
global_route -start_incremental
tune_shift_strings $insertion $string_master 1 -global_routing
detailed_placement

# Repair on the global routes, the clock tree and the port wires kept
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0
set_dont_use $hold_delay_cells
detailed_placement
check_placement
stagger_check_cells

# Route the changed and repaired cells
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_corners "global route after repair"
save_stage global_route

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $detailed_route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# Align and balance the groups again on extracted wires
# The global routes read the trunks to the partitions of groups 1 to 3 up to
# 70 ps later than sign-off's extraction. The top's registers of groups 0 and
# 1 were then 46 ps apart at sign-off, and the register nearest their mean,
# which the port budgets count from, fell into either cluster from one mode
# to the next. Each round routes the changed strings in place, and a second
# round corrects what the first one's routes moved.
set route_args [list -droute_end_iter $detailed_route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
read_extracted_wires $results/route_extracted.spef
foreach round {1 2} {
  clock_data_arcs cut
  set cell_steps [string_steps u_stagger.clock_string_g0 $clock_delay_step]
  clock_data_arcs restore
  puts [format "clock realign round %d: %.1f ps a string cell at SS, %.1f ps at FF" $round \
          [dict get $cell_steps SS] [dict get $cell_steps FF]]
  global_route -start_incremental
  set realigned 0
  foreach group {0 1} {
    incr realigned [realign_partitions $group $inside $string_master $cell_steps]
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  if {$realigned > 0} {
    detailed_route -output_drc $reports/route_align_drc.rpt {*}$route_args -verbose 1
    read_extracted_wires $results/route_extracted.spef
  }
  global_route -start_incremental
  set rebalanced [rebalance_groups $inside $string_master [dict get $cell_steps SS]]
  detailed_placement
  global_route -end_incremental -allow_congestion
  if {$rebalanced > 0} {
    detailed_route -output_drc $reports/route_balance_drc.rpt {*}$route_args -verbose 1
    read_extracted_wires $results/route_extracted.spef
  }
  if {$realigned == 0 && $rebalanced == 0} {
    break
  }
}
report_group_arrivals {core_clk core_clk core_clk core_clk} SS $insertion "route balanced"

# Repair on extracted wires, where the tool has a step for it
flow_hook after_detailed_route

# Set the shift strings once more on extracted wires
# The stagger is judged on extracted wires, which moved the gaps by up to
# 60 ps from the global routes, most of all the wrap from group 3 to group 0.
# The changed strings are routed again in place.
read_extracted_wires $results/route_extracted.spef
global_route -start_incremental
tune_shift_strings $insertion $string_master 1 none
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/route_eco_drc.rpt {*}$route_args -verbose 1
read_extracted_wires $results/route_extracted.spef
measure_shift_gaps $insertion "shift strings routed"
report_group_arrivals {core_clk core_clk core_clk core_clk} SS $insertion "route final"

# Fill every free site, then join the fill to the supplies
filler_placement $filler_cells
global_connect
check_placement
stagger_check_cells
check_supplies 1

# Check the routes with the router's own checker
# Markers do not stop the flow here, because sign-off's routing check judges
# the final layout again and fails on any. They are counted into the summary.
drt::check_drc -output_file $reports/route_check.rpt
set markers [route_markers $reports/route_check.rpt]
puts "route check: $markers markers"
set summary [open $reports/route_summary.rpt w]
puts $summary "stettler_ecc route overflow $overflow, router markers $markers"
close $summary
save_stage route
