# Top outline from the partition's size

# Gaps and grids
# Partition corners sit on a 0.432 um grid in x (sites and M5 tracks) and
# 0.27 um rows in y, so that their pins stay on the top's tracks. The west
# band for the top logic is at least 36.288 um wide, which holds the top's
# 2,310 um2 of cells at 50% beside a partition 127.44 um tall.
set top_edge_gap 4.32
set top_east_gap 4.32
set top_channel_limit 10.0
set top_logic_width_least 36.288
set top_logic_utilization 0.50
set top_aspect_target 9.0
set top_aspect_tolerance 0.05

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Return the top's die and the partitions' places for a partition size
# The west band grows past its least width only when the top's cells need it.
proc top_outline {partition_width partition_height {cell_area 0.0}} {
  set logic_width [expr {max($::top_logic_width_least, $cell_area / ($partition_height * $::top_logic_utilization))}]
  set first_x [snap_up $logic_width 0.432]
  set step [snap_down [expr {$partition_width + $::top_channel_limit}] 0.432]
  set die_width [snap_up [expr {$first_x + 7 * $step + $partition_width + $::top_east_gap}] 0.432]
  set die_height [snap_up [expr {2 * $::top_edge_gap + $partition_height}] 0.27]
  return [dict create logic_width $logic_width first_x $first_x step $step \
            channel [expr {$step - $partition_width}] die_width $die_width die_height $die_height \
            aspect [expr {$die_width / $die_height}]]
}
