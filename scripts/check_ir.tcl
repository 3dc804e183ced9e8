# Static IR drop of one level in one scenario

source [file join [file dirname [info script]] layout_check.tcl]
set partitions {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}

# Check the inputs of this level and scenario
foreach name {PLATFORM_DIR CHECK_DEF MACRO_LIBS IR_SCENARIO IR_SCALE IR_SUPPLY IR_SOURCES IR_SRAM_MW IR_SRAM_RATE IR_REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_abort "$name is not set"
  }
}
set scenario $::env(IR_SCENARIO)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
set inputs [list $::env(CHECK_DEF) {*}$::env(MACRO_LIBS)]
if {$scenario eq "workload"} {
  set activity_names {IR_POWER_TABLE}
} else {
  set activity_names {IR_ACTIVITY IR_SCOPE IR_SDC}
}
foreach name $activity_names {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_abort "$name is not set"
  }
}
foreach name {IR_POWER_TABLE IR_ACTIVITY IR_SDC IR_PARTITION_RESULT} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend inputs $::env($name)
  }
}
if {$::env(IR_SOURCES) ne "pins"} {
  lappend inputs $::env(IR_SOURCES)
}
foreach file $inputs {
  if {![file readable $file]} {
    check_abort "no input at $file"
  }
}
set_thread_count [expr {[info exists ::env(IR_THREADS)] ? $::env(IR_THREADS) : 1}]
set block [check_read_layout]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(IR_REPORT_DIR)

# Read the typical corner's timing views
# The workload's power was found at the typical corner, so the drop is taken
# there as well.
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Give the grid's layers their resistance
# The technology LEF gives none, so each metal takes the platform's wire
# resistance per micron at its minimum width, and each via its resistance per
# cut. M8 and M9 have no entry and take M7's sheet resistance.
set handle [open $platform/setRC.tcl]
set rc_text [read $handle]
close $handle
set tech [ord::get_db_tech]
set sheet [dict create]
foreach {- kind layer kilohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\w+) -resistance (\S+)} $rc_text] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    continue
  }
  if {$kind eq "via"} {
    $tech_layer setResistance [expr {1e3 * $kilohms}]
  } else {
    dict set sheet $layer [expr {1e3 * $kilohms * [$tech_layer getWidth] / double($dbu)}]
    $tech_layer setResistance [dict get $sheet $layer]
  }
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [dict get $sheet M7]
}
puts "ir: sheet resistance [join [lmap {layer ohms} $sheet {format {%s %.3f} $layer $ohms}] {, }] ohm"

# Set the SRAMs' power from their estimates
set sram_power [dict create]
foreach entry $::env(IR_SRAM_MW) {
  lassign [split $entry =] master milliwatts
  dict set sram_power $master [expr {1e-3 * $milliwatts * $::env(IR_SRAM_RATE)}]
}

# Take the partitions' power from the partition's own run
set partition_power 0.0
if {[info exists ::env(IR_PARTITION_RESULT)] && $::env(IR_PARTITION_RESULT) ne ""} {
  set handle [open $::env(IR_PARTITION_RESULT)]
  set text [read $handle]
  close $handle
  if {![regexp -line "^FIGURE ir_power_ecc_channel_${scenario}_mw (\\S+)$" $text -> milliwatts]} {
    check_abort "$::env(IR_PARTITION_RESULT) gives no partition power for $scenario"
  }
  set partition_power [expr {1e-3 * $milliwatts}]
}

# Read each logic cell's power
# The workload's power comes from the power report of the final netlist. Cells
# that the report does not name (added or renamed by a later repair) get none,
# and the others are scaled to keep the report's total. Shift power comes from the
# activity of a netlist simulation with random scan data.
set cell_power [dict create]
if {$scenario eq "workload"} {
  set handle [open $::env(IR_POWER_TABLE)]
  gets $handle header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    check_abort "$::env(IR_POWER_TABLE) is not a power table by instance"
  }
  set table [dict create]
  set table_total 0.0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set cell [lindex $fields 1]
    if {[dict exists $sram_power $cell] || $cell eq "ecc_channel"} {
      continue
    }
    dict set table [lindex $fields 0] [lindex $fields end]
    set table_total [expr {$table_total + [lindex $fields end]}]
  }
  close $handle
  set matched 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[dict exists $table $plain]} {
      set power [dict get $table $plain]
      dict set cell_power $name $power
      set matched [expr {$matched + $power}]
    }
  }
  if {$table_total <= 0.0} {
    check_abort "$::env(IR_POWER_TABLE) gives no logic power"
  }
  set share [expr {$matched / $table_total}]
  puts [format "ir: power table %s, %.3f mW of logic, %.1f%% of it on cells of this layout" \
          $::env(IR_POWER_TABLE) [expr {1e3 * $table_total}] [expr {100.0 * $share}]]
  check_result "power table matches the layout" [expr {$share >= 0.95}] \
    [format "%.1f%% of the report's power on cells of this layout, at least 95%%" [expr {100.0 * $share}]]
  dict for {name power} $cell_power {
    dict set cell_power $name [expr {$power / $share}]
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(IR_REPORT_DIR)/${level}_$scenario.spef
  read_spef $::env(IR_REPORT_DIR)/${level}_$scenario.spef
  read_sdc $::env(IR_SDC)
  puts "ir: activity $::env(IR_ACTIVITY) under $::env(IR_SCOPE)"
  read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
  with_output_to_variable annotation report_activity_annotation
  set counts [dict create]
  foreach {- source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
    dict set counts $source $count
  }
  set annotated [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
  set unannotated [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]
  set share [expr {$annotated + $unannotated > 0 ? double($annotated) / ($annotated + $unannotated) : 0.0}]
  puts [format "ir: %d of %d pins take their activity from the dump" $annotated [expr {$annotated + $unannotated}]]
  check_result "activity covers the netlist" [expr {$share >= 0.95}] \
    [format "%.1f%% of the pins annotated, at least 95%%" [expr {100.0 * $share}]]
  set scene [sta::cmd_scene]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_power $master] || [$inst getName] in $partitions} {
      continue
    }
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
      continue
    }
    dict set cell_power [$inst getName] [lindex [sta::instance_power $sta_inst $scene] end]
  }
}

