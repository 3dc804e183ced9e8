# Partition capture mode

# Launch and capture run at the functional rate.
create_clock -name core_clk -period 1000 [get_ports core_clk]

# Select test mode with the chains in capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set scan_budget 510
source [file join [file dirname [info script]] common.sdc]
