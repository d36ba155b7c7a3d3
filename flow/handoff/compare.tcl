source flow/handoff/sta_corner.tcl
source flow/handoff/port_timing.tcl
set corner [string toupper $::env(HANDOFF_CORNER)]
set lower [string tolower $corner]
set out $::env(HANDOFF_OUT)
read_corner_liberty $corner
read_verilog $::env(HANDOFF_TOP_DIR)/final.v
link_design estimator
read_spef $::env(HANDOFF_TOP_DIR)/final.spef

# The written functional SDC is read without its port delays. Its derates and driving cells
# are held back and added one at a time, so the top is timed as the model was made, with the
# derates, and as signed off.
set source [open $out/estimator_func.sdc]
set base [open $out/work/compare_$lower.sdc w]
set derates [open $out/work/compare_${lower}_derates.sdc w]
set drivers [open $out/work/compare_${lower}_drivers.sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^set_(input_delay|output_delay|driving_cell|timing_derate).*\\$} $line]} {
    error "a port delay, driving cell or derate runs over more than one line: $line"
  }
  switch -glob -- $line {
    set_input_delay* - set_output_delay* {}
    set_timing_derate* {
      puts $derates $line
    }
    set_driving_cell* {
      puts $drivers $line
    }
    default {
      puts $base $line
    }
  }
}
close $source
close $base
close $derates
close $drivers
read_sdc $out/work/compare_$lower.sdc
constrain_ports
set timing {}
foreach step {bare derates drivers} {
  if {$step ne "bare"} {
    read_sdc $out/work/compare_${lower}_$step.sdc
  }
  foreach group [port_groups] {
    dict set timing $step [lindex $group 0] [port_timing $group]
  }
}
report_checks -path_delay min_max -format end -group_path_count 5

# model figures from its own read-back
set file [open $out/work/estimator_${lower}_model_ports.tsv]
set model {}
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name check clock value
  dict set model $name $check $value
}
close $file

# loads each output's clock-to-output was fitted at
set loads {}
foreach path [lsort [glob $out/work/estimator_${lower}_arcs*.tsv]] {
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name check clock rf late early load
    if {$check eq "clock_to_output"} {
      dict set loads $name [format %g $load] 1
    }
  }
  close $file
}

proc ps {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

set file [open $out/work/model_compare_$lower.tsv w]
foreach group [port_groups] {
  lassign $group name pattern direction clock

  # The model was made with no driving cell, so it holds for ideal data and clock edges
  # only. Its clock-to-output tables are fitted at the loads model_arcs.tcl timed.
  if {$direction eq "input"} {
    set exact "ideal data and clock edges"
  } else {
    set fitted [lsort -unique [lmap port [get_ports $pattern] {dict keys [dict get $loads [get_full_name $port]]}]]
    set exact "fitted at [join [lsort -real [lsort -unique [concat {*}$fitted]]] { and }] fF, ideal clock edge"
  }
  dict for {check value} [dict get $timing drivers $name] {
    set modelled [dict get $model $name $check]
    set target [dict get $timing derates $name $check]
    set difference [expr {$modelled eq "" || $target eq "" ? "" : $modelled - $target}]
    puts $file [join [list $lower $name $check $clock [ps $modelled] [ps $value] [ps $target] \
      [ps [dict get $timing bare $name $check]] [ps $difference] $exact] \t]
  }
}
close $file
puts "$lower comparison written"
