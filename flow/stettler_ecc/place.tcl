# Top placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/stettler_ecc/stagger.tcl

set reports $::env(RESULTS)/reports
file mkdir $reports

# Most free rows lie in the channels and the east margin, so a moderate target
# keeps the top logic together in the west band.
set density 0.65

# place by wire length for the stitching
global_placement -density $density

# stitch the top's own chains by location
# Chains 32 and 33 serve the flops on the scan enable of group 0 and group 1.
# Each is walked in 10 um columns from west to east, up one column and down the next.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {10.0 * $dbu}]
foreach group {0 1} partition {u_chan0 u_chan2} {
  set enable [[[$block findInst $partition] findITerm scan_en] getNet]
  set flops {}
  foreach iterm [$enable getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
      lassign [$inst getLocation] x y
      set column [expr {int($x / $column_width)}]
      lappend flops [list $inst $column [expr {$column % 2 ? -$y : $y}]]
    }
  }
  set chain [lmap flop [lsort -integer -index 1 [lsort -real -index 2 $flops]] {lindex $flop 0}]

  # never end a chain on the first stage of a synchronizer
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  set index [expr {32 + $group}]

  # Put the chain between its input port and the output gate
  # The RTL passes scan_in straight to the gate that holds scan_out low outside
  # shift, so the chain's last flop takes over the gate's input and the port
  # stays behind the gate.
  set in_net [scan_port_net scan_in\[$index\]]
  set gate_inputs [lsearch -all -inline -not [lmap iterm [$in_net getITerms] \
    {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : ""}}] {}]
  if {[llength $gate_inputs] != 1} {
    error "scan chain $index: scan_in\[$index\] reaches [llength $gate_inputs] gate inputs, not one"
  }
  set gate_input [lindex $gate_inputs 0]
  $gate_input disconnect
  set previous $in_net
  foreach inst $chain {
    set scan_in_pin [$inst findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $previous
    set previous [scan_output_net $inst]
  }
  $gate_input connect $previous
  puts "scan chain $index: [llength $chain] flops of group $group, ending on [[$gate_input getInst] getName]"
}

# place again for timing with the chains in
global_placement -timing_driven -density $density

# Buffer the ports of the top logic and keep the buffers from repair
# The PHY and controller ports keep their single wire to the partition pin,
# which the floorplan marked as don't-touch. Repair would take the new buffers
# out again as cells that gain nothing.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs
set port_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
puts "port buffers: $port_buffers kept"

# Buffer the scan outputs that buffer_ports passes over
# buffer_ports skips ports under case analysis, and func mode holds every
# scan_out bit and scan_phase low, so their AND gates drove the ports directly
# (35 ports in sign-off's electrical check).
set scan_port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] && [$bterm getName] ne "scan_phase"} {
    continue
  }
  set net [$bterm getNet]
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -buffer_name scan_port_buffer -net_name scan_port_net]
  set_dont_touch $buffer
  incr scan_port_buffers
}
puts "port buffers: $scan_port_buffers scan outputs"

# repair slew, load and fanout
# The chain inputs and the mode pins stand under case analysis in this mode, so
# no slew is seen on them, but in shift they carry the chains across the strip.
# A length limit buffers them too.
estimate_parasitics -placement
repair_design -case_ports -max_wire_length 120
detailed_placement

# repair setup with ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement
stagger_check_cells

save_stage place

# report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_paths.rpt
report_checks -path_delay max -through [get_pins u_chan0/cmd_in*] -group_path_count 3 > $reports/place_ring_west.rpt
report_checks -path_delay max -through [get_pins u_chan0/rsp_out*] -group_path_count 3 >> $reports/place_ring_west.rpt
report_checks -path_delay max -through [get_pins u_chan*/cmd_out*] -group_path_count 3 > $reports/place_ring_hops.rpt
report_checks -path_delay max -through [get_pins u_chan*/rsp_out*] -group_path_count 3 >> $reports/place_ring_hops.rpt
report_checks -path_delay max -group_path_count 3 -path_group pclk > $reports/place_apb.rpt
report_checks -path_delay max -group_path_count 3 -path_group tck > $reports/place_tap.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt

# summarize per clock
set summary [open $reports/place_summary.rpt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $paths] > 0} {
    puts $summary [format "stettler_ecc place %-10s WNS %8.1f ps" $name [get_property [lindex $paths 0] slack]]
  }
}
puts $summary [format "stettler_ecc place total      WNS %8.1f ps TNS %10.1f ps" \
  [worst_slack -max] [total_negative_slack -max]]

# count the top's own cells, taps and partitions aside
set cells 0
set flops 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]] || [string match ASYNC_DFF* [$master getName]]} {
    incr flops
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $summary [format "stettler_ecc place cells %d, flops %d, cell area %.0f um2" $cells $flops $area]
close $summary
