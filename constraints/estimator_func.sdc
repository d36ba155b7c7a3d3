# clk_core: tiles, memories, lanes, register file and analysis unit
create_clock -name clk_core -period 888 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fabric: AHB-Lite slave
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
set_clock_uncertainty -setup 27 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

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

# capture buses, from the lane DSPs beside the south edge
set capture_words [get_ports {cap*_word[*]}]
set_input_delay {*}$core_arrival -max 355 $capture_words
set_input_delay {*}$core_arrival -min 0 $capture_words
set capture_ready [get_ports {cap*_ready}]
set_output_delay {*}$core_arrival -max 400 $capture_ready
set_output_delay {*}$core_arrival -min 0 $capture_ready

# AHB-Lite, from the fabric bridge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_arrival -max 1000 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_arrival -max 1000 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# Both resets are asserted asynchronously and reach their synchronizers within one period
# of their own clock.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_core_n]
# asynchronous assertion has no hold check
set_false_path -hold -from [get_ports rst_core_n]
# fabric reset, bounded to one fabric period
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_fabric_n]
# asynchronous assertion has no hold check
set_false_path -hold -from [get_ports rst_fabric_n]

# test ports, left free here so that the shift paths are timed and get hold repair
set core_test_inputs [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[36]}]]
set_input_delay {*}$core_arrival -max 500 $core_test_inputs
set_input_delay {*}$core_arrival -min 0 $core_test_inputs
set core_test_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[36]}]]
set_output_delay {*}$core_arrival -max 500 $core_test_outputs
set_output_delay {*}$core_arrival -min 0 $core_test_outputs
set_input_delay {*}$fabric_arrival -max 500 [get_ports {scan_in[36]}]
set_input_delay {*}$fabric_arrival -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$fabric_arrival -max 500 [get_ports {scan_out[36]}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {scan_out[36]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_arrival -max 500 $test_controls
set_input_delay {*}$core_arrival -min 0 $test_controls
set_input_delay {*}$fabric_arrival -max 500 $test_controls -add_delay
set_input_delay {*}$fabric_arrival -min 0 $test_controls -add_delay
# Scan enable and test mode change only between shift and capture, with the test clocks
# stopped, so they are bounded to the shift port budget instead of a core period.
set_max_delay 4000 -from $test_controls
# Each domain's registers take these controls against their own clock's arrival. A hold
# check against the other clock's reference is no real path, because the two clocks are
# asynchronous and the core registers sit about 600 ps later in their tree.
set_false_path -hold -from [get_clocks clk_fabric] -through $test_controls -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -through $test_controls -to [get_clocks clk_fabric]
# Functional operation holds test_mode low, which selects the synchronized resets. Without
# this the reset bypass muxes join the raw reset ports to every register's reset.
set_case_analysis 0 [get_ports test_mode]
# Scan data carries nothing in functional operation. Shift times it against the 10 ns test
# clocks, so here it keeps only its hold checks.
set_false_path -setup -from [get_ports {scan_in[*]}]
# scan outputs, timed in shift as above
set_false_path -setup -to [get_ports {scan_out[*]}]

# AHB-Lite request into the core
set request_launch [get_cells {u_ahb_slave/request*}]
set request_capture [get_cells {u_core_access/u_request_sync/first_stage*}]
# request bounded below the two-stage synchronizer's latency
set_max_delay 888 -ignore_clock_latency -from $request_launch -to $request_capture
# no hold check between asynchronous clocks
set_false_path -hold -from $request_launch -to $request_capture

# The held address and data are launched with the request, so with the same bound they are
# stable before the synchronized request takes them.
set held_request [get_cells {u_ahb_slave/held_address* u_ahb_slave/held_write* u_ahb_slave/held_wdata*}]
set taken_request [get_cells {u_core_access/access_address* u_core_access/access_write* u_core_access/access_wdata*}]
set_max_delay 888 -ignore_clock_latency -from $held_request -to $taken_request
# no hold check between asynchronous clocks
set_false_path -hold -from $held_request -to $taken_request

# acknowledge and ready back to the fabric side
set acknowledge_launch [get_cells {u_core_access/acknowledge*}]
set acknowledge_capture [get_cells {u_ahb_slave/u_acknowledge_sync/first_stage*}]
# acknowledge bounded below the synchronizer's latency
set_max_delay 888 -ignore_clock_latency -from $acknowledge_launch -to $acknowledge_capture
# no hold check between asynchronous clocks
set_false_path -hold -from $acknowledge_launch -to $acknowledge_capture
set ready_launch [get_cells {u_core_access/core_ready*}]
set ready_capture [get_cells {u_ahb_slave/u_ready_sync/first_stage*}]
# ready flag bounded below the synchronizer's latency
set_max_delay 888 -ignore_clock_latency -from $ready_launch -to $ready_capture
# no hold check between asynchronous clocks
set_false_path -hold -from $ready_launch -to $ready_capture

# The held read data and error flag are loaded with the acknowledge and bounded alike.
set held_response [get_cells {u_core_access/held_rdata* u_core_access/held_error*}]
set_max_delay 888 -ignore_clock_latency -from $held_response -to [get_clocks clk_fabric]
# no hold check between asynchronous clocks
set_false_path -hold -from $held_response -to [get_clocks clk_fabric]
