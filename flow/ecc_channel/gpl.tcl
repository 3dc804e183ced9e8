# Partition global placement and scan stitching

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/ecc_channel/settings.tcl

# Place timing driven
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

# Stitch the chains by location
source $::env(FLOW_DIR)/common/scan.tcl
scan_stitch_chains $scan_chain_count scan_in scan_out $scan_first_stage_instances

# Place again with the chains in
global_placement -timing_driven -incremental -density $placement_density -pad_left 1 -pad_right 1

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
