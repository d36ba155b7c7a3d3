# test clocks, one on each clock port
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 27 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# shift mode: scan enable held high for the whole of shift
set_case_analysis 1 [get_ports scan_en]
# shift mode: test mode passes both reset ports around their synchronizers
set_case_analysis 1 [get_ports test_mode]
# The test protocol holds both reset ports released for the whole of shift, and the scan
# shift simulation fails on a reset port asserted while scan_en is high. Without this the
# synchronizers' own flops, whose outputs test_mode deselects, are timed for removal.
set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set fabric_arrival [at_mean_arrival clk_fabric]

# every port against the test clock of its domain
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fabric_n scan_in[36]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[36]}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk_core clk_fabric scan_en test_mode}] $fabric_inputs]]
set core_outputs [delete_from_list [all_outputs] $fabric_outputs]
set_input_delay {*}$core_arrival -max 4000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_input_delay {*}$fabric_arrival -max 4000 $fabric_inputs
set_input_delay {*}$fabric_arrival -min 0 $fabric_inputs
set_output_delay {*}$fabric_arrival -max 4000 $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0 $fabric_outputs

# The functional crossings carry no scan data, and the two test clocks are not deskewed
# against each other, so each crossing keeps its functional bound and has no hold check.
set request_launch [get_cells {u_ahb_slave/request*}]
set request_capture [get_cells {u_core_access/u_request_sync/first_stage*}]
# request into the core, functional bound
set_max_delay 888 -ignore_clock_latency -from $request_launch -to $request_capture
# no hold check between the test clocks
set_false_path -hold -from $request_launch -to $request_capture
set held_request [get_cells {u_ahb_slave/held_address* u_ahb_slave/held_write* u_ahb_slave/held_wdata*}]
set taken_request [get_cells {u_core_access/access_address* u_core_access/access_write* u_core_access/access_wdata*}]
# held address and data, functional bound
set_max_delay 888 -ignore_clock_latency -from $held_request -to $taken_request
# no hold check between the test clocks
set_false_path -hold -from $held_request -to $taken_request
set acknowledge_launch [get_cells {u_core_access/acknowledge*}]
set acknowledge_capture [get_cells {u_ahb_slave/u_acknowledge_sync/first_stage*}]
# acknowledge to the fabric side, functional bound
set_max_delay 888 -ignore_clock_latency -from $acknowledge_launch -to $acknowledge_capture
# no hold check between the test clocks
set_false_path -hold -from $acknowledge_launch -to $acknowledge_capture
set ready_launch [get_cells {u_core_access/core_ready*}]
set ready_capture [get_cells {u_ahb_slave/u_ready_sync/first_stage*}]
# ready flag to the fabric side, functional bound
set_max_delay 888 -ignore_clock_latency -from $ready_launch -to $ready_capture
# no hold check between the test clocks
set_false_path -hold -from $ready_launch -to $ready_capture
set held_response [get_cells {u_core_access/held_rdata* u_core_access/held_error*}]
# held read data and error flag, functional bound
set_max_delay 888 -ignore_clock_latency -from $held_response -to [get_clocks clk_fabric]
# no hold check between the test clocks
set_false_path -hold -from $held_response -to [get_clocks clk_fabric]
