source flow/common/asap7.tcl
source flow/estimator/stage_procs.tcl
tool_threads
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set databases {cts cts.odb route routed.odb eco eco.odb}
read_db build/estimator/[dict get $databases $stage]
define_corners $corner
read_asap7_liberty $corner
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty [tile_lib $corner]
set_asap7_rc

# placement estimate after the tree, extraction once routed; the constraints are read once the
# wire is in, as in the last repair
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  check_net_names
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}
set ::clock_tree_built 1
read_sdc constraints/estimator_func.sdc
set_propagated_clock [all_clocks]
if {$stage eq "cts"} {
  # the clock nets take the clock wire once the clocks are known
  estimate_parasitics -placement
}

set reports build/estimator/reports
file mkdir $reports
set prefix $reports/${stage}_[string tolower $corner]

# setup at SS, hold at FF
if {$corner eq "SS"} {
  report_checks -path_delay max -group_path_count 20 -format end > ${prefix}_setup_endpoints.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pin net} -digits 1 > ${prefix}_setup_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
}
if {$corner eq "FF"} {
  report_checks -path_delay min -group_path_count 20 -format end > ${prefix}_hold_endpoints.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout input_pin net} -digits 1 > ${prefix}_hold_paths.rpt
}
puts [format "%s %s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $stage $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# clk_core arrivals, midway between early and late: the top's flops, the tiles' pins and the
# flops behind them, and the memories' clock pins
report_clock_skew -setup > ${prefix}_clock.rpt
report_clock_skew -hold >> ${prefix}_clock.rpt
report_clock_latency -include_internal_latency >> ${prefix}_clock.rpt
set insertion [tile_insertion [tile_lib $corner]]
set arrivals {flops {} tiles {} memories {}}
set slews {}
foreach pin [all_registers -clock_pins -clock clk_core] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  switch -glob $master {
    lane_tile { set kind tiles }
    fake* { set kind memories }
    ICG* { continue }
    default {
      set kind flops
      lappend slews [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
    }
  }
  dict lappend arrivals $kind [pin_arrival $pin $corner]
}

proc spread {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%.1f to %.1f ps (mean %.1f)" [lindex $values 0] [lindex $values end] $mean]
}

set tile_flops {}
foreach arrival [dict get $arrivals tiles] {
  lappend tile_flops [expr {$arrival + $insertion}]
}
set summary [format "%s %s: %d flops at %s, clock pin slew at most %.1f ps; tile pins at %s, their flops at %s (insertion %.1f ps); memory clock pins at %s" \
  $stage $corner [llength [dict get $arrivals flops]] [spread [dict get $arrivals flops]] [tcl::mathfunc::max {*}$slews] \
  [spread [dict get $arrivals tiles]] [spread $tile_flops] $insertion [spread [dict get $arrivals memories]]]
puts $summary
set file [open ${prefix}_clock.rpt a]
puts $file $summary
close $file
