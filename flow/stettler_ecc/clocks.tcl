# Clock arrivals by stagger group

# Return the partitions' own insertion from their view, as {early late}
# The view gives it as the clock pin's clock tree path arcs, tables over the
# slew at the pin, which are read at the given slew. The early arc is the SRAM
# taps and the late one the registers.
proc partition_insertion {view slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set found {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    set rise [string first "cell_rise(" $text $at]
    if {$at < 0 || ![regexp -start $rise {cell_rise\(([a-z_0-9]+)\)[^"]*"([^"]*)"} $text -> template values]} {
      error "no ${kind}_clock_tree_path on core_clk in $view"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend found [lindex $values 0]
      continue
    }
    set definition [string first "lu_table_template($template)" $text]
    if {$definition < 0 || ![regexp -start $definition {index_1\("([^"]*)"\)} $text -> index]} {
      error "no index for $template in $view"
    }
    set index [split $index ,]
    set value [lindex $values end]
    for {set point 1} {$point < [llength $index]} {incr point} {
      if {$slew <= [lindex $index $point]} {
        set low [lindex $index [expr {$point - 1}]]
        set high [lindex $index $point]
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$point - 1}]] * (1 - $share) + [lindex $values $point] * $share}]
        break
      }
    }
    lappend found $value
  }
  return $found
}

# Return the mean of mid arrivals over pins
proc mean_arrival {pins clock corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [pin_arrival $pin $clock $corner]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + ([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no clock arrival on [lindex $pins 0] and the rest"
  }
  return [expr {$total / $count}]
}

# Return {early late} clock arrival at a pin for a clock and corner
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# List the clock sinks of each group: the top's registers and the partitions
# Each group's tree starts at its gate, or at its clock mux behind the gate,
# and is walked through the tree's buffers. Group 0 takes in the APB registers
# behind their test clock mux, which only shift and capture time.
proc group_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach group {0 1 2 3} root_pin {u_stagger.u_gate_g0.u_icg/GCLK u_stagger.u_mux_g1/Y u_stagger.u_mux_g2/Y u_stagger.u_mux_g3/Y} {
    lassign [split $root_pin /] inst_name pin_name
    set pending [list [[[$block findInst $inst_name] findITerm $pin_name] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          dict lappend sinks $group [list [$inst getName]/[[$iterm getMTerm] getName] partition]
        } elseif {[$master isSequential]} {
          if {[$iterm isClocked]} {
            dict lappend sinks $group [list [$inst getName]/[[$iterm getMTerm] getName] register]
          }
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]
                  || ([$inst getName] eq "u_pclk_mux" && [[$iterm getMTerm] getName] eq "B1")} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      }
    }
  }
  return $sinks
}

# Report the arrivals of each group, partitions counted with their own
# insertion, and return {group {earliest latest mean low high registers}}
# Earliest and latest take the early and late arrivals with their derates, the
# SRAM taps counted as a partition's earliest, and registers the earliest
# register. Low and high are the spread of the mid arrivals at the registers,
# which is the skew as the port budgets see it.
proc report_group_arrivals {clock_of_group corner insertion label} {
  lassign $insertion inside_early inside_late
  clock_data_arcs cut
  set spans {}
  dict for {group sinks} [group_sinks] {
    set clock [lindex $clock_of_group $group]
    set early {}
    set register_earlies {}
    set late {}
    set mids {}
    set partition_mids {}
    foreach sink $sinks {
      lassign $sink pin kind
      set arrival [pin_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        continue
      }
      lassign $arrival pin_early pin_late
      set mid [expr {($pin_early + $pin_late) / 2}]
      set register_early $pin_early
      if {$kind eq "partition"} {
        set mid [expr {$mid + $inside_late}]
        set register_early [expr {$pin_early + 0.95 * $inside_late}]
        set pin_early [expr {$pin_early + 0.95 * $inside_early}]
        set pin_late [expr {$pin_late + 1.05 * $inside_late}]
        lappend partition_mids $mid
      }
      lappend early $pin_early
      lappend register_earlies $register_early
      lappend late $pin_late
      lappend mids $mid
    }
    if {[llength $early] == 0} {
      puts [format "clock %s %s group %d: no sink on %s" $label $corner $group $clock]
      continue
    }
    set span [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
                [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] \
                [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] \
                [tcl::mathfunc::min {*}$register_earlies]]
    dict set spans $group $span
    puts [format "clock %s %s group %d: %d sinks on %s, mean %.1f ps, mid %.1f to %.1f ps, partitions %s ps, early %.1f late %.1f ps" \
            $label $corner $group [llength $early] $clock [lindex $span 2] [lindex $span 3] [lindex $span 4] \
            [join [lmap value $partition_mids {format %.1f $value}] " "] [lindex $span 0] [lindex $span 1]]
  }
  clock_data_arcs restore
  return $spans
}

