# Hold buffers against cell area

source [file join [file dirname [info script]] layout_check.tcl]
set limit 0.08
set block [check_read_layout]
set dbu [$block getDbUnitsPerMicron]

# Find the cells that hold repair inserted
# Hold repair names each cell it adds hold<N> at the level's own top, and
# the top's ECO stage names the delay cells behind its scan inputs
# eco_scan_delay. No other step of the flow uses these names.
set cell_area 0.0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  if {[check_kind $inst] ne "cell"} {
    continue
  }
  set master [$inst getMaster]
  set area [check_area $master $dbu]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(hold[0-9]+|eco_scan_delay[0-9]*)$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area == 0.0} {
  check_abort "no logic cells"
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
puts [format "check: %d hold cells of %.1f um2 in %.1f um2 of logic cells" $hold_count $hold_area $cell_area]
dict for {master count} $hold_masters {
  puts "check: $count $master"
}

# Every hold cell must be a buffer or a delay cell
set strange {}
foreach master [dict keys $hold_masters] {
  if {![regexp {^(BUF|HB)} $master]} {
    lappend strange $master
  }
}
check_result "hold cell masters" [expr {[llength $strange] == 0}] "[llength $strange] masters other than buffers [lrange $strange 0 4]"

# Judge the share of cell area
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "FIGURE hold_buffer_area_pct %.2f" $share]
check_result "hold buffer area" [expr {$share < 100.0 * $limit}] \
  [format "%.2f%% of cell area, under %.0f%%" $share [expr {100.0 * $limit}]]
check_verdict
