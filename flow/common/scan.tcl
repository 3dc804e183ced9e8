# Scan flops and chains

# Replace each plain flop by the scan flop of the same size and threshold
# The kit's DFFHQN and SDFH cells both drive QN, so the data polarity stays.
# SI is tied to the enable until the chains are stitched by location.
proc scan_swap_flops {excluded_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [scan_port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> size vt]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $excluded_patterns {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }

    # Note the connections, then rebuild the flop under its own name
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "scan swap: $swapped flops swapped, $kept kept out"
  return $swapped
}

# Return the net of a port, made if the port has none
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Order flops into chains from their global placement
# The flops are cut into horizontal bands of equal count, one band a chain,
# and each band is walked in columns from west to east, up one column and
# down the next, so that every link is short and the chain ends at the east.
# Only flops whose names match one of the include patterns are taken, and the
# chains use the port bits from first_port on.
proc scan_stitch_chains {chain_count in_port out_port first_stage_patterns {include_patterns *} {first_port 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $include_patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
        break
      }
    }
  }
  set total [llength $flops]
  if {$total < $chain_count} {
    error "scan stitch: only $total scan flops"
  }
  set flops [lsort -real -index 2 $flops]

  set column_width [expr {10.0 * $dbu}]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $flops $first $last]

    # Walk the band in columns
    set ordered {}
    foreach flop $band {
      set column [expr {int([lindex $flop 1] / $column_width)}]
      set key [expr {$column % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
      lappend ordered [list [lindex $flop 0] $column $key]
    }
    set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]
    set chain_insts {}
    foreach entry $ordered {
      lappend chain_insts [lindex $entry 0]
    }

    # Never end a chain on the first stage of a synchronizer
    set tail [lindex $chain_insts end]
    foreach pattern $first_stage_patterns {
      if {[string match $pattern [$tail getName]]} {
        set chain_insts [linsert [lrange $chain_insts 0 end-1] end-1 $tail]
        break
      }
    }

    set port [expr {$first_port + $chain}]
    scan_link_chain $chain_insts ${in_port}\[$port\] ${out_port}\[$port\]
    lappend lengths [llength $chain_insts]
  }
  puts "scan stitch: $chain_count chains of [join $lengths {, }] flops"
  return $lengths
}

# Wire one chain from its input port through the flops to its output port
proc scan_link_chain {chain_insts in_name out_name} {
  set block [ord::get_db_block]
  set previous [scan_port_net $in_name]
  foreach inst $chain_insts {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [scan_output_net $inst]
  }

  # Move the output port off its tie cell onto the last flop
  set bterm [$block findBTerm $out_name]
  if {$bterm eq "NULL"} {
    error "no port $out_name"
  }
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    scan_remove_idle_tie $old_net
  }
  $bterm connect $previous
}

# Return the QN net of a flop, made if the output is open
proc scan_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# Remove a tie cell whose net nothing reads any more
proc scan_remove_idle_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}
