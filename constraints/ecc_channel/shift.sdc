# Partition shift mode

# In shift mode the core clock pin carries the stagger group's 200 MHz clock.
create_clock -name core_clk -period 5000 [get_ports core_clk]

# Select test mode
# scan_en stays free here, so that its spread to every scan flop is timed. The
# top switches it only with the group gates closed, which leaves the spread a
# whole shift period, and it is held in every other mode.
set_case_analysis 1 [get_ports test_mode]

# Top scan budget of 2000 ps plus up to 800 ps of repeated wire along the strip
# (about 1100 um on M7, 70 to 75 ps per 100 um at SS) to the farthest partition
set scan_budget 2800
source [file join [file dirname [info script]] common.sdc]