# Return the mean arrival of a group's sinks, partitions with their insertion
# The APB registers behind their test clock mux have no core clock in func
# mode and are left out here.
proc group_mean {group inside {corner SS}} {
  set total 0.0
  set count 0
  foreach sink [dict get [group_sinks] $group] {
    lassign $sink pin kind
    set arrival [pin_arrival $pin core_clk $corner]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + [tcl::mathop::+ {*}$arrival] / 2.0 + ($kind eq "partition" ? $inside : 0.0)}]
    incr count
  }
  return [expr {$total / $count}]
}

# Return the clock pins of the registers on a tree below a net, gates aside
proc registers_below {root} {
  set pins {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      if {[[$inst getMaster] isSequential] && [$iterm isClocked]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

# Build a string of delay buffers from a net to a list of pins
# Any string of the same name is taken out first. The buffers are kept from
# repair and the tree builder, like the delay steps.
proc delay_string {name from_net loads count master location} {
  set block [ord::get_db_block]
  set from_kept [$from_net isDoNotTouch]
  $from_net setDoNotTouch 0
  foreach net [$block getNets] {
    if {[string match ${name}_net_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach load $loads {
    set inst [$load getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $load disconnect
    $inst setDoNotTouch $kept
  }
  foreach inst [$block getInsts] {
    if {[string match ${name}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match ${name}_net_* [$net getName]]} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
  }

  lassign $location x y
  set net $from_net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
  foreach load $loads {
    set inst [$load getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $load connect $net
    $inst setDoNotTouch $kept
  }
  foreach string_net [$block getNets] {
    if {[string match ${name}_net_* [$string_net getName]]} {
      $string_net setDoNotTouch 1
    }
  }
  $from_net setDoNotTouch $from_kept
  return $net
}

# Return the delay of one cell of a string at each corner, as {SS s FF s}
# The step is measured along the string's own cells where it has two or more.
# Otherwise the guess stands at SS, and at FF the ratio of the two corners'
# steps along the longest group string, which always has several cells.
proc string_steps {name guess} {
  set cells [string_cells $name]
  set scaled 0
  if {[llength $cells] < 2} {
    set scaled 1
    foreach group {0 1 2 3} {
      set group_cells [string_cells u_stagger.clock_string_g$group]
      if {[llength $group_cells] > [llength $cells]} {
        set cells $group_cells
      }
    }
  }
  if {[llength $cells] < 2} {
    error "clock strings: no string of two cells or more to measure a step on"
  }
  set steps {}
  foreach corner {SS FF} {
    set first [mean_arrival [list [[lindex $cells 0] getName]/Y] core_clk $corner]
    set last [mean_arrival [list [[lindex $cells end] getName]/Y] core_clk $corner]
    dict set steps $corner [expr {($last - $first) / ([llength $cells] - 1)}]
  }
  if {$scaled} {
    set ratio [expr {[dict get $steps FF] / [dict get $steps SS]}]
    set steps [dict create SS $guess FF [expr {$guess * $ratio}]]
  }
  return $steps
}

# Return the change of a string, in cells, that brings its errors at both
# corners closest to zero
# Errors are the delay wanted at each corner, as {SS ps FF ps}. A string of
# one kind of cell moves both corners together, so the count that makes the
# larger of the two remaining errors smallest is taken, which splits the
# drift between the corners evenly.
proc cells_for_both_corners {errors steps lowest highest} {
  set best {}
  for {set change $lowest} {$change <= $highest} {incr change} {
    set worst 0.0
    foreach corner {SS FF} {
      set worst [expr {max($worst, abs([dict get $errors $corner] - $change * [dict get $steps $corner]))}]
    }
    if {$best eq "" || $worst < [lindex $best 1] - 0.01} {
      set best [list $change $worst]
    }
  }
  return [lindex $best 0]
}

# Correct the delay strings once on the present wires
# Each group and the stagger registers aim at the mean of them, so that the
# latency does not grow, as far as the strings can shorten. Groups 2 and 3,
# which clock partitions alone, aim partition_clock_lead ahead of it. Both
# corners count: the partitions' trunks are mostly wire and shrink less from
# SS to FF than the strings and the top's own branches, so groups balanced at
# SS alone come apart at FF, and the partitions' inputs miss hold there.
# Inside holds the partitions' insertion at each corner, as {SS ps FF ps}.
# Returns the number of strings changed.
proc rebalance_groups {inside master step_guess} {
  set block [ord::get_db_block]
  set changed 0
  set port_net [[$block findBTerm core_clk] getNet]
  clock_data_arcs cut
  set errors {}
  foreach corner {SS FF} {
    set means {}
    foreach group {0 1 2 3} {
      dict set means $group [group_mean $group [dict get $inside $corner] $corner]
    }
    dict set means core [mean_arrival [registers_below $port_net] core_clk $corner]
    set target [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}]
    puts [format "clock rebalance %s: groups at %s ps, core at %.1f ps, aim %.1f ps" $corner \
            [join [lmap group {0 1 2 3} {format %.1f [dict get $means $group]}] " "] [dict get $means core] $target]

    # groups 2 and 3 clock partitions alone, which lead the top's registers
    foreach key {0 1 2 3 core} {
      set aim [expr {$key in {2 3} ? $target - $::partition_clock_lead : $target}]
      dict set errors $key $corner [expr {$aim - [dict get $means $key]}]
    }
  }
  foreach key {0 1 2 3 core} {
    set name [expr {$key eq "core" ? "u_stagger.clock_string_core" : "u_stagger.clock_string_g$key"}]
    set cells [string_cells $name]
    set count [llength $cells]
    set steps [string_steps $name $step_guess]
    set lowest [expr {($key eq "core" ? 0 : 1) - $count}]
    set new_count [expr {$count + [cells_for_both_corners [dict get $errors $key] $steps $lowest 40]}]
    puts [format "clock rebalance: %s off by %.1f ps at SS and %.1f ps at FF, cells of %.1f and %.1f ps, string of %d cells to %d" \
            $key [dict get $errors $key SS] [dict get $errors $key FF] [dict get $steps SS] [dict get $steps FF] $count $new_count]
    if {$new_count == $count} {
      continue
    }
    incr changed

    # take the string's loads from its last net, or the port's tree roots
    set end_net [expr {$count > 0 ? [[[lindex $cells end] findITerm Y] getNet] : $port_net}]
    set loads {}
    foreach iterm [$end_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load_name [[$iterm getInst] getName]
      if {$count > 0 || [string match clkbuf* $load_name]} {
        lappend loads $iterm
      }
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    delay_string $name $port_net $loads $new_count $master [list $x $y]
  }
  clock_data_arcs restore
  global_connect
  return $changed
}

# Bring the partitions of group 0 and 1 in line with the group's registers
# These groups hang two partitions and some 1,500 registers on one tree, and
# the routes can move the partitions' branch apart from the registers'. The
# partitions are held partition_clock_lead ahead of the registers at both
# corners as far as one count of cells allows, and strings go ahead of
# whichever side is early against that. Steps hold a string cell's delay at
# each corner, as {SS ps FF ps}.
proc align_partitions {group inside master steps} {
  clock_data_arcs cut
  set ahead [branch_offsets $group $inside]
  set count [cells_for_both_corners $ahead $steps -40 40]
  puts [format "clock align: group %d partitions ahead of their aim by %.1f ps at SS and %.1f ps at FF, %d cells ahead of the registers" \
          $group [dict get $ahead SS] [dict get $ahead FF] $count]
  if {$count != 0} {
    build_align_strings $group [expr {$count < 0 ? "partitions" : "registers"}] [expr {abs($count)}] $master
  }
  clock_data_arcs restore
  global_connect
}

# Return by how much a group's partitions trail their aim at each corner
# The aim is partition_clock_lead ahead of the group's registers, and a
# positive figure asks for cells ahead of the registers.
proc branch_offsets {group inside} {
  set offsets {}
  foreach corner {SS FF} {
    lassign [group_branches $group [dict get $inside $corner] $corner] partitions registers
    dict set offsets $corner [expr {$partitions - $registers + $::partition_clock_lead}]
  }
  return $offsets
}

# Return the mean arrivals of a group's partitions, with their insertion, and
# of its registers, as {partitions registers}
proc group_branches {group inside {corner SS}} {
  set partition_pins {}
  set register_pins {}
  foreach sink [dict get [group_sinks] $group] {
    lassign $sink pin kind
    if {[string match u_pclk_mux* $pin]} {
      continue
    }
    if {$kind eq "partition"} {
      lappend partition_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  return [list [expr {[mean_arrival $partition_pins core_clk $corner] + $inside}] [mean_arrival $register_pins core_clk $corner]]
}

# Delay one side of a group's tree by a string of cells
# The partitions are delayed at their own pins, the registers at every branch
# that leaves the partitions' path towards them.
proc build_align_strings {group side count master} {
  set block [ord::get_db_block]
  set partition_pins {}
  foreach sink [dict get [group_sinks] $group] {
    lassign $sink pin kind
    if {$kind eq "partition"} {
      lappend partition_pins $pin
    }
  }

  # collect the nets on the partitions' branch
  set branch {}
  foreach pin $partition_pins {
    lassign [split $pin /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    while {$net ne "NULL"} {
      dict set branch [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }

  set strings {}
  if {$side eq "partitions"} {
    foreach pin $partition_pins {
      lassign [split $pin /] inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      lappend strings [list [$iterm getNet] [list $iterm]]
    }
  } else {
    dict for {net_name flag} $branch {
      set net [$block findNet $net_name]
      set loads {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        set output [expr {[string match clkbuf* [$inst getName]] ? [[$inst findITerm Y] getNet] : "NULL"}]
        if {$output eq "NULL" || ![dict exists $branch [$output getName]]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] > 0} {
        lappend strings [list $net $loads]
      }
    }
  }
  set index 0
  foreach entry $strings {
    lassign $entry net loads
    lassign [[lindex $loads 0] getAvgXY] found x y
    delay_string u_stagger.clock_align_g${group}_$index $net $loads $count $master [list $x $y]
    incr index
  }
  puts "clock align: group $group, $index strings of $count cells ahead of the $side"
}

# Align a group's partitions and registers again, its strings in place
# The strings that the first alignment left are counted in, as cells ahead of
# the registers (positive) or of the partitions (negative), so that the new
# count replaces them. Returns 1 when the strings changed.
proc realign_partitions {group inside master steps} {
  set block [ord::get_db_block]
  clock_data_arcs cut
  set ahead [branch_offsets $group $inside]
  clock_data_arcs restore

  # find the strings in place and the side they delay
  set present {}
  set side registers
  for {set index 0} {[llength [set cells [string_cells u_stagger.clock_align_g${group}_$index]]] > 0} {incr index} {
    set from_net [[[lindex $cells 0] findITerm A] getNet]
    set loads {}
    foreach iterm [[[[lindex $cells end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set side partitions
        }
      }
    }
    lappend present [list u_stagger.clock_align_g${group}_$index $from_net $loads [llength $cells]]
  }
  set count [expr {[llength $present] > 0 ? [lindex $present 0 3] : 0}]
  set placed [expr {$side eq "registers" ? $count : -$count}]
  set wanted [expr {$placed + [cells_for_both_corners $ahead $steps -40 40]}]
  puts [format "clock realign: group %d partitions ahead of their aim by %.1f ps at SS and %.1f ps at FF, %d cells ahead of the registers, now %d" \
          $group [dict get $ahead SS] [dict get $ahead FF] $placed $wanted]
  if {$wanted == $placed} {
    return 0
  }

  # take the old strings out, then build the new ones
  foreach entry $present {
    lassign $entry name from_net loads
    lassign [[lindex $loads 0] getAvgXY] found x y
    delay_string $name $from_net $loads 0 $master [list $x $y]
  }
  if {$wanted != 0} {
    build_align_strings $group [expr {$wanted > 0 ? "registers" : "partitions"}] [expr {abs($wanted)}] $master
  }
  global_connect
  return 1
}

# Time the routed wires as sign-off extracts them
# The layout is written as DEF and extracted by OpenROAD's extractor with the
# kit's rules and cut resistances, and the wires reach the timer through that
# SPEF, as in the hand-off. The router's own extractor read the trunks to the
# east partitions up to 57 ps early at FF against sign-off's extraction, so
# the groups that it balanced came apart at sign-off.
proc read_extracted_wires {spef} {
  set def [file rootname $spef].def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec {*}$::env(EXTRACT_RUN) $::env(FLOW_DIR)/common/extract.tcl > [file rootname $spef].log 2>@1
  foreach scene {SS FF shift_SS shift_FF capture_SS capture_FF} {
    read_spef -corner $scene $spef
  }
}

# Return the shift gaps at a corner, as {group {registers taps}}
# A gap runs from the latest edge of a group to the earliest of the next, and
# the wrap from group 3 to group 0 of the next 5 ns frame. The first figure
# counts registers, the second the partitions' SRAM taps too, which take no
# shift edge but still draw current on it. Spans come from
# report_group_arrivals.
proc shift_gaps {spans} {
  set gaps {}
  foreach group {0 1 2 3} {
    set next [expr {($group + 1) % 4}]
    set frame [expr {$next == 0 ? 5000.0 : 0.0}]
    set latest [lindex [dict get $spans $group] 1]
    dict set gaps $group [list [expr {[lindex [dict get $spans $next] 5] + $frame - $latest}] \
                            [expr {[lindex [dict get $spans $next] 0] + $frame - $latest}]]
  }
  return $gaps
}

# Measure the shift gaps at SS in the shift mode's scene
proc measure_shift_gaps {insertion label} {
  set_mode shift
  set spans [report_group_arrivals {shift_g0 shift_g1 shift_g2 shift_g3} shift_SS $insertion $label]
  set_mode $::main_mode
  set gaps [shift_gaps $spans]
  dict for {group gap} $gaps {
    puts [format "%s: gap from group %d %.1f ps at registers, %.1f ps with SRAM taps" $label $group {*}$gap]
  }
  return $gaps
}

# Set the length of each group's shift string for the widest smallest gap
# A string sits between the last delay step of groups 1 to 3 and the mux leg
# that only shift selects, so func and capture never see it. A cell more in
# group g moves g's edges later, which widens the gap before g by its early
# delay and narrows the gap after g by its late delay. The counts are chosen
# on that model from the measured gaps, in a few rounds, with the wires
# estimated again between rounds.
proc tune_shift_strings {insertion master rounds parasitics} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set gaps [measure_shift_gaps $insertion "shift strings round $round"]
    set taps [lmap group {0 1 2 3} {lindex [dict get $gaps $group] 1}]

    # early and late delay of one string cell, from the longest string
    set cells [string_cells u_stagger.shift_string_g3]
    set_mode shift
    set first [pin_arrival [[lindex $cells 0] getName]/A shift_g3 shift_SS]
    set last [pin_arrival [[lindex $cells end] getName]/Y shift_g3 shift_SS]
    set_mode $::main_mode
    set early_step [expr {([lindex $last 0] - [lindex $first 0]) / [llength $cells]}]
    set late_step [expr {([lindex $last 1] - [lindex $first 1]) / [llength $cells]}]

    # search the changes to the three strings
    set counts [lmap group {1 2 3} {llength [string_cells u_stagger.shift_string_g$group]}]
    set best {}
    for {set change1 -8} {$change1 <= 8} {incr change1} {
      for {set change2 -8} {$change2 <= 8} {incr change2} {
        for {set change3 -8} {$change3 <= 8} {incr change3} {
          set changes [list 0 $change1 $change2 $change3]
          if {[lindex $counts 0] + $change1 < 1 || [lindex $counts 1] + $change2 < 1 || [lindex $counts 2] + $change3 < 1} {
            continue
          }
          set smallest 1e9
          foreach group {0 1 2 3} {
            set next [expr {($group + 1) % 4}]
            set gap [expr {[lindex $taps $group] + $early_step * [lindex $changes $next] - $late_step * [lindex $changes $group]}]
            set smallest [expr {min($smallest, $gap)}]
          }
          if {$best eq "" || $smallest > [lindex $best 0] + 0.01} {
            set best [list $smallest $changes]
          }
        }
      }
    }
    lassign $best smallest changes
    puts [format "shift strings round %d: cells %.1f ps early, %.1f ps late, changes %s for a smallest gap of %.1f ps" \
            $round $early_step $late_step [lrange $changes 1 end] $smallest]
    if {[lrange $changes 1 end] eq {0 0 0}} {
      break
    }
    foreach group {1 2 3} count $counts {
      set new_count [expr {$count + [lindex $changes $group]}]
      if {$new_count != $count} {
        shift_string $group $new_count $master
      }
    }
    global_connect
    detailed_placement
    if {$round < $rounds} {
      estimate_parasitics $parasitics
    }
  }
}

# Put a string of buffers between a group's last delay step and its mux
proc shift_string {group count master} {
  set block [ord::get_db_block]
  set mux [$block findInst u_stagger.u_mux_g$group]
  set last_step [$block findInst u_stagger.u_delay_g${group}_s[expr {$group - 1}].u_buffer_2]
  delay_string u_stagger.shift_string_g$group [[$last_step findITerm Y] getNet] [list [$mux findITerm B1]] \
    $count $master [$mux getLocation]
}

# Trim the shift strings by swapping string cells to a slower threshold
# A whole string cell moves a group by about 24 ps at SS, too coarse to
# share the four gaps, which add to a few ps over 4 ns. A cell of the same
# size in another threshold has the same outline and pins, so the swap needs
# no new routes and moves the group by the difference of the two delays. The
# swaps are chosen on the same model as the string lengths.
proc trim_shift_strings {insertion fast_master slow_master rounds} {
  set fast [[ord::get_db] findMaster $fast_master]
  set slow [[ord::get_db] findMaster $slow_master]
  for {set round 1} {$round <= $rounds} {incr round} {
    set gaps [measure_shift_gaps $insertion "shift trim round $round"]
    set taps [lmap group {0 1 2 3} {lindex [dict get $gaps $group] 1}]

    # list the fast and slow cells of each string
    set fast_cells [dict create 1 {} 2 {} 3 {}]
    set slow_cells [dict create 1 {} 2 {} 3 {}]
    foreach group {1 2 3} {
      foreach cell [string_cells u_stagger.shift_string_g$group] {
        if {[$cell getMaster] eq $slow} {
          dict lappend slow_cells $group $cell
        } else {
          dict lappend fast_cells $group $cell
        }
      }
    }

    # measure one swap on the longest string at its mux
    set probe [lindex [string_cells u_stagger.shift_string_g3] 0]
    set probe_master [$probe getMaster]
    swap_string_cell $probe $fast
    set_mode shift
    set before [pin_arrival u_stagger.u_mux_g3/B1 shift_g3 shift_SS]
    swap_string_cell $probe $slow
    set after [pin_arrival u_stagger.u_mux_g3/B1 shift_g3 shift_SS]
    set_mode $::main_mode
    swap_string_cell $probe $probe_master
    set early_step [expr {[lindex $after 0] - [lindex $before 0]}]
    set late_step [expr {[lindex $after 1] - [lindex $before 1]}]

    # search the swaps in the three strings
    set best {}
    set ranges [lmap group {1 2 3} {list [expr {-[llength [dict get $slow_cells $group]]}] [llength [dict get $fast_cells $group]]}]
    for {set change1 [lindex $ranges 0 0]} {$change1 <= [lindex $ranges 0 1]} {incr change1} {
      for {set change2 [lindex $ranges 1 0]} {$change2 <= [lindex $ranges 1 1]} {incr change2} {
        for {set change3 [lindex $ranges 2 0]} {$change3 <= [lindex $ranges 2 1]} {incr change3} {
          set changes [list 0 $change1 $change2 $change3]
          set smallest 1e9
          foreach group {0 1 2 3} {
            set next [expr {($group + 1) % 4}]
            set gap [expr {[lindex $taps $group] + $early_step * [lindex $changes $next] - $late_step * [lindex $changes $group]}]
            set smallest [expr {min($smallest, $gap)}]
          }
          set moves [expr {abs($change1) + abs($change2) + abs($change3)}]
          if {$best eq "" || $smallest > [lindex $best 0] + 0.01 ||
              ($smallest > [lindex $best 0] - 0.01 && $moves < [lindex $best 2])} {
            set best [list $smallest $changes $moves]
          }
        }
      }
    }
    lassign $best smallest changes
    puts [format "shift trim round %d: a slower cell adds %.1f ps early, %.1f ps late, swaps %s for a smallest gap of %.1f ps" \
            $round $early_step $late_step [lrange $changes 1 end] $smallest]
    if {[lrange $changes 1 end] eq {0 0 0}} {
      break
    }

    # swap the chosen cells
    foreach group {1 2 3} {
      set change [lindex $changes $group]
      if {$change > 0} {
        foreach cell [lrange [dict get $fast_cells $group] 0 [expr {$change - 1}]] {
          swap_string_cell $cell $slow
        }
      } elseif {$change < 0} {
        foreach cell [lrange [dict get $slow_cells $group] 0 [expr {-$change - 1}]] {
          swap_string_cell $cell $fast
        }
      }
    }
  }
  return [measure_shift_gaps $insertion "shift trimmed"]
}

# Give a string cell another master of the same outline
proc swap_string_cell {cell master} {
  set kept [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  $cell swapMaster $master
  $cell setDoNotTouch $kept
}
