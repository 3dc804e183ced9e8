# Partition floorplan

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ecc_channel/settings.tcl

# Outline and rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_left + $core_right) / 2}]

# Find the macros by master and pseudo-channel
proc pseudo_channel_of {name} {
  foreach {channel pattern} $::pseudo_channel_patterns {
    if {[regexp $pattern $name]} {
      return $channel
    }
  }
  error "macro $name matches no pseudo-channel pattern"
}

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {$master_name eq $log_master} {
    dict set macros log $inst
  } elseif {$master_name eq $retry_data_master} {
    dict set macros data[pseudo_channel_of [$inst getName]] $inst
  } elseif {$master_name eq $retry_check_master} {
    dict set macros check[pseudo_channel_of [$inst getName]] $inst
  } else {
    error "unexpected macro [$inst getName] of $master_name"
  }
}
foreach role {data0 data1 check0 check1 log} {
  if {![dict exists $macros $role]} {
    error "no macro found for $role"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Round a height onto the macros' M4 pin grid, up or down
# The macro placer snaps to this grid, so rounding first keeps a macro from
# being pushed into a register band.
set macro_grid 0.048
proc macro_grid_up {y} {
  return [expr {ceil($y / $::macro_grid - 1e-6) * $::macro_grid}]
}
proc macro_grid_down {y} {
  return [expr {floor($y / $::macro_grid + 1e-6) * $::macro_grid}]
}

# Place the retry SRAMs on the outer edges above the south band
# Pseudo-channel 0 is mirrored so that the pins of both face the logic. A gap
# parts the 64x28 from the 64x256 below it, because abutted, the 64x28's
# lowest pin could be reached only through the other macro's obstruction.
lassign [macro_size [dict get $macros data0]] data_width data_height
lassign [macro_size [dict get $macros check0]] check_width check_height
set data_bottom [macro_grid_up [expr {$core_bottom + $south_band}]]
set check_bottom [macro_grid_up [expr {$data_bottom + $data_height + $sram_stack_gap}]]
place_macro -macro_name [[dict get $macros data0] getName] -orientation MY \
  -location [list $core_left $data_bottom]
place_macro -macro_name [[dict get $macros check0] getName] -orientation MY \
  -location [list $core_left $check_bottom]
place_macro -macro_name [[dict get $macros data1] getName] -orientation R0 \
  -location [list [expr {$core_right - $data_width}] $data_bottom]
place_macro -macro_name [[dict get $macros check1] getName] -orientation R0 \
  -location [list [expr {$core_right - $check_width}] $check_bottom]

# Place the log SRAM in the middle of the north half, pins facing west
lassign [macro_size [dict get $macros log]] log_width log_height
place_macro -macro_name [[dict get $macros log] getName] -orientation R0 \
  -location [list [expr {$core_middle - $log_width / 2}] [macro_grid_down [expr {$core_top - $north_band - $log_height}]]]
foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}

# Cut rows around the macros and place taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Keep cells out of the macro halos
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# Block M6 over the north third for the strip's own routes
set m6_band_bottom [expr {$core_top - $m6_band_fraction * $core_height}]
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create $block $m6 \
  0 [expr {round($m6_band_bottom * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]

# Build the power grid
source $::env(FLOW_DIR)/ecc_channel/pdn.tcl

# Place the pins
source $::env(FLOW_DIR)/ecc_channel/pins.tcl

# Swap flops for scan flops
source $::env(FLOW_DIR)/common/scan.tcl
scan_swap_flops $scan_excluded_instances

# Save the floorplan
report_design_area
save_stage floorplan
