source flow/handoff/sta_corner.tcl
source flow/handoff/port_timing.tcl
set corner [string toupper $::env(HANDOFF_CORNER)]
set lower [string tolower $corner]
set out $::env(HANDOFF_OUT)
read_corner_liberty $corner
read_verilog $::env(HANDOFF_TOP_DIR)/final.v
link_design estimator
read_spef $::env(HANDOFF_TOP_DIR)/final.spef

# clocks of each pin's arcs in the written model
set file [open $out/work/estimator_${lower}_written.lib]
set pin ""
set arcs {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*related_pin : "(.+)";} $line -> clock]} {
    dict set arcs $pin $clock 1
  }
}
close $file

# Written functional constraints without port delays and driving cells, the derates held
# back. The loads stay in from the start, because OpenSTA does not reliably take up a port
# load that changes after the first timing update with SPEF parasitics. A second session
# times the outputs alone at another load (HANDOFF_ARCS_LOAD), for the tables' slope.
set other [expr {[info exists ::env(HANDOFF_ARCS_LOAD)] ? $::env(HANDOFF_ARCS_LOAD) : ""}]
set stem estimator_${lower}_arcs[expr {$other eq "" ? "" : "_${other}ff"}]
set source [open $out/estimator_func.sdc]
set base [open $out/work/$stem.sdc w]
set derates [open $out/work/${stem}_derates.sdc w]
set loads {}
foreach line [split [read $source] \n] {
  if {[regexp {^set_(input_delay|output_delay|driving_cell|timing_derate|load).*\\$} $line]} {
    error "a port delay, driving cell, load or derate runs over more than one line: $line"
  }
  if {$other ne ""} {
    regsub {^set_load -pin_load \S+} $line "set_load -pin_load $other" line
  }
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
    dict set loads $port $load
  }
  switch -glob -- $line {
    set_input_delay* - set_output_delay* - set_driving_cell* {}
    set_timing_derate* {
      puts $derates $line
    }
    default {
      puts $base $line
    }
  }
}
close $source
close $base
close $derates
read_sdc $out/work/$stem.sdc
set_clock_uncertainty 0 [all_clocks]

# inputs by the clock of their arcs, outputs with their load
set inputs {}
set outputs {}
dict for {pin clocks} $arcs {
  set port [get_ports $pin]
  if {[get_property $port direction] eq "input" && $other eq ""} {
    foreach clock [dict keys $clocks] {
      dict lappend inputs $clock $port
    }
  } elseif {[get_property $port direction] eq "output"} {
    if {![dict exists $loads $pin]} {
      error "no load on output $pin"
    }
    foreach clock [dict keys $clocks] {
      dict lappend outputs $clock $port
    }
  }
}

# Worst slack of the paths from an input, read at the pins its port net feeds when the
# input has arcs to one clock only, which is far quicker than a search from the port.
proc input_slack {port clock rf min_max single} {
  if {!$single} {
    return [worst_slack -${rf}_from $port -to [get_clocks $clock] -path_delay $min_max]
  }
  set worst ""
  foreach pin [get_pins -of_objects [get_nets [get_full_name $port]] -filter direction==input] {
    set slack [get_property $pin slack_${min_max}_$rf]
    if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Every port is timed against the clock of its arcs alone, launched or captured at 0, so a
# slack differs from the model's figure by a constant and the derates' share is the change
# of slack. The outputs are taken with the derates only.
set file [open $out/work/$stem.tsv w]
foreach clock [lsort -unique [concat [dict keys $inputs] [dict keys $outputs]]] {
  set launched [expr {[dict exists $inputs $clock] ? [dict get $inputs $clock] : {}}]
  set captured [expr {[dict exists $outputs $clock] ? [dict get $outputs $clock] : {}}]
  set period [get_property [get_clocks $clock] period]
  if {[llength $launched]} {
    set_input_delay 0 -clock [get_clocks $clock] $launched
  }
  if {[llength $captured]} {
    set_output_delay 0 -clock [get_clocks $clock] $captured
  }
  set slacks {}
  foreach step {bare derated} {
    if {$step eq "derated"} {
      read_sdc $out/work/${stem}_derates.sdc
    }
    foreach port $launched {
      set name [get_full_name $port]
      set single [expr {[dict size [dict get $arcs $name]] == 1}]
      foreach rf {rise fall} {
        foreach {check min_max} {setup max hold min} {
          dict lappend slacks [list $name $check $rf] [input_slack $port $clock $rf $min_max $single]
        }
      }
    }
  }
  dict for {key values} $slacks {
    lassign $key name check rf
    lassign $values bare derated
    puts $file [join [list $name $check $clock $rf $bare $derated] \t]
  }
  foreach port $captured {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set late [worst_slack -from [get_clocks $clock] -${rf}_to $port -path_delay max]
      set early [worst_slack -from [get_clocks $clock] -${rf}_to $port -path_delay min]
      puts $file [join [list $name clock_to_output $clock $rf [expr {$late eq "" ? "" : $period - $late}] \
        $early [dict get $loads $name]] \t]
    }
  }
  unset_timing_derate
  if {[llength $launched]} {
    unset_input_delay -clock [get_clocks $clock] $launched
  }
  if {[llength $captured]} {
    unset_output_delay -clock [get_clocks $clock] $captured
  }
}
close $file
puts "$stem measured"
