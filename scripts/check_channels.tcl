# Channels between the partitions of the top

source [file join [file dirname [info script]] layout_check.tcl]
set limit 10.0
set partition_master ecc_channel
set partition_count 8
set block [check_read_layout]
set dbu [$block getDbUnitsPerMicron]

# Collect the placed partitions from west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getPlacementStatus]]
}
set partitions [lsort -integer -index 1 $partitions]
puts "check: [llength $partitions] partitions, west to east: [join [lmap entry $partitions {lindex $entry 0}] {, }]"
check_result "partition count" [expr {[llength $partitions] == $partition_count}] \
  "[llength $partitions] instances of $partition_master, $partition_count expected"
if {[llength $partitions] < 2} {
  check_abort "fewer than two partitions"
}
set unplaced {}
foreach entry $partitions {
  if {[lindex $entry 5] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [lindex $entry 0]
  }
}
check_result "partitions placed" [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced $unplaced"

# Measure each channel and the row alignment
set widest 0.0
set faults {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lassign $west west_name - west_south west_east west_north
  lassign $east east_name east_west east_south - east_north
  set gap [expr {double($east_west - $west_east) / $dbu}]
  puts [format "check: channel %s to %s %.3f um" $west_name $east_name $gap]
  set widest [expr {max($widest, $gap)}]
  if {$gap < 0.0} {
    lappend faults "$west_name overlaps $east_name"
  }
  if {$west_south != $east_south || $west_north != $east_north} {
    lappend faults "$west_name and $east_name are not in one row"
  }
}
puts [format "FIGURE channel_max_um %.3f" $widest]
check_result "partition row" [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 3]"
check_result "channel width" [expr {$widest <= $limit}] [format "widest %.3f um, at most %.1f um" $widest $limit]
check_verdict
