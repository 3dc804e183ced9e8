# Flat timing across the hierarchy

source [file join [file dirname [info script]] layout_check.tcl]
set skew_limit 100.0
set stagger_limit 1000.0
set group_share_limit 0.30
set shift_period 5000.0
set partitions {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}

# Check the inputs of this mode and corner
foreach name {PLATFORM_DIR MACRO_LIBS FLAT_MODE FLAT_CORNER FLAT_SDC_DIR FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST \
              FLAT_TOP_SPEF FLAT_PARTITION_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_abort "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC_DIR)/$mode.sdc
set missing {}
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_PARTITION_SPEF) $sdc {*}$::env(MACRO_LIBS)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  check_abort "[llength $missing] inputs missing: [join $missing {, }]"
}
foreach {netlist spef} [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF)] {
  if {[file mtime $spef] < [file mtime $netlist]} {
    check_abort "$spef is older than $netlist, so it belongs to an earlier layout"
  }
}
puts "timing: $mode at $corner"
puts "timing: top [file normalize $::env(FLAT_TOP_NETLIST)] with [file normalize $::env(FLAT_TOP_SPEF)]"
puts "timing: partitions [file normalize $::env(FLAT_PARTITION_NETLIST)] with [file normalize $::env(FLAT_PARTITION_SPEF)]"
if {[info exists ::env(FLAT_THREADS)]} {
  set_thread_count $::env(FLAT_THREADS)
}

# Read the cell views of this corner
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Link the top with the partitions' netlist
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design stettler_ecc} message]} {
  check_abort "the netlists did not link: $message"
}

# Read the top's parasitics and each partition's under its instance
# The parasitics come before the constraints, because the port budgets are
# placed at the mean clock arrival of the routed trees.
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# Cut or restore the data arcs that join clock paths
# The enables of the clock gates and the selects of the stagger's clock muxes
# carry data into clock paths, so clock arrivals are read with them cut.
proc clock_data_arcs {action} {
  set command [expr {$action eq "cut" ? "set_disable_timing" : "unset_disable_timing"}]
  $command -from ENA -to GCLK [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  foreach leg {A2 B2} {
    $command -from $leg -to Y [get_cells u_stagger.u_mux_g*]
  }
}

# Read the mode's constraints
clock_data_arcs cut
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  check_abort "the constraints did not load: $message"
}
set_propagated_clock [all_clocks]
clock_data_arcs restore

# Drop the inferred gating checks on the stagger's clock muxes
# The timer treats each delay select as a gate on the clock beside it. The
# stagger switches a select only with every group gate closed at the edge
# before, at the switch and at the four edges after it (the assertions
# quiet_switch and quiet_settle in shift_stagger), so no clock pulse reaches
# the mux while its select moves.
set_disable_inferred_clock_gating [get_cells u_stagger.u_mux_g*]

# Apply the partitions' own mode constraints inside the partitions
# The top's files reach the top's cells alone, and their case analysis on
# scan_en stops at the stagger's enable registers. Each partition's files hold
# its scan enable low outside shift and derate its SRAMs by 10% for their
# typical views. In shift the partitions' scan flops take the five core
# periods that the top's files give the top's own, for the same reason.
set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
if {$mode eq "shift"} {
  set group_enables [get_cells u_stagger.scan_enable_group*]
  set_multicycle_path -setup -start 5 -from $group_enables -to $scan_enables
  set_multicycle_path -hold -start 6 -from $group_enables -to $scan_enables
} else {
  set_case_analysis 0 $scan_enables
}
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
puts "timing: [llength $scan_enables] scan enables [expr {$mode eq "shift" ? "given five core periods" : "held low"}]"
puts "timing: linked stettler_ecc with [llength $partitions] partitions"

# Return the worst or total negative slack of setup (max) or hold (min)
proc slack_figure {report kind} {
  with_output_to_variable text [list $report -$kind -digits 1]
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    check_abort "$report -$kind gave no figure"
  }
  return $value
}

