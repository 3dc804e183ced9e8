# Top final report

source $::env(FLOW_DIR)/stettler_ecc/corners.tcl
source $::env(FLOW_DIR)/stettler_ecc/settings.tcl
source $::env(FLOW_DIR)/stettler_ecc/stagger.tcl
source $::env(FLOW_DIR)/stettler_ecc/clocks.tcl
source $::env(FLOW_DIR)/stettler_ecc/ports.tcl
source $::env(FLOW_DIR)/common/stage_checks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(RESULTS)/reports
file mkdir $reports

# check the layout before anything is written
check_placement
stagger_check_cells
check_macros_legal
check_supplies 1
save_stage final

# Time the global routes' wires at both corners
# The router's own extraction priced the trunks' tapered wires at a tenth of
# what sign-off's extraction finds, so the stage times them as routed globally.
estimate_parasitics -global_routing
set summary [open $reports/final_summary.rpt w]
foreach corner {SS FF} {
  puts $summary [format "stettler_ecc final %s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" $corner \
                   [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
                   [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
puts $summary [join [port_slack_lines "stettler_ecc final ports"] \n]

# Time shift and capture, and the shift gaps at SS
read_test_modes -global_routing
foreach scene {shift_SS shift_FF capture_SS capture_FF} {
  puts $summary [format "stettler_ecc final %s setup WNS %8.1f ps, hold WNS %8.1f ps" $scene \
                   [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set insertion [partition_insertion $::env(CHANNEL_VIEW_SS) $partition_clock_slew]
dict for {group gap} [measure_shift_gaps $insertion "final shift"] {
  puts $summary [format "stettler_ecc final shift gap from group %d %.1f ps at registers, %.1f ps with SRAM taps" \
                   $group {*}$gap]
}
report_checks -path_delay max -group_path_count 5 -format end -corner SS > $reports/final_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded -corner SS >> $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -corner FF > $reports/final_hold.rpt
report_checks -path_delay min -format full_clock_expanded -corner FF >> $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# count the top's own cells, fill and taps aside
# Hold cells are those that repair named hold.
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts $summary [format "stettler_ecc final cells %d, cell area %.0f um2" $cells $area]
puts $summary [format "stettler_ecc final hold cells %d, %.1f um2, %.2f%% of cell area" \
                 $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]

# sum the signal wire length
set length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
    incr length [$wire getLength]
  }
}
puts $summary [format "stettler_ecc final signal wire %.0f um" [expr {$length / double($dbu)}]]
close $summary
