# Partition utilization

source [file join [file dirname [info script]] layout_check.tcl]
set target 52.0
set tolerance 2.0
set block [check_read_layout]
set dbu [$block getDbUnitsPerMicron]

# Add cells, taps and macros, leaving out fill
set used 0.0
set counts {cell 0 tap 0 macro 0 filler 0}
foreach inst [$block getInsts] {
  set kind [check_kind $inst]
  dict incr counts $kind
  if {$kind ne "filler"} {
    set used [expr {$used + [check_area [$inst getMaster] $dbu]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "check: %d cells, %d taps, %d macros, %d fill cells left out" \
        [dict get $counts cell] [dict get $counts tap] [dict get $counts macro] [dict get $counts filler]]
puts [format "check: %.1f um2 used of a %.2f x %.2f um core (%.1f um2)" $used \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
if {$core_area == 0.0 || [dict get $counts macro] == 0} {
  check_abort "no core or no macros in the layout"
}

# Judge against the target band
set utilization [expr {100.0 * $used / $core_area}]
puts [format "FIGURE utilization_pct %.2f" $utilization]
check_result utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.2f%%, target %.0f%% within %.0f points" $utilization $target $tolerance]
check_verdict
