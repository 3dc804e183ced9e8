# Flat timing, core skew and shift stagger across the hierarchy

source [file join [file dirname [info script]] layout_check.tcl]
set skew_limit 0.100
set stagger_limit 1.000
set group_share_limit 0.30
set derate 0.05
set partitions {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}

# Check that every level's final netlist and parasitics exist
foreach name {PLATFORM_DIR FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC_DIR FLAT_CORNERS FLAT_MODES MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_abort "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set corners $::env(FLAT_CORNERS)
set modes $::env(FLAT_MODES)
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST)]
foreach corner $corners {
  lappend inputs [format $::env(FLAT_TOP_SPEF) $corner] [format $::env(FLAT_PARTITION_SPEF) $corner]
}
foreach mode $modes {
  lappend inputs $::env(FLAT_SDC_DIR)/$mode.sdc
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  check_abort "[llength $missing] inputs missing: [join $missing {, }]"
}

# Read the views of every corner
if {[info exists ::env(FLAT_THREADS)]} {
  set_thread_count $::env(FLAT_THREADS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# Link the top with every partition's netlist and parasitics
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design stettler_ecc
foreach corner $corners {
  read_spef -corner $corner [format $::env(FLAT_TOP_SPEF) $corner]
  foreach partition $partitions {
    read_spef -corner $corner -path $partition [format $::env(FLAT_PARTITION_SPEF) $corner]
  }
}
puts "timing: linked stettler_ecc with [llength $partitions] partitions at $corners"

# Apply the OCV derate on clock and data
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# Return the early and late arrival of a clock at a pin in ns
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Judge slack of every mode and corner
foreach mode $modes {
  read_sdc $::env(FLAT_SDC_DIR)/$mode.sdc
  foreach corner $corners {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    puts [format "FIGURE flat_%s_%s_setup_ns %.3f" $mode $corner $setup]
    puts [format "FIGURE flat_%s_%s_hold_ns %.3f" $mode $corner $hold]
    check_result "flat setup $mode $corner" [expr {$setup >= 0.0}] [format "worst slack %.3f ns" $setup]
    check_result "flat hold $mode $corner" [expr {$hold >= 0.0}] [format "worst slack %.3f ns" $hold]
  }

  # Judge core skew over every register of the block
  # The SRAMs take an early tap on purpose, so their clock pins are left out.
  if {$mode eq "func"} {
    foreach corner $corners {
      set early_most {}
      set late_most {}
      foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
          continue
        }
        set arrival [clock_arrival [get_full_name $pin] core_clk $corner]
        if {$arrival eq ""} {
          continue
        }
        lassign $arrival early late
        set early_most [expr {$early_most eq "" ? $early : min($early_most, $early)}]
        set late_most [expr {$late_most eq "" ? $late : max($late_most, $late)}]
      }
      if {$early_most eq ""} {
        check_abort "no core_clk arrival at any register in func"
      }
      set skew [expr {$late_most - $early_most}]
      puts [format "FIGURE flat_core_skew_%s_ns %.3f" $corner $skew]
      check_result "core skew $corner" [expr {$skew <= $skew_limit}] \
        [format "%.3f to %.3f ns, skew %.3f ns, at most %.3f" $early_most $late_most $skew $skew_limit]
    }
  }

  # Judge the stagger between groups at the slow corner
  if {$mode eq "shift"} {
    set flop_total 0
    foreach group {0 1 2 3} {
      set earliest($group) {}
      set latest($group) {}
      set pins [all_registers -clock shift_g$group -clock_pins]
      set count($group) [llength $pins]
      incr flop_total $count($group)
      foreach pin $pins {
        set arrival [clock_arrival [get_full_name $pin] shift_g$group SS]
        if {$arrival eq ""} {
          continue
        }
        lassign $arrival early late
        set earliest($group) [expr {$earliest($group) eq "" ? $early : min($earliest($group), $early)}]
        set latest($group) [expr {$latest($group) eq "" ? $late : max($latest($group), $late)}]
      }
      if {$earliest($group) eq ""} {
        check_abort "no shift_g$group arrival at any register"
      }
      puts [format "timing: group %d, %d registers, clock from %.3f to %.3f ns" \
              $group $count($group) $earliest($group) $latest($group)]
    }
    foreach group {0 1 2 3} {
      set share [expr {double($count($group)) / $flop_total}]
      puts [format "FIGURE stagger_group%d_share_pct %.1f" $group [expr {100.0 * $share}]]
      check_result "group $group share" [expr {$share <= $group_share_limit}] \
        [format "%.1f%% of %d registers" [expr {100.0 * $share}] $flop_total]
    }
    foreach group {0 1 2} {
      set next [expr {$group + 1}]
      set spacing [expr {$earliest($next) - $latest($group)}]
      puts [format "FIGURE stagger_g%d_g%d_ns %.3f" $group $next $spacing]
      check_result "stagger $group to $next" [expr {$spacing >= $stagger_limit}] \
        [format "earliest of group %d %.3f ns after the latest of group %d" $next $spacing $group]
    }
  }
}
check_verdict
