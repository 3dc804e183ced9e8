# Stage checks

# Stop on a constraint that matched nothing when the constraints were read
proc check_constraints_read {} {
  set warnings [regexp -all -line -inline {^.*WARNING.*$} $::sdc_messages]
  if {[llength $warnings] > 0} {
    error "constraints: [llength $warnings] warnings while reading them, first: [lindex $warnings 0]"
  }
  puts "stage check: constraints read without warnings"
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constraints_complete {} {
  tee -variable report -quiet {check_setup -verbose}
  if {[string trim $report] ne ""} {
    puts $report
    error "constraints: the timing setup has gaps"
  }
  puts "stage check: every endpoint constrained"
}

# Stop on a macro that is unplaced, off the core, off the grid or on another
proc check_macros_legal {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "macros: [join $faults {; }]"
  }
  puts "stage check: [llength $macros] macros legal"
}

# Stop on a supply pin without a net, or a supply net with loose shapes
# Before legal placement the cells are off the rails, so the grid is then
# judged as at the floorplan.
proc check_supplies {legal} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "supplies: [llength $loose] supply pins without a net, first [lindex $loose 0]"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {$legal} {
        check_power_grid -net [$net getName]
      } else {
        check_power_grid -net [$net getName] -floorplanning
      }
    }
  }
  puts "stage check: every supply pin on a connected grid"
}

# Report the share of cell area in hold buffers
# Repair names every buffer it adds for hold with the prefix hold, so the
# share counts those against all cells but macros, taps and fillers.
proc report_hold_share {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "hold cells: %d cells, %.1f um2 of %.1f um2 cell area (%.2f%%)" \
          $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
}

# Report the spread of register clock arrivals at each corner
# Macro clock pins are left out, since they take an early tap on purpose.
proc report_register_arrivals {label} {
  set block [ord::get_db_block]
  set found [::clock_arrival::sinks core_clk]
  foreach corner_name $::corners {
    set times {}
    dict for {pin time} [dict get $found $corner_name] {
      set inst [$block findInst [file dirname [get_full_name $pin]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        continue
      }
      lappend times $time
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock arrivals %s at %s: %d registers, %.1f to %.1f ps, mean %.1f ps" $label $corner_name \
            [llength $times] [lindex $times 0] [lindex $times end] $mean]
  }
}
