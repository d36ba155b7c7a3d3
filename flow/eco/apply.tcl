source flow/common/asap7.tcl
source flow/common/routing.tcl
source flow/common/eco_route.tcl
source flow/common/spare_cells.tcl
tool_threads
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir build/eco/reports

# Instances by the flattened names of the cut designs, in which '.' also stands for the
# hierarchy's '/' and brackets are not escaped.
proc flat_key {name} {
  return [string map {/ . \\ ""} $name]
}
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [flat_key [$inst getName]] $inst
}

proc find_pin {flat} {
  global instances
  set dot [string last . $flat]
  set key [string range $flat 0 [expr {$dot - 1}]]
  set pin [string range $flat [expr {$dot + 1}] end]
  if {![dict exists $instances $key]} {
    error "patch names $key, which the routed top does not hold"
  }
  set iterm [[dict get $instances $key] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[dict get $instances $key] getName] has no pin $pin"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf's net and every net that a chain of buffers drives from it carry the same value. The
# gate takes the one with a pin nearest to it, so that a signal that a buffer tree already
# spreads is picked up where it passes. Hold delay cells are not followed, since they would put
# their delay on the new path.
proc nearest_copy {net x y} {
  set best $net
  set best_gap -1
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      lassign [center [$iterm getInst]] pin_x pin_y
      set gap [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best_gap < 0 || $gap < $best_gap} {
        set best $current
        set best_gap $gap
      }
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $best
}

# patch: gates with their inputs, and the pins that they drive
set gates {}
set drives {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || $line eq ""} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    gate {
      lappend gates [lrange $fields 1 end]
    }
    drive {
      lappend drives [lrange $fields 1 end]
    }
    default {
      error "patch line not understood: $line"
    }
  }
}
close $file
puts "eco: [llength $gates] gates drive [llength $drives] pins"

