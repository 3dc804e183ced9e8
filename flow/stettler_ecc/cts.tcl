# Top clock tree and repair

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

# Lift the fence of the top logic
# The legalizer keeps every cell outside the fence's group out of the west band,
# which would push the tree's buffers into the channels, far from the registers
# that they drive. The placed cells stay where they are.
set fence_group [$block findGroup top_logic]
if {$fence_group ne "NULL"} {
  set region [$fence_group getRegion]
  odb::dbGroup_destroy $fence_group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# estimate clock wires on the layers where the tree runs
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

# Drive each group with a root buffer of its own
# The group gates and muxes are small cells, and left alone they drive the
# first stretch of the trunk along the strip, which cost about 250 ps.
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set group_roots {}
foreach group {0 1 2 3} {
  if {$group == 0} {
    set driver [$block findInst u_stagger.u_gate_g0.u_icg]
    set output [$driver findITerm GCLK]
  } else {
    set driver [$block findInst u_stagger.u_mux_g$group]
    set output [$driver findITerm Y]
  }
  set tree_net [$output getNet]
  set link [odb::dbNet_create $block u_stagger.group_link_g$group]
  $link setSigType CLOCK
  set buffer [odb::dbInst_create $block $root_master u_stagger.u_root_g$group]
  set kept [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  $output disconnect
  $output connect $link
  $driver setDoNotTouch $kept
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $tree_net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $link setDoNotTouch 1
  lappend group_roots $tree_net
}
global_connect
detailed_placement

# Build a tree on each clock net of its own
# The tree builder balances branches behind gates only coarsely, so each group
# gets its own tree here and the groups are balanced below by delay strings
# ahead of their gates. The core clock's own tree then serves the stagger
# registers and the gates.
set apb_clock_net [[[$block findInst u_pclk_mux] findITerm Y] getNet]
set core_clock_net [[$block findBTerm core_clk] getNet]
set tree_nets [concat [list $core_clock_net] $group_roots [list $apb_clock_net [[$block findBTerm tck] getNet]]]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -apply_ndr none
set ::clock_tree_built 1
stagger_check_cells

# Route the trunks wide
# A trunk is every tree net that reaches no register of the top, which takes in
# the long nets along the strip to the partitions' clock pins. Their buffers
# can only sit in the channels, about 150 um apart, so the wire between them
# is a large share of a partition's insertion. Wire delay barely changes from
# SS to FF, while the strings ahead of the top's registers are 1.7 times
# faster at FF, so a partition balanced at SS trails the top's registers at
# FF and misses hold on its inputs there. Five times the width, the next
# width above the minimum that the layers' width tables allow, made the trunk
# to u_chan7 about 33 ps faster at FF and kept both corners inside the
# partitions' window.
create_ndr -name clock_trunk -width *5 -spacing *3
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock tree: $trunks trunk nets at five times the width"
estimate_parasitics -placement

# Measure each group below its gate, and the stagger registers
set insertion [partition_insertion $::env(CHANNEL_VIEW_SS) $partition_clock_slew]
set inside [lindex $insertion 1]
puts [format "clock tree: partition registers %.1f ps and SRAMs %.1f ps behind the pin at SS" $inside [lindex $insertion 0]]
clock_data_arcs cut
set stagger_pins [registers_below $core_clock_net]
set stagger_mean [mean_arrival $stagger_pins core_clk SS]
set below {}
foreach group {0 1 2 3} {
  set gate_clock [mean_arrival [list u_stagger.u_gate_g$group.u_icg/CLK] core_clk SS]
  dict set below $group [expr {[group_mean $group $inside] - $gate_clock}]
  puts [format "clock tree: group %d at %.1f ps below its gate" $group [dict get $below $group]]
}
puts [format "clock tree: %d stagger registers at %.1f ps" [llength $stagger_pins] $stagger_mean]

# Hang the gates and the core clock's own tree on delay strings
# Each gate takes the clock port through a string of its own, and the core
# clock's tree through one more, so that every group and the stagger registers
# reach the latest of them. A first round sets the strings from an assumed
# cell delay and a second corrects them by what each string gave.
set string_master [[ord::get_db] findMaster $clock_delay_buffer]
set port_net $core_clock_net
set stagger_roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
    lappend stagger_roots $iterm
  }
}
lassign [[$block findInst u_stagger.u_gate_g0.u_icg] getLocation] string_x string_y
foreach group {0 1 2 3} {
  set gate [[$block findInst u_stagger.u_gate_g$group.u_icg] findITerm CLK]
  delay_string u_stagger.clock_string_g$group $port_net [list $gate] 1 $string_master [list $string_x $string_y]
}
global_connect
detailed_placement
estimate_parasitics -placement
set first_gate [mean_arrival [list u_stagger.u_gate_g0.u_icg/CLK] core_clk SS]
set target $stagger_mean
foreach group {0 1 2 3} {
  set target [expr {max($target, $first_gate + [dict get $below $group])}]
}
puts [format "clock tree: aim %.1f ps at SS, gates %.1f ps on a single buffer" $target $first_gate]

