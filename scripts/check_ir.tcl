# Static IR drop of one level for one activity

source [file join [file dirname [info script]] layout_check.tcl]
set supply 0.63

# Check the inputs of this level and scenario
foreach name {PLATFORM_DIR CHECK_DEF MACRO_LIBS IR_SDC IR_ACTIVITY IR_SCOPE IR_SCALE IR_SOURCE_TYPE IR_SCENARIO IR_REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_abort "$name is not set"
  }
}
foreach file [list $::env(IR_SDC) $::env(IR_ACTIVITY)] {
  if {![file readable $file]} {
    check_abort "no input at $file"
  }
}
set block [check_read_layout]
set level [$block getName]

# Read the slow corner's timing views, constraints and activity
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_sdc $::env(IR_SDC)
read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
source $platform/setRC.tcl

# Solve each rail and scale the drop to the scenario's power
# The grid is linear, so the drop at 1.25 times the power is 1.25 times the
# drop at the simulated power.
if {$::env(IR_SOURCE_TYPE) eq "BUMPS"} {
  set_pdnsim_source_settings -bump_dx 50 -bump_dy 50
}
foreach rail {VDD VSS} {
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
  set report $::env(IR_REPORT_DIR)/${level}_$::env(IR_SCENARIO)_$rail.csv
  analyze_power_grid -net $rail -source_type $::env(IR_SOURCE_TYPE) -voltage_file $report
  set worst 0.0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4 || ![string is double -strict [lindex $fields end]]} {
      continue
    }
    set drop [expr {abs([lindex $fields end] - ($rail eq "VDD" ? $supply : 0.0))}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  set percent [expr {100.0 * $::env(IR_SCALE) * $worst / $supply}]
  puts [format "ir: %s %s %s worst drop %.2f mV at the simulated power" $level $::env(IR_SCENARIO) $rail [expr {1000.0 * $worst}]]
  puts [format "FIGURE ir_%s_%s_%s_pct %.3f" $level $::env(IR_SCENARIO) $rail $percent]
  check_result "$rail solved" [expr {$worst > 0.0}] "worst drop [format %.4f $worst] V"
}
check_verdict
