# Detailed route with its violations counted from the router's own report. A violation stops
# the stage, with the database kept for a look at it.
proc detailed_route_clean {design stage args} {
  set reports build/$design/reports
  set drc_report $reports/${stage}_drc.rpt
  file delete -force $drc_report build/$design/$stage.failed.odb
  detailed_route -output_drc $drc_report -verbose 1 {*}$args
  # the router writes the report even when it is empty
  if {![file exists $drc_report]} {
    error "detailed route wrote no violation report $drc_report"
  }
  set drc [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
  puts "$stage detailed route: $violations violations"
  if {$violations} {
    write_db build/$design/$stage.failed.odb
    error "detailed route left $violations violations, listed in $drc_report"
  }
}

# fill of each threshold-voltage flavor without decap, because decap added after routing can
# break spacing to wires
proc fill_rows {} {
  global vt_flavors
  set fillers {}
  foreach vt $vt_flavors {
    set flavor [string map {VT ""} $vt]
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
}
