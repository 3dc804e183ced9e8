# Partition clock tree and repair

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ecc_channel/settings.tcl
source $::env(FLOW_DIR)/common/stage_checks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the tree runs
set_wire_rc -clock -layer $clock_estimate_layer

# Take the SRAM clock pins off the clock net
# Left on, the tree builder puts the five macros on a tree of their own and
# balances it against the registers, which clocks them far too early.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins held back"

# Build the register tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set ::clock_tree_built 1
estimate_parasitics -placement

# Return the mean of early and late clock arrival at a pin
proc clock_arrival {pin_name corner_name} {
  with_output_to_variable text [list report_arrival -scene $corner_name -digits 3 [get_pins $pin_name]]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no clock arrival at $pin_name"
}

# List the tree's inner nets with the arrival at their driver
# The walk follows buffers from the clock port and stops at clock gates. Only
# nets that drive buffers alone can take an SRAM, so no register gets later.
set root_net [[$block findBTerm core_clk] getNet]
set tree_nets {}
set pending [list $root_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set feeds_tree 0
  set feeds_sinks 0
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal]} {
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      set feeds_sinks 1
      continue
    }
    set feeds_tree 1
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
  if {!$feeds_tree || $feeds_sinks} {
    continue
  }
  if {$net eq $root_net} {
    set bterm [$block findBTerm core_clk]
    lassign [$bterm getFirstPinLocation] found x y
    lappend tree_nets [list $net 0.0 $x $y]
  } else {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    lappend tree_nets [list $net [clock_arrival [[$driver getInst] getName]/Y SS] $x $y]
  }
}
if {[llength $tree_nets] < 2} {
  error "clock tree: no inner net to hang the SRAMs on"
}
puts "clock tree: [llength $tree_nets] inner nets"

report_register_arrivals "of the tree"

# Hang each SRAM on the tree through a buffer of its own
# The tree then sees one small load and the wire to the macro hangs on the
# buffer. Each macro tries the inner nets, with the buffer midway or beside
# the macro, and keeps the one whose arrival at the macro comes closest to its
# aim (the registers' mean arrival less sram_clock_lead).
set register_mean [mean_clock_arrival core_clk SS]
set sram_aim [expr {$register_mean - $sram_clock_lead}]
puts [format "clock tree: register mean arrival %.1f ps at SS, SRAM aim %.1f ps" $register_mean $sram_aim]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach iterm $sram_clock_pins {
  set macro_name [[$iterm getInst] getName]
  set pin_name "$macro_name/[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block sram_clock_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  incr index

  set ranked {}
  foreach candidate $tree_nets {
    lassign $candidate net arrival x y
    lappend ranked [list [expr {abs($arrival + $sram_tap_delay_guess - $sram_aim)}] $net $arrival $x $y]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_tap_tries - 1}]] {
    lassign $candidate guess net arrival driver_x driver_y
    set toward_driver [expr {$driver_x < $pin_x ? -1 : 1}]
    set near_x [expr {$pin_x + $toward_driver * round(($macro_halo + 1.0) * $dbu)}]
    foreach place [list [list [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]] [list $near_x $pin_y]] {
      lassign $place x y
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set reached [clock_arrival $pin_name SS]
      if {$best eq "" || abs($reached - $sram_aim) < [lindex $best 0]} {
        set best [list [expr {abs($reached - $sram_aim)}] $net [expr {int($x)}] [expr {int($y)}] $reached]
      }
      [$buffer findITerm A] disconnect
    }
  }
  lassign $best miss net x y reached
  $buffer setLocation $x $y
  [$buffer findITerm A] connect $net

  # Size the buffer for the last few ps
  set best_master $sram_buffer_master
  foreach master_name $sram_clock_buffer_sizes {
    set master [[ord::get_db] findMaster $master_name]
    $buffer swapMaster $master
    estimate_parasitics -placement
    set arrival [clock_arrival $pin_name SS]
    if {abs($arrival - $sram_aim) < $miss} {
      set miss [expr {abs($arrival - $sram_aim)}]
      set reached $arrival
      set best_master $master
    }
  }
  $buffer swapMaster $best_master
  puts [format "clock tree: %s on %s by %s, %.1f ps at SS" $macro_name [$net getName] [$best_master getName] $reached]
}
global_connect
estimate_parasitics -placement

# Report the SRAM clock arrivals against the registers
foreach iterm $sram_clock_pins {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  foreach corner_name $corners {
    puts [format "clock tree: %s at %s %.1f ps, registers %.1f ps" $pin_name $corner_name \
            [clock_arrival $pin_name $corner_name] [mean_clock_arrival core_clk $corner_name]]
  }
}

report_register_arrivals "with the SRAMs"

# Read the constraints again, so that port budgets follow the tree
read_sdc $::env(FLOW_SDC)

# Repair setup, then hold at both corners with a small margin
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $cts_setup_margin
# Repair hold with the two largest delay cells alone
set_dont_use $hold_barred_cells
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin 0
set_dont_use $hold_delay_cells
unset_dont_use $hold_barred_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_register_arrivals "after repair"

# Report the hold cells' share of cell area
report_hold_share

# Report skew and slack at each corner
puts "clock tree built for ecc_channel"
foreach corner_name $corners {
  report_clock_skew -scenes $corner_name -digits 1
  report_clock_skew -hold -scenes $corner_name -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

check_macros_legal
check_supplies 1
save_stage cts
