# Top capture mode

# All four group gates open together, so the partitions and the APB registers
# capture on the core clock at the functional rate.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name pclk -period 4000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
set core_clocks {core_clk}

# Select test mode with the chains in capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan flops of the top, once the layout has swapped them in
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops] > 0} {
  # Hold their scan enables low, because the stagger keeps every group enable
  # low outside shift and the scan muxes then pass functional data only.
  set_case_analysis 0 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# Cut the pclk leg of the APB clock mux
# Case analysis on test_mode selects group 0's clock, but the timer's clock
# search still sees pclk through the mux, so the leg is cut as well.
set_disable_timing -from A1 -to Y [get_cells u_pclk_mux]

# Cut the delayed legs of the group clock muxes
# The stagger holds each delay select low outside shift, so the delay steps
# carry no clock here.
set_disable_timing -from B1 -to Y [get_cells {u_stagger.u_mux_g1 u_stagger.u_mux_g2 u_stagger.u_mux_g3}]

# Hold the chain inputs, which are read only in shift
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] common.sdc]

# PHY ports
# The top adds no register here, so these pass straight to the partitions.
set phy_inputs [get_ports -filter "direction == input" phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$core_outside -max 350 $phy_inputs
set_input_delay {*}$core_outside -min 0 $phy_inputs
set_output_delay {*}$core_outside -max 350 $phy_outputs
set_output_delay {*}$core_outside -min 0 $phy_outputs

# Controller ports
set controller_inputs [get_ports -filter "direction == input" ctl_*]
set controller_outputs [get_ports -filter "direction == output" ctl_*]
set_input_delay {*}$core_outside -max 500 $controller_inputs
set_input_delay {*}$core_outside -min 0 $controller_inputs
set_output_delay {*}$core_outside -max 500 $controller_outputs
set_output_delay {*}$core_outside -min 0 $controller_outputs

# APB ports
# In capture the APB registers run on group 0's clock. The tester sets the APB
# pins with the scan inputs of the last shift frame and compares the outputs
# with the scan outputs of the unload that follows, against group 0's edge and
# within the scan budget, so the ports count from the core clock with that
# budget.
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$core_outside -max 2000 $apb_inputs
set_input_delay {*}$core_outside -min 0 $apb_inputs
set_output_delay {*}$core_outside -max 2000 $apb_outputs
set_output_delay {*}$core_outside -min 0 $apb_outputs

# Give the APB ports five core periods. The first capture edge comes ten core
# edges after group 0's last shift edge, and the first unload edge eight core
# edges after the last capture edge. The testbench assertion
# apb_steady_in_capture checks that the APB pins stay put and the outputs go
# uncompared from group 0's last shift edge to five core edges after the
# window.
set_multicycle_path -setup -end 5 -from $apb_inputs
set_multicycle_path -setup -end 5 -to $apb_outputs

# Keep the hold checks of the APB ports at the launch edge.
set_multicycle_path -hold -end 4 -from $apb_inputs
set_multicycle_path -hold -end 4 -to $apb_outputs

# Scan ports
# The top gates every scan output with test_mode and scan_en, so case
# analysis holds them low here and the output delays reach no path.
set scan_outputs [get_ports {scan_out[*] scan_phase}]
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
