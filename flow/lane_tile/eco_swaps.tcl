source flow/common/asap7.tcl
source flow/common/flavor_swap.tcl
tool_threads
read_db build/lane_tile/eco_routed.odb

read_asap7_corners
set_asap7_rc
set_dont_use $::env(DONT_USE_CELLS)

# The routed tile is extracted again, and what the new wires cost is repaired by swapping cells
# between the LVT and SLVT flavors, which have the same footprint and pins, so that no wire
# changes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
close [file tempfile spef .spef]
write_spef $spef
read_spef -corner SS $spef
read_spef -corner FF $spef
file delete $spef
set ::clock_tree_built 1
read_sdc constraints/lane_tile_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns -max
report_worst_slack -min
set masters_before [cell_masters]
set hold_floor [expr {min([worst_slack -min], 2.0)}]
puts "setup swaps after routing: [swap_for_setup 3.0 $hold_floor] cells to SLVT"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_flavor_swaps $masters_before build/lane_tile/eco_swaps.txt
