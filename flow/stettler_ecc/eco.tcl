# Top ECO on the routed database

source $::env(FLOW_DIR)/stettler_ecc/corners.tcl
source $::env(FLOW_DIR)/stettler_ecc/settings.tcl
source $::env(FLOW_DIR)/stettler_ecc/stagger.tcl
source $::env(FLOW_DIR)/stettler_ecc/clocks.tcl
source $::env(FLOW_DIR)/common/stage_checks.tcl
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set route_args [list -droute_end_iter $detailed_route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
read_test_modes -placement
set insertion [partition_insertion $::env(CHANNEL_VIEW_SS) $partition_clock_slew]

# Delay the top's own scan inputs by one cell
# Only inputs whose chains start in the top are taken. The partitions' scan
# inputs meet the chip's timing at the partitions' own registers. The placed
# cells are locked, so that only the new cells move, and the wires of the
# nets that change are routed again.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -start_incremental
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}
set changed_nets {}
foreach port [$block getBTerms] {
  if {![string match {scan_in\[*} [$port getName]]} {
    continue
  }

  # follow the input through its buffers to the first other cell
  set net [$port getNet]
  set loads [input_pins $net]
  set net_loads $loads
  while {[llength $net_loads] == 1} {
    set cell [[lindex $net_loads 0] getInst]
    if {![regexp {^(HB[1-4]xp67|BUFx[0-9]+f?)_} [[$cell getMaster] getName]]} {
      break
    }
    set net_loads [input_pins [[$cell findITerm Y] getNet]]
  }
  if {[llength $net_loads] == 0 || [lsearch -exact [lmap iterm $net_loads {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} {
    continue
  }
  insert_buffer -buffer_cell $scan_input_delay_cell \
    -load_pins [get_pins [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]] \
    -buffer_name eco_scan_delay -net_name eco_scan_delay
  lappend changed_nets $net [[lindex $loads 0] getNet]
}
puts "eco: [expr {[llength $changed_nets] / 2}] top scan inputs delayed by $scan_input_delay_cell"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/eco_drc.rpt {*}$route_args -verbose 1
filler_placement $filler_cells
global_connect

# Trim the shift strings on extracted wires
read_extracted_wires $results/eco_extracted.spef
trim_shift_strings $insertion $clock_delay_buffer $shift_trim_master $shift_trim_rounds

# Check the layout and save it
check_placement
stagger_check_cells
check_supplies 1
drt::check_drc -output_file $reports/eco_check.rpt
set file [open $reports/eco_check.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco check: $markers markers"
foreach scene {SS FF shift_SS shift_FF capture_SS capture_FF} {
  puts [format "eco %s: setup WNS %.1f ps, hold WNS %.1f ps" $scene \
          [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
save_stage eco
