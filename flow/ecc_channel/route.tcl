# Partition routing

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ecc_channel/settings.tcl
set results $::env(RESULTS)

# Return the total overflow from a global route's log
proc global_route_overflow {log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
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

# Route globally, judging congestion first
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
tee -variable route_log [list global_route -congestion_report_file $results/route_congestion.rpt -allow_congestion -verbose]
set overflow [global_route_overflow $route_log]
puts "global route: overflow $overflow"
if {$overflow > 0} {
  error "global route: $overflow gcells overflow, see $results/route_congestion.rpt"
}

# Repair on the global routes
estimate_parasitics -global_routing
puts "global route timing before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $route_setup_margin
# Repair hold with the two largest delay cells alone
set_dont_use $hold_barred_cells
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0
set_dont_use $hold_delay_cells
unset_dont_use $hold_barred_cells
detailed_placement
check_placement -verbose

# Route the repaired cells
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "global route timing after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Route in detail
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $detailed_route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
save_stage route_detailed

# Repair on extracted wires, where the tool has a step for it
flow_hook after_detailed_route

# Fill every free site, then join the fill to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the routes with the router's own checker
drt::check_drc -output_file $results/route_check.rpt
set markers [route_markers $results/route_check.rpt]
puts "route check: $markers markers"
if {$markers > 0} {
  error "route check: $markers markers, see $results/route_check.rpt"
}

save_stage route
