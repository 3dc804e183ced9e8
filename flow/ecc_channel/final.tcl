# Partition final database and report

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ecc_channel/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Save the routed layout before extraction, which drops the router's patches
save_stage final

# Count utilization as cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used_area 0.0
set mix {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr mix $vt
  }
}
puts [format "utilization: %.1f um2 of %.1f um2 core (%.1f%%)" $used_area $core_area [expr {100.0 * $used_area / $core_area}]]
set cell_total [expr {[dict get $mix R] + [dict get $mix L] + [dict get $mix SL]}]
puts "threshold mix: RVT [dict get $mix R], LVT [dict get $mix L], SLVT [dict get $mix SL]\
 ([format %.1f [expr {100.0 * [dict get $mix SL] / $cell_total}]]% SLVT) of $cell_total cells"

source $::env(FLOW_DIR)/common/stage_checks.tcl
report_hold_share

# Sum the signal wire length
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr total [[$net getWire] getLength]
  }
}
puts [format "wire length: %.0f um" [expr {double($total) / $dbu}]]

# Report timing on extracted wires at each corner
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts "final ecc_channel"
report_register_arrivals "routed"
foreach corner_name $corners {
  report_clock_skew -scenes $corner_name -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
