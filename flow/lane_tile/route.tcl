source flow/common/asap7.tcl
source flow/common/routing.tcl
tool_threads
read_db build/lane_tile/cts.odb

# slow and fast corners, both loaded for repair only
read_asap7_corners
set ::clock_tree_built 1
read_sdc constraints/lane_tile_func.sdc
set_propagated_clock [all_clocks]
set_asap7_rc
set_dont_use $::env(DONT_USE_CELLS)
set reports build/lane_tile/reports
file mkdir $reports

# global route, signals on M2 to M6 and the tree on M4 to M6
# Overflow stops the stage before detailed routing. The congestion report names the crowded
# tiles, and the database is kept for a look at them.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
file delete -force $reports/route_congestion.rpt build/lane_tile/grouted.failed.odb
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
  write_db build/lane_tile/grouted.failed.odb
  error $message
}

# repair on the global route's parasitics, each round's moved cells routed again
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
allow_delay_cells
repair_timing -hold -hold_margin 6
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end > $reports/route_global_endpoints.rpt
report_worst_slack -max
report_tns -max
write_guides build/lane_tile/grouted.guide
write_db build/lane_tile/grouted.odb

# ASAP7's technology LEF has no antenna rules and the kit no diode, so this check is expected
# to find nothing, and a violation stops the script in repair_antennas
if {[check_antennas -report_file $reports/route_antennas_global.rpt]} {
  repair_antennas
}

detailed_route_clean lane_tile route
check_antennas -report_file $reports/route_antennas.rpt
fill_rows

write_db build/lane_tile/routed.odb
