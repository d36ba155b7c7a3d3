source flow/common/asap7.tcl
source flow/estimator/stage_procs.tcl
source flow/common/routing.tcl
source flow/common/eco_route.tcl
source flow/common/flavor_swap.tcl
source flow/estimator/flavor_hold.tcl
source flow/estimator/clock_balance.tcl
source flow/estimator/clock_slew.tcl
tool_threads
read_db build/estimator/routed.odb

# slow and fast corners, each timed with the extracted parasitics
# The constraints are read once the parasitics are in, as sign-off reads them, because their port
# budgets count from the register nearest the mean clock arrival. Read before them, the top of
# runs/016 took a reference clocked 8.4 ps later at FF than sign-off's, and a capture input that
# passed hold by 8.3 ps here failed by 0.2 ps there.
read_top_corners
set_asap7_rc
set_dont_use $::env(DONT_USE_CELLS)

check_net_names
read_spef -corner SS build/estimator/routed.spef
read_spef -corner FF build/estimator/routed.spef
set ::clock_tree_built 1
read_sdc constraints/estimator_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# only the nets that the balancing and the repair touch are routed again
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
eco_begin

# The tree stage balanced its groups with every clock wire estimated on M5, and the route stage's
# estimate from the global route did not show what the routed wire gives: the global router
# put each stretch of the trunk on M4 or on M6 (20.3 and 11.9 ohm/um in the platform's figures),
# more of them on M4 to the east, and in the extracted top of runs/017 the groups and tiles of
# lanes 4 to 7 arrived 45 to 70 ps after those of lanes 0, 1 and 3 at SS. Lane 7's capture
# registers were clocked 80 ps after the port budgets' reference at FF, which cost 3,621 hold
# misses ahead of this repair and left one at -22 ps after it, and lane 4's missed the port
# skew limit. Every net keeps its global route's layers through detailed routing, so the
# groups, tiles and branches are balanced again here on the extraction, with delay stages ahead
# of the early roots up to the latest one, as in the tree stage. The stages' own short nets are
# timed without wire until the next extraction.
set db [ord::get_db]
set block [ord::get_db_block]
find_clock_roots
puts "clock arrivals on the routed top, before balancing"
report_clock_arrivals
set arrivals [group_arrivals SS]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
balance [lmap lane [dict keys $branch_groups] {string cat branch $lane}] $target {} 4
balance [dict keys $arrivals] $target {} 4
puts "clock arrivals on the routed top, after balancing"
report_clock_arrivals
# Sign-off's clock slew limit is 60 ps at TT; 60 ps at SS leaves about 8 ps to it (a pin of 123.6
# ps at SS had 107.7 ps at TT).
split_slow_clock_sinks 60 BUFx12_ASAP7_75t_L
# port budgets follow the balanced tree
read_sdc constraints/estimator_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair works on the extracted parasitics, and nets that it changes get the placement
# estimate. Only those nets are routed again, and every other wire is kept, so sign-off reads
# what the repair read but on the changed nets. The hold margin of 10 ps covers those and the 4 to
# 6 ps by which flat timing read hold worse than the tiles' views (runs/023: -5.8 ps flat against
# -1.35 ps at sign-off on the same endpoint); 16 ps covered routing every net again (runs/018),
# which the stage now does only if its wire-keeping route fails, and the log says so.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 12 -repair_tns 100 -skip_gate_cloning
allow_delay_cells
repair_timing -hold -hold_margin 10
adopt_new_cells
eco_route estimator eco -max_displacement {200 100}
