# placement reports at SS, and the share of each threshold-voltage flavor
proc placement_reports {reports} {
  file mkdir $reports
  report_checks -path_delay max -group_path_count 20 -format end > $reports/placed_endpoints.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pin net} -digits 1 > $reports/placed_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
  report_worst_slack -max
  report_tns
  report_wns
  report_design_area

  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr counts $flavor
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  dict for {flavor count} $counts {
    puts [format "flavor %s: %d of %d cells (%.1f%%)" $flavor $count $cells [expr {100.0 * $count / $cells}]]
  }
}
