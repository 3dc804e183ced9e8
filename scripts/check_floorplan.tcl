# Floorplan and scan check of the placed partition

set platform $::env(PLATFORM_DIR)
source $::env(CHECK_SETTINGS)

# Read views and the placed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set south_limit [expr {[$core yMin] + round($south_band * $dbu)}]
set north_limit [expr {[$core yMax] - round($north_band * $dbu)}]

# Sort the instances
set macros {}
set cells {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set cell_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  if {[$master isBlock]} {
    lappend macros $inst
    set area [expr {$area + $cell_area}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set area [expr {$area + $cell_area}]
  }
}
puts "check: [llength $cells] cells and [llength $macros] macros in [um [$core dx]] x [um [$core dy]] um of core"

# Utilization of cells, taps and macros over the core
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$area / $core_area}]
lassign $placed_utilization_range least most
result utilization [expr {$utilization >= $least && $utilization <= $most}] \
  "[format %.1f [expr {100 * $utilization}]]% placed, allowed [expr {100 * $least}] to [expr {100 * $most}]%"

# Aspect of the top that this partition gives
# Eight partitions in a row with the top's west band, channels and edge gaps
# must come to about nine times as wide as tall.
source $::env(CHECK_OUTLINE)
set outline [top_outline [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set aspect [dict get $outline aspect]
set aspect_least [expr {$top_aspect_target * (1 - $top_aspect_tolerance)}]
set aspect_most [expr {$top_aspect_target * (1 + $top_aspect_tolerance)}]
result aspect [expr {$aspect >= $aspect_least && $aspect <= $aspect_most}] \
  [format "partition %s x %s um gives a top of %.1f x %.1f um, %.2f to 1, allowed %.2f to %.2f" \
     [um [$die dx]] [um [$die dy]] [dict get $outline die_width] [dict get $outline die_height] \
     $aspect $aspect_least $aspect_most]

# Macros by role, place and orientation
proc pseudo_channel_of {name} {
  foreach {channel pattern} $::pseudo_channel_patterns {
    if {[regexp $pattern $name]} {
      return $channel
    }
  }
  return -1
}
set roles {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set channel [pseudo_channel_of [$inst getName]]
  if {$master eq $log_master} {
    dict set roles log $inst
  } elseif {$master eq $retry_data_master && $channel >= 0} {
    dict set roles data$channel $inst
  } elseif {$master eq $retry_check_master && $channel >= 0} {
    dict set roles check$channel $inst
  }
}
result macros [expr {[dict size $roles] == 5 && [llength $macros] == 5}] \
  "[llength $macros] macros, roles found: [lsort [dict keys $roles]]"

set expected_orient {data0 MY check0 MY data1 R0 check1 R0 log R0}
foreach role [lsort [dict keys $roles]] {
  set inst [dict get $roles $role]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  result "orientation $role" [expr {$orient eq [dict get $expected_orient $role]}] \
    "[$inst getName] is $orient, pins must face the logic"
  if {[string match data* $role] || [string match check* $role]} {
    set outer [expr {[string index $role end] == 0 ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    result "outer edge $role" $outer "[$inst getName] at x [um [$box xMin]] to [um [$box xMax]]"
  }
  result "bands $role" [expr {[$box yMin] >= $south_limit && [$box yMax] <= $north_limit}] \
    "[$inst getName] spans y [um [$box yMin]] to [um [$box yMax]], bands end at [um $south_limit] and [um $north_limit]"
}
if {[dict exists $roles data0] && [dict exists $roles check0] && [dict exists $roles data1] && [dict exists $roles check1]} {
  foreach channel {0 1} {
    set data [[dict get $roles data$channel] getBBox]
    set check [[dict get $roles check$channel] getBBox]
    set row [expr {round(0.27 * $dbu)}]
    result "stack $channel" [expr {[$data yMin] >= $south_limit && [$data yMin] < $south_limit + $row && [$check yMin] >= [$data yMax]}] \
      "64x256 from y [um [$data yMin]], 64x28 from y [um [$check yMin]]"
  }
}
if {[dict exists $roles log]} {
  set box [[dict get $roles log] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set half_north [expr {([$core yMin] + [$core yMax]) / 2}]
  result "log place" [expr {abs($centre - $core_middle) <= $dbu && [$box yMin] >= $half_north}] \
    "log SRAM centred at x [um $centre], from y [um [$box yMin]]"
}

# Keep-outs: no row in a macro halo, no legal cell there, and macros apart
# Cells of a global placement may still overlap a halo, so they are judged
# only on a legal placement.
set halo [expr {round($macro_halo * $dbu) - 1}]
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
set intruders 0
set halo_rows 0
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_out]} {
      incr halo_rows
    }
  }
  if {!$legal} {
    continue
  }
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $keep_out]} {
      if {$intruders < 3} {
        puts "check: [$cell getName] ([[$cell getMaster] getName]) in the halo of [$inst getName]"
      }
      incr intruders
    }
  }
}
set macro_overlaps 0
foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [overlaps [$first getBBox] [$second getBBox]]} {
      incr macro_overlaps
    }
  }
}
result keep-outs [expr {$intruders == 0 && $halo_rows == 0 && $macro_overlaps == 0}] \
  "$halo_rows rows and [expr {$legal ? $intruders : "unjudged"}] cells inside a ${macro_halo} um halo, [expr {$macro_overlaps / 2}] macro overlaps"