# Give every instance its power at the scenario's scale
# The SRAMs are scaled as they are set, so that the solve takes the power that
# the log line and the top's partition figure report.
set logic 0.0
set srams 0.0
set sram_count 0
set partition_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_power $master]} {
    set power [expr {[dict get $sram_power $master] * $scale}]
    set srams [expr {$srams + $power}]
    incr sram_count
  } elseif {$master eq "ecc_channel"} {
    set power $partition_power
    incr partition_count
  } elseif {[dict exists $cell_power $name]} {
    set power [expr {[dict get $cell_power $name] * $scale}]
    set logic [expr {$logic + $power}]
  } else {
    set power 0.0
  }
  set_pdnsim_inst_power -inst $name -power $power
}
if {$level eq "stettler_ecc" && ($partition_count != [llength $partitions] || $partition_power <= 0.0)} {
  check_abort "the top needs the partition's power for its $partition_count partitions"
}
set total [expr {$logic + $srams + $partition_count * $partition_power}]
puts [format "ir: %s %s power %.3f mW: logic %.3f mW at %.2f times, %d SRAMs %.3f mW, %d partitions %.3f mW each" \
        $level $scenario [expr {1e3 * $total}] [expr {1e3 * $logic}] $scale $sram_count [expr {1e3 * $srams}] \
        $partition_count [expr {1e3 * $partition_power}]]
puts [format "FIGURE ir_power_%s_%s_mw %.4f" $level $scenario [expr {1e3 * ($logic + $srams)}]]

# Write the supply sources of one rail
# The top is fed at the bump feed points. The partition is fed over its own
# supply pins, which the top's grid holds at the rail's voltage.
proc write_sources {rail voltage file} {
  set handle [open $file w]
  set count 0
  if {$::env(IR_SOURCES) eq "pins"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {int(1.08 * $dbu)}]
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] getName] ne $rail} {
        continue
      }
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set width [expr {[$box xMax] - [$box xMin]}]
          set height [expr {[$box yMax] - [$box yMin]}]
          set long [expr {max($width, $height)}]
          set short [expr {min($width, $height)}]
          for {set offset [expr {$short / 2}]} {$offset < $long} {incr offset $step} {
            if {$width >= $height} {
              set x [expr {[$box xMin] + $offset}]
              set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
              set x [expr {([$box xMin] + [$box xMax]) / 2}]
              set y [expr {[$box yMin] + $offset}]
            }
            puts $handle [format "%.3f, %.3f, %.3f, %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                            [expr {double($short) / $dbu}] $voltage]
            incr count
          }
        }
      }
    }
  } else {
    set sources [open $::env(IR_SOURCES)]
    set text [read $sources]
    close $sources
    if {![regexp "sources\\.$rail = \\\[(.*?)\\n\\\]" $text -> list]} {
      check_abort "no $rail sources in $::env(IR_SOURCES)"
    }
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $list] {
      puts $handle [format "%.3f, %.3f, 1.0, %.3f" $x $y $voltage]
      incr count
    }
  }
  close $handle
  return $count
}

# Solve each rail and judge the drop
foreach rail {VDD VSS} {
  set voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
  set prefix $::env(IR_REPORT_DIR)/${level}_${scenario}_$rail
  set_pdnsim_net_voltage -net $rail -voltage $voltage
  set count [write_sources $rail $voltage $prefix.vsrc]
  if {$count == 0} {
    check_abort "no $rail sources for $level"
  }
  if {[catch {analyze_power_grid -net $rail -vsrc $prefix.vsrc -voltage_file $prefix.csv -error_file $prefix.errors} message]} {
    check_abort "the $rail solve failed: $message"
  }
  set worst 0.0
  set place ""
  set handle [open $prefix.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set place "[lindex $fields 0] ([string trim [lindex $fields 3]], [string trim [lindex $fields 4]])"
    }
  }
  close $handle
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "ir: %s %s %s from %d sources, worst drop %.2f mV at %s" $level $scenario $rail $count \
          [expr {1e3 * $worst}] $place]
  puts [format "FIGURE ir_%s_%s_%s_pct %.3f" $level $scenario $rail $percent]
  check_result "$rail solved" [expr {$worst > 0.0}] [format "worst drop %.2f mV, %.3f%%" [expr {1e3 * $worst}] $percent]
}
check_verdict
