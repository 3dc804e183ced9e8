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

# Stop unless every delay step still holds its three delay cells in a string
proc stagger_check_cells {} {
  set block [ord::get_db_block]
  set faults {}
  foreach step {g1_s0 g2_s0 g2_s1 g3_s0 g3_s1 g3_s2} {
    set previous ""
    foreach buffer {0 1 2} master {HB4xp67 HB4xp67 HB3xp67} {
      set inst [$block findInst u_stagger.u_delay_${step}.u_buffer_$buffer]
      if {$inst eq "NULL"} {
        lappend faults "u_delay_${step}.u_buffer_$buffer is gone"
        continue
      }
      if {![string match ${master}_* [[$inst getMaster] getName]]} {
        lappend faults "u_delay_${step}.u_buffer_$buffer is [[$inst getMaster] getName]"
      }
      if {$previous ne "" && [[$inst findITerm A] getNet] ne [[$previous findITerm Y] getNet]} {
        lappend faults "u_delay_${step}.u_buffer_$buffer is not driven by the cell before it"
      }
      set previous $inst
    }
  }
  if {[llength $faults] > 0} {
    error "stagger: [llength $faults] faults in the delay steps, first: [lindex $faults 0]"
  }
  puts "stage check: 6 delay steps of 3 cells each in place"
}
