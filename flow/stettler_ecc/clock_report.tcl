# Clock tree report by group and mode

source $::env(FLOW_DIR)/stettler_ecc/corners.tcl
source $::env(FLOW_DIR)/stettler_ecc/settings.tcl
source $::env(FLOW_DIR)/stettler_ecc/clocks.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)

# time the stage's wires
if {[info exists ::env(REPORT_SPEF)]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} elseif {$stage in {route final}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Measure every group at both corners
set report [open $reports/${stage}_clock_$mode.rpt w]
set insertions [dict create SS [partition_insertion $::env(CHANNEL_VIEW_SS) $partition_clock_slew] \
                   FF [partition_insertion $::env(CHANNEL_VIEW_FF) $partition_clock_slew]]
set clocks [expr {$mode eq "shift" ? {shift_g0 shift_g1 shift_g2 shift_g3} : {core_clk core_clk core_clk core_clk}}]
foreach corner {SS FF} {
  set spans [report_group_arrivals $clocks $corner [dict get $insertions $corner] "$stage $mode"]
  foreach group {0 1 2 3} {
    lassign [dict get $spans $group] earliest latest mean low high
    puts $report [format "%s %s group %d: mean %.1f ps, mid arrivals %.1f to %.1f ps, early %.1f, late %.1f ps" \
                    $mode $corner $group $mean $low $high $earliest $latest]
  }

  # Func skew over all groups, on mid arrivals as the port budgets see them
  if {$mode ne "shift"} {
    set lows [lmap group {0 1 2 3} {lindex [dict get $spans $group] 3}]
    set highs [lmap group {0 1 2 3} {lindex [dict get $spans $group] 4}]
    set skew [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
    puts $report [format "%s %s skew over all groups: %.1f ps" $mode $corner $skew]
    puts [format "clock %s %s %s skew over all groups: %.1f ps" $stage $mode $corner $skew]
    continue
  }

  # shift gaps from the latest edge of a group to the earliest of the next
  dict for {group gap} [shift_gaps $spans] {
    puts $report [format "shift %s gap from group %d to group %d: %.1f ps at registers, %.1f ps with SRAM taps" \
                    $corner $group [expr {($group + 1) % 4}] {*}$gap]
  }
}
close $report
