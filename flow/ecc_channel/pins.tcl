# Partition pins

# List one symbol's pins, write and read bit of each beat side by side
proc symbol_pins {write read position} {
  set pins {}
  for {set beat 0} {$beat < 8} {incr beat} {
    if {$position < 3} {
      set bit [expr {3 * $beat + $position}]
    } else {
      set bit [expr {32 * $beat + $position - 3}]
    }
    lappend pins "${write}\[$bit\]" "${read}\[$bit\]"
  }
  return $pins
}

proc place_edge_pin {name layer x y} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "no port $name"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Spread positions over a span, skipping the given intervals
# A pin under a supply strap of its own layer would have to leave the edge on
# another layer, so the PHY and controller pins keep clear of the M5 straps.
proc free_positions {from to count blocked} {
  set segments {}
  set start $from
  foreach interval [lsort -real -index 0 $blocked] {
    lassign $interval low high
    if {$high <= $start || $low >= $to} {
      continue
    }
    if {$low > $start} {
      lappend segments [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $to} {
    lappend segments [list $start $to]
  }
  set free 0.0
  foreach segment $segments {
    set free [expr {$free + [lindex $segment 1] - [lindex $segment 0]}]
  }
  set step [expr {$free / $count}]
  set positions {}
  set offset [expr {$step / 2}]
  foreach segment $segments {
    lassign $segment low high
    while {$low + $offset < $high && [llength $positions] < $count} {
      lappend positions [expr {$low + $offset}]
      set offset [expr {$offset + $step}]
    }
    set offset [expr {$offset - ($high - $low)}]
  }
  return $positions
}

# Find the strap intervals on the edge pins' layer
set strap_clearance 0.06
set blocked {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $phy_pin_layer} {
        lappend blocked [list [expr {double([$box xMin]) / $dbu - $strap_clearance}] \
                              [expr {double([$box xMax]) / $dbu + $strap_clearance}]]
      }
    }
  }
}

set die_top [expr {$die_height}]

foreach channel {0 1} {
  set phy phy_p${channel}
  set ctl ctl_p${channel}

  # Order the PHY pins from the outer edge, control first, then symbols 0 to 34
  set phy_pins [list ${phy}_wrdata_en ${phy}_wrreplay ${phy}_wrerr ${phy}_rddata_valid \
                     ${phy}_rdsev\[0\] ${phy}_rdsev\[1\]]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend phy_pins "${phy}_wrptr\[$bit\]" "${phy}_wrerr_ptr\[$bit\]"
  }
  set symbol_start {}
  for {set position 0} {$position < 35} {incr position} {
    dict set symbol_start $position [llength $phy_pins]
    if {$position < 3} {
      lappend phy_pins {*}[symbol_pins ${phy}_wrecc ${phy}_rdecc $position]
    } else {
      lappend phy_pins {*}[symbol_pins ${phy}_wrdata ${phy}_rddata $position]
    }
  }

  # Slot k counts from the outer edge of the pseudo-channel's half
  if {$channel == 0} {
    set slots [free_positions [expr {$core_left + $edge_pin_margin}] [expr {$core_middle - $edge_pin_margin}] \
                 [llength $phy_pins] $blocked]
  } else {
    set slots [lreverse [free_positions [expr {$core_middle + $edge_pin_margin}] [expr {$core_right - $edge_pin_margin}] \
                           [llength $phy_pins] $blocked]]
  }

  # Place PHY pins along the south edge
  set slot 0
  foreach name $phy_pins {
    place_edge_pin $name $phy_pin_layer [lindex $slots $slot] 0
    incr slot
  }

  # Place controller pins along the north edge, each data symbol over its PHY symbol
  set control_pins [list ${ctl}_wr_valid ${ctl}_wr_ready ${ctl}_wr_poison ${ctl}_wr_retry \
                         ${ctl}_rd_valid ${ctl}_rd_ready ${ctl}_rd_status\[0\] ${ctl}_rd_status\[1\]]
  set slot 0
  foreach name $control_pins {
    place_edge_pin $name $controller_pin_layer [lindex $slots $slot] $die_top
    incr slot
  }
  for {set position 3} {$position < 35} {incr position} {
    set slot [dict get $symbol_start $position]
    foreach name [symbol_pins ${ctl}_wr_data ${ctl}_rd_data $position] {
      place_edge_pin $name $controller_pin_layer [lindex $slots $slot] $die_top
      incr slot
    }
  }
}

# Pair the ring, clock, reset and scan pins across the two side edges
# A west pin and its east partner share one height, so that the hop to the
# neighbouring partition runs straight across the channel.
set side_pairs [list {core_clk {}} {core_rst_n {}} {test_mode {}} {scan_en {}}]
for {set bit 0} {$bit < 3} {incr bit} {
  lappend side_pairs [list "chan_id\[$bit\]" {}]
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend side_pairs [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
}
foreach {field width} {valid 1 op 3 chan 3 addr 8 data 2} {
  if {$width == 1} {
    lappend side_pairs [list cmd_in_$field cmd_out_$field]
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend side_pairs [list "cmd_in_${field}\[$bit\]" "cmd_out_${field}\[$bit\]"]
    }
  }
}
foreach {field width} {valid 1 data 64 event 88} {
  if {$width == 1} {
    lappend side_pairs [list rsp_out_$field rsp_in_$field]
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend side_pairs [list "rsp_out_${field}\[$bit\]" "rsp_in_${field}\[$bit\]"]
    }
  }
}

# Place them between the retry SRAMs and the north band
set side_bottom [expr {$check_bottom + $check_height + $macro_halo + $side_pin_gap}]
set side_top [expr {$core_top - $north_band - $side_pin_gap}]
set side_pitch [expr {($side_top - $side_bottom) / [llength $side_pairs]}]
set slot 0
foreach pair $side_pairs {
  lassign $pair west east
  set y [expr {$side_bottom + ($slot + 0.5) * $side_pitch}]
  place_edge_pin $west $side_pin_layer 0 $y
  if {$east ne ""} {
    place_edge_pin $east $side_pin_layer $die_width $y
  }
  incr slot
}

# Check that every port has a place
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
