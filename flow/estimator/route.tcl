source flow/common/asap7.tcl
source flow/estimator/stage_procs.tcl
source flow/common/routing.tcl
tool_threads
read_db build/estimator/cts.odb

# slow and fast corners, both loaded for repair after global routing
# The constraints are read once the wire is estimated, as in the last repair.
read_top_corners
set_asap7_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/estimator_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set reports build/estimator/reports
file mkdir $reports

# global route, signals on M2 to M7 and the tree on M4 to M7
# Overflow stops the stage before detailed routing. The congestion report names the crowded
# tiles, and the database is kept for a look at them.
# The lane buses to the register file cross the memories of lanes 3 and 4 on M4 to M6 and
# overflowed there with 25% held back on every layer, so M4 to M7 keep 15%.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
file delete -force $reports/route_congestion.rpt build/estimator/grouted.failed.odb
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose} message]} {
  write_db build/estimator/grouted.failed.odb
  error $message
}

# Repair with the routed wire, as the stock flow does: electrical repair, then setup and hold,
# each followed by legalization and routing of the nets that moved.
proc legalize_and_reroute {report} {
  adopt_new_cells
  global_route -start_incremental
  detailed_placement -max_displacement {200 100}
  global_route -end_incremental -congestion_report_file $report
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
legalize_and_reroute $reports/route_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_gate_cloning
allow_delay_cells
repair_timing -hold -hold_margin 5
legalize_and_reroute $reports/route_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end > $reports/route_global_endpoints.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_guides build/estimator/grouted.guide
write_db build/estimator/grouted.odb

# ASAP7's technology LEF has no antenna rules and the kit no diode, so this check is expected
# to find nothing, and a violation stops the script in repair_antennas
if {[check_antennas -report_file $reports/route_antennas_global.rpt]} {
  repair_antennas
}

detailed_route_clean estimator route
check_antennas -report_file $reports/route_antennas.rpt
fill_rows

write_db build/estimator/routed.odb
