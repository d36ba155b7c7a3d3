source flow/common/asap7.tcl
source flow/estimator/stage_procs.tcl
source flow/common/flavor_swap.tcl
source flow/estimator/flavor_hold.tcl
tool_threads
read_db build/estimator/eco_hold_routed.odb
read_top_corners
set_asap7_rc
set_dont_use $::env(DONT_USE_CELLS)
check_net_names

# The routed top is extracted again, and what the new wires cost is repaired by swapping cells
# between the LVT and SLVT flavors, which keeps every wire.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
close [file tempfile spef .spef]
write_spef $spef
read_spef -corner SS $spef
read_spef -corner FF $spef
file delete $spef
set ::clock_tree_built 1
read_sdc constraints/estimator_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns -max
report_worst_slack -min
set masters_before [cell_masters]
set setup_floor [expr {min([worst_slack -max], 3.0)}]
puts "hold swaps after routing: [swap_for_hold 3.0 $setup_floor] cells to LVT"
set hold_floor [expr {min([worst_slack -min], 2.0)}]
puts "setup swaps after routing: [swap_for_setup 3.0 $hold_floor] cells to SLVT"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_flavor_swaps $masters_before build/estimator/eco_swaps.txt
