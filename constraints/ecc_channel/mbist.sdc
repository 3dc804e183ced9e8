# Partition MBIST mode

# MBIST runs on the functional clock, with the ring carrying the March operations.
create_clock -name core_clk -period 1000 [get_ports core_clk]

# Hold the test pins at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set scan_budget 510
source [file join [file dirname [info script]] common.sdc]