# Spares for the gates: the free spares and the places of the patch's pins go to the placer
# (place_patch.py), which may also give a gate a spare of another kind with inputs joined or
# left on the group's tie.
set spare_file [open build/eco/patch_spares.tsv w]
foreach inst [$block getInsts] {
  if {![regexp {^spare_x\d+_y\d+_(inv|nand2|nor2|aoi21|oai21)$} [$inst getName] -> kind] || [spare_in_use $inst]} continue
  lassign [center $inst] x y
  puts $spare_file [join [list [$inst getName] $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \t]
}
close $spare_file

# A leaf is placed at its cell, an old net at its driver, a changed pin at its cell.
proc place_of {inst} {
  global dbu
  lassign [center $inst] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set pin_file [open build/eco/patch_pins.tsv w]
set placed [dict create]
foreach gate $gates {
  foreach input [lrange $gate 2 end] {
    set source [lindex [split $input =] 1]
    if {![string match pin:* $source] || [dict exists $placed $source]} continue
    dict set placed $source 1
    puts $pin_file [join [concat $source [place_of [[find_pin [string range $source 4 end]] getInst]]] \t]
  }
}
foreach drive $drives {
  lassign $drive pin source
  set iterm [find_pin $pin]
  puts $pin_file [join [concat drive:$pin [place_of [$iterm getInst]]] \t]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "the net on $pin has no driver"
  }
  puts $pin_file [join [concat old:$pin [place_of [$driver getInst]]] \t]
}
close $pin_file
puts [exec python3 flow/eco/place_patch.py --patch $::env(ECO_PATCH) --spares build/eco/patch_spares.tsv \
  --pins build/eco/patch_pins.tsv --out build/eco/patch_placement.tsv]

eco_begin -keep_fill

set spare_of [dict create]
set pins_of [dict create]
set file [open build/eco/patch_placement.tsv]
while {[gets $file line] >= 0} {
  if {[string match #* $line]} continue
  lassign [split $line \t] name spare_name pins
  set spare [$block findInst $spare_name]
  if {$spare eq "NULL" || [spare_in_use $spare]} {
    error "placement gives gate $name the spare $spare_name, which is missing or in use"
  }
  dict set spare_of $name $spare
  dict set pins_of $name $pins
  $spare setDoNotTouch 0
  [[$spare findITerm Y] getNet] setDoNotTouch 0
}
close $file
set report [open build/eco/reports/spares_used.tsv w]
puts $report "gate\tkind\tspare\tpins\tx_um\ty_um"
foreach gate $gates {
  lassign $gate name kind
  set spare [dict get $spare_of $name]
  puts $report [join [concat $name $kind [$spare getName] [list [dict get $pins_of $name]] [place_of $spare]] \t]
}
close $report
if {[dict size $spare_of] != [llength $gates]} {
  error "placement gives spares to [dict size $spare_of] of [llength $gates] gates"
}

# net that a patch source names, near the gate that reads it
proc source_net {source x y} {
  global spare_of
  lassign [split $source :] kind name
  if {$kind eq "gate"} {
    return [[[dict get $spare_of $name] findITerm Y] getNet]
  }
  if {$kind eq "old"} {
    return [dict get $::old_nets $name]
  }
  set iterm [find_pin $name]
  if {![$iterm isOutputSignal]} {
    error "patch leaf $name is no output pin"
  }
  return [nearest_copy [$iterm getNet] $x $y]
}

# nets on the changed pins before the change
set old_nets [dict create]
foreach drive $drives {
  lassign $drive pin source
  dict set old_nets $pin [[find_pin $pin] getNet]
}

# spare inputs leave their tie for the patch's nets
foreach gate $gates {
  set inputs [lassign $gate name kind]
  set spare [dict get $spare_of $name]
  lassign [center $spare] x y
  set sources [dict create]
  foreach input $inputs {
    lassign [split $input =] pin source
    dict set sources $pin $source
  }
  dict for {spare_pin gate_pin} [dict get $pins_of $name] {
    if {$gate_pin eq "tie"} continue
    set iterm [$spare findITerm $spare_pin]
    set tie_net [$iterm getNet]
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $tie_net setDoNotTouch 1
    $iterm connect [source_net [dict get $sources $gate_pin] $x $y]
  }
}

# each changed pin leaves its old net for the patch's output
foreach drive $drives {
  lassign $drive pin source
  set iterm [find_pin $pin]
  set net [source_net $source 0 0]
  $iterm disconnect
  $iterm connect $net
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] now on [$net getName]"
}

# Repeaters: where the patch's loads on a net lie farther than the reach from its driver, the
# free spare buffer nearest to the middle of the way takes those loads, and its own net is
# looked at again. Other loads of a leaf's net stay where they are.
set reach [expr {round(80 * $dbu)}]
set detour [expr {round(20 * $dbu)}]
set spare_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_x\d+_y\d+_[a-z0-9]+$} [$inst getName]]} {
    lappend spare_cells $inst
  }
}
set patch_loads {}
foreach name [dict keys $spare_of] {
  set spare [dict get $spare_of $name]
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && ![string match *_tie [[$iterm getNet] getName]]} {
      lappend patch_loads $iterm
    }
  }
}
foreach drive $drives {
  lappend patch_loads [find_pin [lindex $drive 0]]
}
set pending [lsort -unique [lmap iterm $patch_loads {[$iterm getNet] getName}]]
set repeaters 0
while {[llength $pending]} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  lassign [center [$driver getInst]] x0 y0
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {$iterm ni $patch_loads} continue
    lassign [center [$iterm getInst]] x y
    if {abs($x - $x0) + abs($y - $y0) > $reach} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far]} continue
  set mid_x [expr {($x0 + $sum_x / [llength $far]) / 2}]
  set mid_y [expr {($y0 + $sum_y / [llength $far]) / 2}]
  set buffer ""
  set distance 0
  foreach inst $spare_cells {
    if {![string match *_buf [$inst getName]] || [spare_in_use $inst]} continue
    lassign [center $inst] x y
    set gap [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
    if {$buffer eq "" || $gap < $distance} {
      set buffer $inst
      set distance $gap
    }
  }
  if {$buffer eq ""} {
    continue
  }
  # only a buffer on the way that shortens both pieces
  lassign [center $buffer] x y
  set far_x [expr {$sum_x / [llength $far]}]
  set far_y [expr {$sum_y / [llength $far]}]
  set whole [expr {abs($far_x - $x0) + abs($far_y - $y0)}]
  set first [expr {abs($x - $x0) + abs($y - $y0)}]
  set second [expr {abs($far_x - $x) + abs($far_y - $y)}]
  if {$first + $second > $whole + $detour || max($first, $second) > $whole - $detour} {
    continue
  }
  $buffer setDoNotTouch 0
  set output_net [[$buffer findITerm Y] getNet]
  $output_net setDoNotTouch 0
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $tie_net setDoNotTouch 0
  $input disconnect
  $tie_net setDoNotTouch 1
  $input connect $net
  lappend patch_loads $input
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output_net
  }
  incr repeaters
  lappend pending [$output_net getName] $net_name
}
puts "eco: $repeaters spare buffers repeat the patch's long nets"

# with ECO_ESTIMATE, the change is only timed at SS on placement parasitics, and not routed
if {[info exists ::env(ECO_ESTIMATE)]} {
  source flow/estimator/stage_procs.tcl
  define_corners SS
  read_asap7_liberty SS
  read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  read_liberty [tile_lib SS]
  set_asap7_rc
  set ::clock_tree_built 1
  read_sdc constraints/estimator_func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set through [get_pins -of_objects [get_cells [lmap spare [dict values $spare_of] {$spare getName}]] -filter "direction == output"]
  report_checks -path_delay max -through $through -group_path_count 3 -fields {slew cap} -digits 1
  foreach drive $drives {
    set iterm [find_pin [lindex $drive 0]]
    report_checks -path_delay max -to [get_pins [[$iterm getInst] getName]/D] -fields {slew cap} -digits 1
  }
  foreach drive $drives {
    set iterm [find_pin [lindex $drive 0]]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts "eco estimate: [[$iterm getInst] getName] setup [format %.1f [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]] ps"
  }
  puts "eco estimate: worst setup through the patch [format %.1f [get_property [lindex [find_timing_paths -path_delay max -through $through] 0] slack]] ps"
  exit
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
eco_route eco eco
