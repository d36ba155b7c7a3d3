source flow/common/asap7.tcl
source flow/estimator/stage_procs.tcl
source flow/common/routing.tcl
source flow/common/eco_route.tcl
tool_threads
read_db build/estimator/eco_routed.odb

# Hold repair again on the routed, extracted top after the last repair's route, with only the
# nets that it changes routed again. The last repair times the balancing stages' new clock nets
# without wire and every other net with the routed top's extraction, and its route moves wires
# beside the ones that it keeps. In runs/027 the repair ended at +10.0 ps of hold and the routed
# top read -4.86 ps at SS on cap0_word[3]: the same port wire as before, but its neighbour
# cap0_word[11] took a hold buffer and a new route, which took 8.8 fF of coupling off it (14.1
# fF extracted before the route, 8.8 fF after), and its capture leaf arrived 4.7 ps later over
# the rerouted lane 0 branch. At FF the repair's +9.3 to +10.9 ps at the scan and tile paths
# read +0.9 and -0.9 ps. This pass reads the routed wires of every net it times, and its few
# buffers move few neighbours.
read_top_corners
set_asap7_rc
set_dont_use $::env(DONT_USE_CELLS)
check_net_names
read_spef -corner SS build/estimator/eco_routed.spef
read_spef -corner FF build/estimator/eco_routed.spef
set ::clock_tree_built 1
read_sdc constraints/estimator_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set margin 10
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
if {[worst_slack -min] >= $margin} {
  puts "eco hold: worst hold slack [format %.2f [worst_slack -min]] ps, at least the margin of $margin ps, no change"
  file copy -force build/estimator/eco_routed.odb build/estimator/eco_hold_routed.odb
  file delete -force build/estimator/eco_hold_changed.odb
  exit
}
eco_begin
allow_delay_cells
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $margin -setup_margin 5
puts "eco hold: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"
adopt_new_cells
eco_route estimator eco_hold -max_displacement {200 100}