set counts {}
foreach group {0 1 2 3} {
  dict set counts $group [expr {1 + max(0, round(($target - $first_gate - [dict get $below $group]) / $clock_delay_guess))}]
}
dict set counts stagger [expr {max(0, round(($target - $stagger_mean) / $clock_delay_guess))}]
foreach round {1 2 3} {
  foreach group {0 1 2 3} {
    set gate [[$block findInst u_stagger.u_gate_g$group.u_icg] findITerm CLK]
    delay_string u_stagger.clock_string_g$group $port_net [list $gate] [dict get $counts $group] $string_master \
      [list $string_x $string_y]
  }
  delay_string u_stagger.clock_string_core $port_net $stagger_roots [dict get $counts stagger] $string_master \
    [list $string_x $string_y]
  global_connect
  detailed_placement
  estimate_parasitics -placement

  # correct each string by the delay of its own cells
  foreach group {0 1 2 3} {
    set gate_clock [mean_arrival [list u_stagger.u_gate_g$group.u_icg/CLK] core_clk SS]
    set count [dict get $counts $group]
    set step [expr {$count > 1 ? ($gate_clock - $first_gate) / ($count - 1) : $clock_delay_guess}]
    set mean [group_mean $group $inside]
    dict set counts $group [expr {max(1, $count + round(($target - $mean) / $step))}]
    puts [format "clock tree round %d: group %d string of %d cells, %.1f ps each, mean %.1f ps" \
            $round $group $count $step $mean]
  }
  set count [dict get $counts stagger]
  set mean [mean_arrival $stagger_pins core_clk SS]
  set step [expr {$count > 0 ? ($mean - $stagger_mean) / $count : $clock_delay_guess}]
  dict set counts stagger [expr {max(0, $count + round(($target - $mean) / max($step, 1.0)))}]
  puts [format "clock tree round %d: stagger string of %d cells, mean %.1f ps" $round $count $mean]
}
clock_data_arcs restore

# Tap the APB clock mux on group 0's tree
# In test mode the APB registers run on group 0's clock through the mux. Hung
# on a leaf of the tree they would come as late as the APB tree behind the mux,
# which eats into the stagger gap to group 1, so the mux takes the tree net
# whose arrival leads the group by that much.
set apb_mux_pin [[$block findInst u_pclk_mux] findITerm B1]
set apb_flops [registers_below $apb_clock_net]
set apb_below [expr {[mean_arrival $apb_flops pclk SS] - [mean_arrival [list u_pclk_mux/A1] pclk SS]}]
set apb_aim [expr {[group_mean 0 $inside] - $apb_below}]
set best {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf*__* [[$driver getInst] getName]]} {
    continue
  }
  if {![string match *[[[[$block findInst u_stagger.u_root_g0] findITerm Y] getNet] getName] [$net getName]]} {
    continue
  }
  set arrival [mean_arrival [list [[$driver getInst] getName]/Y] core_clk SS]
  if {$best eq "" || abs($arrival - $apb_aim) < [lindex $best 0]} {
    set best [list [expr {abs($arrival - $apb_aim)}] $net $arrival]
  }
}
lassign $best miss apb_tap apb_tap_arrival
$apb_mux_pin disconnect
$apb_mux_pin connect $apb_tap
estimate_parasitics -placement
puts [format "clock tree: APB mux on %s at %.1f ps, aim %.1f ps, %.1f ps of APB tree behind it" \
        [$apb_tap getName] $apb_tap_arrival $apb_aim $apb_below]

# Keep the balanced tree out of repair
# Setup repair would otherwise resize the tree's buffers for slack, which
# moved the group means apart by up to 70 ps.
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "clock tree: $kept tree cells kept"

# Read the constraints again, so that port budgets follow the tree
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# time shift and capture as well from here on
read_test_modes -placement

# Build each group's shift leg from buffers
# The delay steps' cells become BUFx4, and a string of the same cells behind
# them makes up the step's delay, about four cells a step to start with. The
# strings are then set for the widest smallest shift gap.
stagger_resize_steps $clock_delay_buffer
foreach group {1 2 3} {
  shift_string $group [expr {4 * $group}] $string_master
}
global_connect
detailed_placement
estimate_parasitics -placement
tune_shift_strings $insertion $string_master 3 -placement
stagger_check_cells

# report the tree before repair
report_group_arrivals {core_clk core_clk core_clk core_clk} SS $insertion "func tree"
foreach corner {SS FF} {
  report_clock_skew -scenes $corner -digits 1
}

# Repair setup at SS, then hold at both corners, in func, shift and capture
repair_timing -setup -setup_margin $cts_setup_margin
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin 0
set_dont_use $hold_delay_cells
detailed_placement
check_placement
stagger_check_cells
check_supplies 1
estimate_parasitics -placement

# Hold cells against the top's own cell area
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before_hold [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {$hold_area / $cell_area}]
puts [format "hold cells: %d cells, %.1f um2 of %.1f um2 cell area (%.2f%%)" \
        $hold_count $hold_area $cell_area [expr {100.0 * $hold_share}]]
if {$hold_share >= $hold_area_limit} {
  puts "hold cells: over the [expr {100 * $hold_area_limit}]% target"
}

save_stage cts

# Report the tree and slack at each corner
report_group_arrivals {core_clk core_clk core_clk core_clk} SS $insertion "func repaired"
set summary [open $reports/cts_summary.rpt w]
foreach corner {SS FF} {
  puts $summary [format "stettler_ecc cts %s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %8.1f ps TNS %10.1f ps" $corner \
                   [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
                   [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
foreach scene {shift_SS shift_FF capture_SS capture_FF} {
  puts $summary [format "stettler_ecc cts %s setup WNS %8.1f ps, hold WNS %8.1f ps" $scene \
                   [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts $summary [format "stettler_ecc cts hold cells %d, %.1f um2, %.2f%% of %.0f um2" \
                 $hold_count $hold_area [expr {100.0 * $hold_share}] $cell_area]
puts $summary [join [port_slack_lines "stettler_ecc cts ports"] \n]
close $summary
report_checks -path_delay max -group_path_count 5 -format end > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/cts_hold.rpt
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded >> $reports/cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded >> $reports/cts_hold.rpt
