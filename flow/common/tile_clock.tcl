# The top's SDC takes its port budgets from the register nearest the mean clock arrival
# (at_mean_arrival of the sign-off SDC helper). Sign-off reads the top flat, so that its mean
# counts the tiles' registers too, while a session that reads the tiles as timing views sees the
# top's registers alone. In runs/016 the top's registers alone put the reference 8.4 ps after the
# flat one at FF, and a capture input that passed hold by 8.3 ps in the top's own timing failed
# by 0.2 ps in sign-off. Here each tile's registers count at its clock pin's arrival plus their
# mean latency behind the pin, which flow/lane_tile/views.tcl writes beside each view
# (lane_tile_<corner>_clock.tcl), and the reference is the top register nearest that mean at
# every corner, as the helper picks it.

# {corner {registers latency}} of the tile views loaded, latency in seconds; with one corner in
# the session and one view, that view serves the session's corner whatever its name.
proc tile_clock_latency {corners} {
  set views {}
  foreach cell [get_lib_cells */lane_tile] {
    set lib [$cell liberty_library]
    set path [file rootname [get_property $lib filename]]_clock.tcl
    if {![file exists $path]} {
      error "tile_clock_latency: $path is missing; it is written with the view"
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line {^set registers (\d+)$} $text -> registers]
        || ![regexp -line {^set latency ([-0-9.]+)$} $text -> latency]
        || ![regexp {_([a-z]+)$} [get_name $lib] -> tag]} {
      error "tile_clock_latency: $path not understood"
    }
    dict set views [string toupper $tag] [list $registers [expr {$latency * 1e-12}]]
  }
  if {[llength $corners] == 1 && [dict size $views] == 1} {
    return [dict create [lindex $corners 0] [lindex [dict values $views] 0]]
  }
  set found {}
  foreach corner $corners {
    if {![dict exists $views $corner]} {
      error "tile_clock_latency: no tile view for corner $corner among [dict keys $views]"
    }
    dict set found $corner [dict get $views $corner]
  }
  return $found
}

proc flat_mean_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set latency [tile_clock_latency [dict keys $means]]
  set count [dict size $pins]
  set sums [dict map {corner mean} $means {expr {$mean * $count}}]
  set counts [dict map {corner mean} $means {set count}]
  set tiles 0
  foreach pin [get_pins -hierarchical */clk_core] {
    if {[get_property [$pin instance] ref_name] ne "lane_tile"} continue
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $name]} {
      error "flat_mean_reference: $name does not reach [get_full_name $pin]"
    }
    dict for {corner time} [dict get $arrivals $name] {
      lassign [dict get $latency $corner] registers delay
      dict set sums $corner [expr {[dict get $sums $corner] + $registers * ($time + $delay)}]
      dict set counts $corner [expr {[dict get $counts $corner] + $registers}]
    }
    incr tiles
  }
  if {!$tiles} {
    error "flat_mean_reference: no lane_tile instance in the design"
  }
  set flat [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $flat $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "flat_mean_reference: $name reaches no register upright"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set text {}
  dict for {corner time} $flat {
    lappend text [format "%s %.1f (top alone %.1f)" $corner [sta::time_sta_ui $time] [sta::time_sta_ui [dict get $means $corner]]]
  }
  puts "flat mean arrival of $name with $tiles tiles: [join $text {, }]; reference $label"
  return [list -clock $name -reference_pin $pin]
}