# Judge setup and hold
set setup [slack_figure report_worst_slack max]
set hold [slack_figure report_worst_slack min]
puts [format "FIGURE flat_%s_%s_setup_ps %.1f" $mode $corner $setup]
puts [format "FIGURE flat_%s_%s_hold_ps %.1f" $mode $corner $hold]
puts [format "FIGURE flat_%s_%s_setup_tns_ps %.1f" $mode $corner [slack_figure report_tns max]]
puts [format "FIGURE flat_%s_%s_hold_tns_ps %.1f" $mode $corner [slack_figure report_tns min]]
foreach kind {max min} {
  with_output_to_variable paths [list report_checks -path_delay $kind -group_path_count 1 -format end -digits 1]
  set group ""
  foreach line [split $paths \n] {
    if {[regexp {^(max|min)_delay/(setup|hold) group (.*)$} $line -> - check group]} {
      continue
    }
    if {$group ne "" && [regexp {^(\S+) .* ([-0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
      puts "timing: $mode $corner $check $group worst $slack ps at $endpoint"
      set group ""
    }
  }
}
check_result "flat setup $mode $corner" [expr {$setup >= 0.0}] [format "worst slack %.1f ps" $setup]
check_result "flat hold $mode $corner" [expr {$hold >= 0.0}] [format "worst slack %.1f ps" $hold]

# Return the early and late arrival of a clock's rising edge at a pin in ps
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Return the clock pins of a clock's rising-edge registers and macros
proc clock_sinks {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

# Read clock arrivals with the data arcs into the clock paths cut
clock_data_arcs cut

# Judge core skew over every register of both levels
# The skew is the spread of the late arrivals, with the derate, at every
# core_clk register. The SRAM clock pins take an early tap by design, so they
# are shown beside the figure but not counted in it.
if {$mode eq "func"} {
  lassign [clock_sinks core_clk] registers macros
  set lates {}
  foreach pin $registers {
    set arrival [clock_arrival $pin core_clk]
    if {$arrival ne ""} {
      lappend lates [lindex $arrival 1]
    }
  }
  if {[llength $lates] < [llength $registers]} {
    check_abort "[expr {[llength $registers] - [llength $lates]}] of [llength $registers] core_clk registers have no arrival"
  }
  set macro_lates [lmap pin $macros {lindex [clock_arrival $pin core_clk] 1}]
  set skew [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
  puts [format "timing: core_clk at %d registers from %.1f to %.1f ps, at %d SRAMs from %.1f to %.1f ps" \
          [llength $lates] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] [llength $macro_lates] \
          [tcl::mathfunc::min {*}$macro_lates] [tcl::mathfunc::max {*}$macro_lates]]
  puts [format "FIGURE flat_core_skew_%s_ps %.1f" $corner $skew]
  if {$corner eq "SS"} {
    check_result "core skew" [expr {$skew <= $skew_limit}] \
      [format "%.1f ps over %d registers, at most %.0f" $skew [llength $lates] $skew_limit]
  }
}

# Judge the stagger of the shift groups at the slow corner
# Every clock pin of a group counts, the partitions' SRAM taps too. Group 3
# is held against group 0 of the next shift period.
if {$mode eq "shift" && $corner eq "SS"} {
  set flop_total 0
  foreach group {0 1 2 3} {
    lassign [clock_sinks shift_g$group] registers macros
    set count($group) [llength $registers]
    incr flop_total $count($group)
    set earliest($group) {}
    set latest($group) {}
    foreach pin [concat $registers $macros] {
      if {$pin eq [lindex $macros 0]} {
        set register_earliest($group) $earliest($group)
      }
      set arrival [clock_arrival $pin shift_g$group]
      if {$arrival eq ""} {
        check_abort "no shift_g$group arrival at [get_full_name $pin]"
      }
      lassign $arrival early late
      if {$earliest($group) eq "" || $early < $earliest($group)} {
        set earliest($group) $early
        set earliest_pin [get_full_name $pin]
      }
      if {$latest($group) eq "" || $late > $latest($group)} {
        set latest($group) $late
        set latest_pin [get_full_name $pin]
      }
    }
    if {$earliest($group) eq ""} {
      check_abort "shift_g$group reaches no register"
    }
    if {![info exists register_earliest($group)]} {
      set register_earliest($group) $earliest($group)
    }
    puts [format "timing: shift_g%d at %d registers and %d SRAMs, early %.1f ps at %s, late %.1f ps at %s" \
            $group $count($group) [llength $macros] $earliest($group) $earliest_pin $latest($group) $latest_pin]
  }
  foreach group {0 1 2 3} {
    set share [expr {double($count($group)) / $flop_total}]
    puts [format "FIGURE stagger_group%d_share_pct %.1f" $group [expr {100.0 * $share}]]
    check_result "group $group share" [expr {$share <= $group_share_limit}] \
      [format "%.1f%% of %d registers, at most %.0f%%" [expr {100.0 * $share}] $flop_total [expr {100.0 * $group_share_limit}]]
  }
  foreach group {0 1 2 3} {
    set next [expr {($group + 1) % 4}]
    set frame [expr {$next == 0 ? $shift_period : 0.0}]
    set spacing [expr {$earliest($next) + $frame - $latest($group)}]
    puts [format "timing: group %d to group %d %.1f ps at registers alone" $group $next \
            [expr {$register_earliest($next) + $frame - $latest($group)}]]
    puts [format "FIGURE stagger_g%d_g%d_ps %.1f" $group $next $spacing]
    check_result "stagger $group to $next" [expr {$spacing >= $stagger_limit}] \
      [format "earliest edge of group %d %.1f ps after the latest of group %d, at least %.0f" \
         $next $spacing $group $stagger_limit]
  }
}
check_verdict
