# Partition repair and detailed placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ecc_channel/settings.tcl

# Buffer each port that meets logic
# A port may drive or be driven by a register, never a gate straight away, so
# each input that feeds anything else and each output that anything else
# drives gets a buffer of its own. Inverters and buffers count as logic here,
# because repair later rebuilds them into gates (rsp_in_event[83] met an
# AO32 so). The buffers and the wires to their ports are kept from repair,
# which otherwise removed half of them or put a gate between port and buffer.
proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match SDFH* $name] || [string match DFF* $name]}]
}
set block [ord::get_db_block]
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {core_clk scan_en}} {
    continue
  }
  set meets_logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      set meets_logic 0
      break
    }
    if {![is_register $inst]} {
      set meets_logic 1
    }
  }
  if {$meets_logic} {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
    lappend buffered [$bterm getName]
  }
}
puts "port buffers: [llength $buffered] ports buffered"

# Put a delay cell behind scan_en
# Its first flops sit near the port and missed shift hold by 2 ps at FF, and
# func mode, where scan_en is held, gives repair no sight of those paths. The
# 40 ps at FF costs nothing against the 2.8 ns shift budget.
set scan_enable_buffer [insert_buffer -buffer_cell $scan_enable_buffer_cell -net scan_en \
  -buffer_name scan_enable_delay -net_name scan_enable_delayed]
set_dont_touch $scan_enable_buffer
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# Repair slew, load and fanout, then buffer long wires
# Case analysis holds test_mode and scan_en, which hides their slew from
# repair while sign-off checks it in every mode, so it is lifted for this step.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(FLOW_SDC)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

# Check macros and supplies on the legal placement
source $::env(FLOW_DIR)/common/stage_checks.tcl
check_macros_legal
check_supplies 1

# Report timing at the slow corner
estimate_parasitics -placement
puts "placed ecc_channel"
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Count cells by threshold voltage
set mix {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr mix $vt
  }
}
set cell_total [expr {[dict get $mix R] + [dict get $mix L] + [dict get $mix SL]}]
puts "threshold mix: RVT [dict get $mix R], LVT [dict get $mix L], SLVT [dict get $mix SL]\
 ([format %.1f [expr {100.0 * [dict get $mix SL] / $cell_total}]]% SLVT) of $cell_total cells"
save_stage place
