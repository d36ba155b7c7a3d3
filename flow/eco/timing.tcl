source flow/common/asap7.tcl
source flow/estimator/stage_procs.tcl
tool_threads
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
read_db build/eco/final.odb
define_corners $corner
read_asap7_liberty $corner
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty [tile_lib $corner]
set_asap7_rc
check_net_names
read_spef build/eco/final.spef
set ::clock_tree_built 1
read_sdc constraints/estimator_$mode.sdc
set_propagated_clock [all_clocks]

set reports build/eco/reports
file mkdir $reports
set prefix $reports/[string tolower $corner]_$mode
report_checks -path_delay max -group_path_count 10 -format end > ${prefix}_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format end > ${prefix}_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

# the paths through the spare cells that the patch took
source flow/common/spare_cells.tcl
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_x\d+_y\d+_[a-z0-9]+$} [$inst getName]] && [spare_in_use $inst]} {
    lappend changed [$inst getName]
  }
}
if {![llength $changed]} {
  error "no spare cell in use in build/eco/final.odb"
}
set through [get_pins -of_objects [get_cells $changed] -filter "direction == output"]
report_checks -path_delay max -through $through -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pin net} -digits 1 > ${prefix}_patch_setup.rpt
report_checks -path_delay min -through $through -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pin net} -digits 1 > ${prefix}_patch_hold.rpt

puts [format "eco %s %s: setup wns %.3f ps, tns %.1f ps; hold wns %.3f ps, tns %.1f ps" $corner $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts [format "eco %s %s: through the patch, setup %.3f ps, hold %.3f ps" $corner $mode \
  [get_property [lindex [find_timing_paths -path_delay max -through $through] 0] slack] \
  [get_property [lindex [find_timing_paths -path_delay min -through $through] 0] slack]]
