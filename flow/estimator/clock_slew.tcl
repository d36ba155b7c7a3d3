# Clock sinks over the slew limit get a clock buffer of their own.
#
# Sign-off limits the slew at clock pins to 60 ps at TT. The flow repairs at SS and FF, and its
# design repair leaves clock nets alone, so a leaf whose sinks lie far apart keeps the slew that
# the tree builder left: in the build of runs/023, bank 7's configuration registers were spread
# over 270 um, and the leaf net of four of them had 107.7 ps at TT already on the routed top
# (123.6 ps at SS), which sign-off failed. Here every register clock pin whose slew at the
# slowest corner loaded is over the limit given (in ps) is moved, with the others of its net that
# are over, onto a new buffer placed among them.
proc split_slow_clock_sinks {limit buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "INF" || $slew <= $limit} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    dict lappend groups [get_full_name $net] $pin
    puts "clock slew: [get_full_name $pin] [format %.1f $slew] ps (limit $limit)"
  }
  set count 0
  dict for {net pins} $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      if {!$found} {
        error "clock slew: no location for [get_full_name $pin]"
      }
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set x [expr {$x / [llength $pins] / $dbu}]
    set y [expr {$y / [llength $pins] / $dbu}]
    incr count
    # insert_buffer appends one number to both names, so they must differ before it: with the
    # same name the net was named like its buffer, which the extraction refuses (runs/025)
    insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name clock_split_$count \
      -net_name clock_split_net_$count -location [list $x $y]
    puts "clock slew: clock_split_$count on $net drives [llength $pins] pins at ([format %.1f $x], [format %.1f $y]) um"
  }
  puts "clock slew: $count clock buffers added"
  return $count
}
