# Partition global placement and scan stitching

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ecc_channel/settings.tcl

# Thin the cells at the pin-side corners of the data and log SRAMs
# Global routing overflowed by a track just off these corners, where the read
# path turns north past a macro while its own pins fan out. The partial
# blockages steer global placement alone and are removed after it, because
# taps stand under them and the DEF reader refuses a soft partial blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set corner_size [expr {round($sram_corner_size * $dbu)}]
set corner_blockages {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $retry_data_master} {
    set sides yMin
  } elseif {$master_name eq $log_master} {
    set sides {yMin yMax}
  } else {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x_low [expr {[$box xMax] + $halo}]
  } else {
    set x_low [expr {[$box xMin] - $halo - $corner_size}]
  }
  foreach side $sides {
    set y [$box $side]
    set blockage [odb::dbBlockage_create $block $x_low [expr {max([$core yMin], $y - $corner_size / 2)}] \
                    [expr {$x_low + $corner_size}] [expr {min([$core yMax], $y + $corner_size / 2)}]]
    $blockage setMaxDensity $sram_corner_density
    lappend corner_blockages $blockage
  }
}

# Place timing driven
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

# Stitch the chains by location
source $::env(FLOW_DIR)/common/scan.tcl
scan_stitch_chains $scan_chain_count scan_in scan_out $scan_first_stage_instances

# Place again with the chains in
global_placement -timing_driven -incremental -density $placement_density -pad_left 1 -pad_right 1

foreach blockage $corner_blockages {
  odb::dbBlockage_destroy $blockage
}

# Stop on gaps that CI must not pass
source $::env(FLOW_DIR)/common/stage_checks.tcl
check_constraints_read
check_constraints_complete
check_macros_legal
check_supplies 0

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage gpl
