# Stagger clock cells

# Keep the delay steps and the group clock muxes as the RTL built them
# Repair and the tree builder would take the delay steps for spare buffers and
# remove, resize or merge them, which takes the stagger out of shift mode. The
# nets inside each delay string are kept too, but not the mux outputs, which
# carry the group trees.
proc stagger_keep_cells {} {
  set block [ord::get_db_block]
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_stagger.u_delay_g* $name] && ![string match u_stagger.u_mux_g* $name]} {
      continue
    }
    $inst setDoNotTouch 1
    incr kept
    if {[string match u_stagger.u_mux_g* $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
      }
    }
  }
  puts "stagger: $kept delay and mux cells kept"
}

# Stop unless every group's shift leg still runs from its gate to its mux
# Each delay step keeps its three cells in a string, as delay cells or, once
# the clock tree stage has resized them, as buffers, and the last step reaches
# the mux either directly or through the group's shift string.
proc stagger_check_cells {} {
  set block [ord::get_db_block]
  set faults {}
  set cells 0
  foreach group {1 2 3} {
    set previous [$block findInst u_stagger.u_gate_g$group.u_icg]
    set output GCLK
    for {set step 0} {$step < $group} {incr step} {
      foreach buffer {0 1 2} {
        set inst [$block findInst u_stagger.u_delay_g${group}_s${step}.u_buffer_$buffer]
        if {$inst eq "NULL"} {
          lappend faults "u_delay_g${group}_s${step}.u_buffer_$buffer is gone"
          continue
        }
        if {![regexp {^(HB[34]xp67|BUFx4)_} [[$inst getMaster] getName]]} {
          lappend faults "u_delay_g${group}_s${step}.u_buffer_$buffer is [[$inst getMaster] getName]"
        }
        if {[[$inst findITerm A] getNet] ne [[$previous findITerm $output] getNet]} {
          lappend faults "u_delay_g${group}_s${step}.u_buffer_$buffer is not driven by the cell before it"
        }
        set previous $inst
        set output Y
        incr cells
      }
    }
    foreach inst [string_cells u_stagger.shift_string_g$group] {
      if {[[$inst findITerm A] getNet] ne [[$previous findITerm $output] getNet]} {
        lappend faults "[$inst getName] is not driven by the cell before it"
      }
      set previous $inst
      incr cells
    }
    set mux [$block findInst u_stagger.u_mux_g$group]
    if {[[$mux findITerm B1] getNet] ne [[$previous findITerm $output] getNet]} {
      lappend faults "u_mux_g$group/B1 is not driven by the end of the group's shift leg"
    }
  }
  if {[llength $faults] > 0} {
    error "stagger: [llength $faults] faults in the shift legs, first: [lindex $faults 0]"
  }
  puts "stage check: shift legs of groups 1 to 3 in place, $cells cells"
}

# Return the cells of a string by name, in order
proc string_cells {name} {
  set block [ord::get_db_block]
  set cells {}
  for {set index 0} {[set inst [$block findInst ${name}_$index]] ne "NULL"} {incr index} {
    lappend cells $inst
  }
  return $cells
}

# Resize the delay steps' cells to buffers
# The delay cells' slow edges make their delay at SS differ by about 20%
# between the early and the late analysis, against about 12% for BUFx4, and
# that difference eats into every gap of the stagger. The steps keep their
# cells and names, and each group's shift string makes up the rest.
proc stagger_resize_steps {master} {
  set block [ord::get_db_block]
  set new_master [[ord::get_db] findMaster $master]
  foreach inst [$block getInsts] {
    if {[string match u_stagger.u_delay_g*.u_buffer_* [$inst getName]]} {
      $inst setDoNotTouch 0
      $inst swapMaster $new_master
      $inst setDoNotTouch 1
    }
  }
}
