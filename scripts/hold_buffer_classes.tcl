source scripts/top_session.tcl
if {$corner ne "FF"} {
  error "hold buffers are classed at FF"
}

# stage of each buffer, from the name lists of the earlier databases
set stage_of {}
foreach {earlier list} $::env(HOLD_EARLIER) {
  set file [open $list]
  foreach name [split [string trim [read $file]] \n] {
    if {![dict exists $stage_of $name]} {
      dict set stage_of $name $earlier
    }
  }
  close $file
}

# tiles and memories that the classes name
set macros {}
foreach inst [$block getInsts] {
  if {[tile_cell $inst]} {
    dict incr macros tiles
  } elseif {[memory_cell $inst]} {
    dict incr macros memories
  }
}
if {![dict exists $macros tiles] || ![dict exists $macros memories]} {
  error "no tile or no memory in $::env(BASELINE_DB)"
}

# The repair names its buffers and delay cells hold<n>, behind the hierarchy of the net that it
# buffers.
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} [master_of $inst]]} {
      error "[$inst getName] is a [master_of $inst], not a buffer"
    }
    lappend buffers [$inst getName]
  }
}
if {![llength $buffers]} {
  error "no hold buffers in $::env(BASELINE_DB)"
}
set buffers [lsort -dictionary $buffers]
set file [open $::env(HOLD_NAMES) w]
puts $file [join $buffers \n]
close $file

set classes {
  capture "capture port to capture register"
  to_tile "top register to tile pin"
  from_tile "tile pin to top register"
  register_file "inside the register file"
  to_memory "into the memories"
  from_memory "out of the memories"
  scan "scan paths"
  other "others"
  untimed "no timed hold path"
}

# Scan comes first, so that a shift path into a tile's scan_in counts as scan and not as a tile pin.
proc path_class {start end} {
  set start_inst [pin_inst $start]
  set end_inst [pin_inst $end]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[regexp {/SI$} $end_name] || [regexp {/scan_in\[} $end_name] || [string match scan_out* $end_name]} {
    return scan
  }
  if {$end_inst ne "NULL" && [memory_cell $end_inst]} {
    return to_memory
  }
  if {$start_inst ne "NULL" && [memory_cell $start_inst]} {
    return from_memory
  }
  if {$end_inst ne "NULL" && [tile_cell $end_inst]} {
    return to_tile
  }
  if {$start_inst ne "NULL" && [tile_cell $start_inst]} {
    return from_tile
  }
  if {[string match cap*_word* $start_name]} {
    return capture
  }
  if {[string match u_register_file/* $start_name] && [string match u_register_file/* $end_name]} {
    return register_file
  }
  return other
}

# the worst min path through a buffer, which lives only until the next search
proc worst_through {name} {
  set worst ""
  foreach end [find_timing_paths -through [sta::find_pin $name/A] -path_delay min -group_path_count 1] {
    if {[$end is_unconstrained]} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set rows {}
foreach name $buffers {
  set stage_label [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $stage}]
  set worst [worst_through $name]
  if {$worst eq ""} {
    lappend rows [list $name $stage_label untimed "" "" "" "" ""]
    continue
  }
  set start [[$worst path] start_path]
  lappend rows [list $name $stage_label [path_class [$start pin] [$worst pin]] [get_full_name [$start pin]] \
    [get_full_name [$worst pin]] [ps [$worst slack]] [ps [$start arrival]] [ps [$worst target_clk_delay]]]
}

set file [open_table $::env(HOLD_BUFFERS) hold_buffer_classes.tcl]
puts $file "buffer\tstage\tclass\tstartpoint\tendpoint\tslack ps\tstartpoint arrival ps\tcapture clock ps"
foreach row $rows {
  puts $file [join $row \t]
}
close $file

# the launch and capture clock of a path as its report gives them
proc clock_delays {text} {
  set values {}
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $line -> value]} {
      lappend values $value
    }
  }
  if {[llength $values] != 2} {
    error "no launch and capture clock delays in the report:\n$text"
  }
  return $values
}

# counts by class and stage, and each class's worst endpoint
set present [lsort -unique [lmap row $rows {lindex $row 1}]]
set stages [lmap label {cts route eco} {expr {$label in $present ? $label : [continue]}}]
set file [open_table $::env(HOLD_CLASSES) hold_buffer_classes.tcl]
set report [open $::env(HOLD_PATHS) w]
puts $file "class\t[join [lmap label $stages {string cat "buffers, " $label}] \t]\tendpoints\tworst endpoint\tstartpoint\tslack ps\tlaunch clock ps\tcapture clock ps\tmean startpoint arrival ps\tmean capture clock ps"
foreach {class title} $classes {
  set members [lsearch -all -inline -index 2 -exact $rows $class]
  set counts [lmap label $stages {llength [lsearch -all -index 1 -exact $members $label]}]
  if {![llength $members] || $class eq "untimed"} {
    puts $file "$title\t[join $counts \t][string repeat \t 8]"
    if {[llength $members]} {
      puts "no timed hold path through: [join [lmap row $members {lindex $row 0}] { }]"
    }
    continue
  }
  set worst [lindex [lsort -real -index 5 $members] 0]
  set end [worst_through [lindex $worst 0]]
  sta::with_output_to_variable text "sta::report_path_end $end"
  lassign [clock_delays $text] launch capture
  puts $report "$title: [llength $members] buffers, worst through [lindex $worst 0]"
  puts $report $text
  set starts [lmap row $members {lindex $row 6}]
  set captures [lmap row $members {lindex $row 7}]
  set endpoints [llength [lsort -unique [lmap row $members {lindex $row 4}]]]
  puts $file [format "%s\t%s\t%d\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $title [join $counts \t] $endpoints \
    [lindex $worst 4] [lindex $worst 3] [lindex $worst 5] $launch $capture \
    [expr {[tcl::mathop::+ {*}$starts] / [llength $starts]}] [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]]
}
puts $file "all\t[join [lmap label $stages {llength [lsearch -all -index 1 -exact $rows $label]}] \t]\t[llength [lsort -unique [lmap row $rows {lindex $row 4}]]][string repeat \t 7]"
close $file
close $report
puts "[llength $buffers] hold buffers classed at $corner"
