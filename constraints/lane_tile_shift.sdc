# test clock on clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# both test controls are held high for the whole of shift
set_case_analysis 1 [get_ports {scan_en test_mode}]

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set test_arrival [at_mean_arrival clk_core]

# every port against the test clock
set shift_inputs [delete_from_list [all_inputs] [get_ports {clk_core scan_en test_mode}]]
set_input_delay {*}$test_arrival -max 4000 $shift_inputs
set_input_delay {*}$test_arrival -min 0 $shift_inputs
set_output_delay {*}$test_arrival -max 4000 [all_outputs]
set_output_delay {*}$test_arrival -min 0 [all_outputs]