# Pin sides, layers and halves
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return ""
}
set misplaced {}
set side_heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^(phy|ctl)_p([01])_} $name -> interface channel]} {
    set edge [expr {$interface eq "phy" ? [$die yMin] : [$die yMax]}]
    set wanted [expr {$interface eq "phy" ? $phy_pin_layer : $controller_pin_layer}]
    set on_edge [expr {$interface eq "phy" ? [$box yMin] == $edge : [$box yMax] == $edge}]
    set in_half [expr {$channel == 0 ? $x < $core_middle : $x > $core_middle}]
    if {!$on_edge || $layer ne $wanted || !$in_half} {
      lappend misplaced "$name on $layer at [um $x] [um $y]"
    }
  } else {
    set west [expr {[$box xMin] == [$die xMin]}]
    set east [expr {[$box xMax] == [$die xMax]}]
    set height_ok [expr {$y > $south_limit && $y < $north_limit}]
    if {!($west || $east) || $layer ne $side_pin_layer || !$height_ok} {
      lappend misplaced "$name on $layer at [um $x] [um $y]"
    }
    dict set side_heights $name $y
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their edge, layer or half [lrange $misplaced 0 4]"

# Edge pins keep clear of the supply straps on their layer
set strap_spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $phy_pin_layer} {
        lappend strap_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set under_straps {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(phy|ctl)_p[01]_} [$bterm getName]]} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    continue
  }
  foreach span $strap_spans {
    if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
      lappend under_straps [$bterm getName]
      break
    }
  }
}
result "pins clear of straps" [expr {[llength $under_straps] == 0}] \
  "[llength $under_straps] PHY or controller pins under an $phy_pin_layer strap [lrange $under_straps 0 4]"

# Partner pins share one height across the partition
set unpaired {}
foreach {west east} {cmd_in_ cmd_out_ rsp_out_ rsp_in_ scan_in scan_out} {
  dict for {name y} $side_heights {
    if {[string match ${west}* $name]} {
      set partner ${east}[string range $name [string length $west] end]
      if {![dict exists $side_heights $partner] || [dict get $side_heights $partner] != $y} {
        lappend unpaired $name
      }
    }
  }
}
result "pin pairs" [expr {[llength $unpaired] == 0}] "[llength $unpaired] ring or scan pins without a partner at the same height [lrange $unpaired 0 4]"

# Retry SRAMs sit below the side pins
if {[dict exists $roles check0]} {
  set lowest [lindex [lsort -integer [dict values $side_heights]] 0]
  set stack_top [[[dict get $roles check0] getBBox] yMax]
  result "side pins above SRAMs" [expr {$lowest > $stack_top}] "lowest side pin at [um $lowest], retry SRAMs end at [um $stack_top]"
}

# Routing layers and the M6 band
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        incr high_pins
      }
    }
  }
}
result "routing layers" [expr {$top_signal == 6 && $high_pins == 0}] "signals route $signal_layers, $high_pins pins above it"

set band_bottom [expr {round(([$core yMax] - $m6_band_fraction * [$core dy]))}]
set band_ok 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] <= $band_bottom && [$box yMax] >= [$core yMax]
      && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
    set band_ok 1
  }
}
result "M6 band" $band_ok "M6 blocked over the north [format %.0f [expr {100 * $m6_band_fraction}]]% across the full width"

set supply_pins {}
set band_straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict incr supply_pins [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq "M6" && [$box yMax] > $band_bottom} {
        incr band_straps
      }
    }
  }
}
result "supply pins" [expr {[dict keys $supply_pins] eq $supply_pin_layer}] "supply pins on [dict keys $supply_pins], $band_straps M6 straps in the band"
result "M6 band free" [expr {$band_straps == 0}] "$band_straps M6 supply shapes in the band"

# Scan chains from port to port
proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set scan_flops {}
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFFHQN* $master]} {
    set excluded 0
    foreach pattern $scan_excluded_instances {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      incr plain_flops
    }
  }
}
result "scan swap" [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, $plain_flops plain flops left outside the excluded ones"

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
  set head_port ""
  set tail ""
  while {$net ne "NULL"} {
    set driver [driver_of_net $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set head_port [$bterm getName]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![dict exists $scan_flops [$inst getName]] || [[$driver getMTerm] getName] ne "QN"} {
      lappend chain_faults "chain $chain reaches [$inst getName]"
      break
    }
    if {$tail eq ""} {
      set tail [$inst getName]
    }
    if {[dict get $scan_flops [$inst getName]] != 0} {
      lappend chain_faults "chain $chain meets [$inst getName] twice"
      break
    }
    dict set scan_flops [$inst getName] [expr {$chain + 1}]
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      lappend chain_faults "[$inst getName] has no scan enable"
    }
    incr length
    set net [[$inst findITerm SI] getNet]
  }
  if {$head_port ne "scan_in\[$chain\]"} {
    lappend chain_faults "chain $chain starts at '$head_port'"
  }
  foreach pattern $scan_first_stage_instances {
    if {$tail ne "" && [string match $pattern $tail]} {
      lappend chain_faults "chain $chain ends on synchronizer stage $tail"
    }
  }
  lappend lengths $length
}
set unchained 0
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    incr unchained
  }
}
result "scan chains" [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
  "lengths [join $lengths {, }], $unchained scan flops outside every chain [lrange $chain_faults 0 3]"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result "scan balance" [expr {$longest > 0 && ($longest - $shortest) <= $scan_balance_limit * $longest}] \
  "longest $longest, shortest $shortest, allowed spread [expr {round(100 * $scan_balance_limit)}]%"

# Verdict
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
