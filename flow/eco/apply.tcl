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
# spreads is picked up where it passes.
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
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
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

# registers that each gate feeds, through the gates after it
set feeds [dict create]
foreach drive $drives {
  lassign $drive pin source
  set inst [[find_pin $pin] getInst]
  set pending [list $source]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {![string match gate:* $current]} continue
    set name [string range $current 5 end]
    if {[dict exists $feeds $name] && $inst in [dict get $feeds $name]} continue
    dict lappend feeds $name $inst
    foreach gate $gates {
      if {[lindex $gate 0] ne $name} continue
      foreach input [lrange $gate 2 end] {
        lappend pending [lindex [split $input =] 1]
      }
    }
  }
}

eco_begin -keep_fill

# Each gate takes the free spare of its kind nearest to the middle of the registers it feeds:
# first the gates that feed several registers, then each register's gates from the register back.
# Each gate of the patch may also take a spare of another kind with some inputs joined or left
# on the group's tie (low): an inverter is any kind with its inputs joined, NAND2 is AOI21 with
# B low or OAI21 with A2 low, and NOR2 is AOI21 with A1 and A2 joined. Each entry gives the
# spare's pins and the gate's pin that each takes, or tie. A substitute counts as farther by
# the penalty, so that a spare of the gate's own kind nearby goes first.
set realizations {
  inv {inv {A A} nand2 {A A B A} nor2 {A A B A} aoi21 {A1 A A2 A B A} oai21 {A1 A A2 A B A}}
  nand2 {nand2 {A A B B} aoi21 {A1 A A2 B B tie} oai21 {A1 A A2 tie B B}}
  nor2 {nor2 {A A B B} aoi21 {A1 A A2 A B B}}
  aoi21 {aoi21 {A1 A1 A2 A2 B B}}
  oai21 {oai21 {A1 A1 A2 A2 B B}}
}
set substitute_penalty [expr {5 * $dbu}]
set spare_of [dict create]
set pins_of [dict create]
set taken [dict create]
set spare_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_x\d+_y\d+_[a-z0-9]+$} [$inst getName]]} {
    lappend spare_cells $inst
  }
}
set report [open build/eco/reports/spares_used.tsv w]
puts $report "gate\tkind\tspare\tpins\tx_um\ty_um\tdistance_um\tregisters"
set order {}
foreach gate [lreverse $gates] {
  lappend order [list [llength [dict get $feeds [lindex $gate 0]]] $gate]
}
foreach entry [lsort -integer -decreasing -index 0 $order] {
  set gate [lindex $entry 1]
  set inputs [lassign $gate name kind]
  set sum_x 0
  set sum_y 0
  set registers [dict get $feeds $name]
  foreach inst $registers {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $registers]}]
  set y [expr {$sum_y / [llength $registers]}]
  set spare ""
  set distance 0
  foreach inst $spare_cells {
    if {[dict exists $taken [$inst getName]] || [spare_in_use $inst]} continue
    regexp {_([a-z0-9]+)$} [$inst getName] -> spare_kind
    if {![dict exists $realizations $kind $spare_kind]} continue
    lassign [center $inst] spare_x spare_y
    set gap [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$spare_kind ne $kind} {
      incr gap $substitute_penalty
    }
    if {$spare eq "" || $gap < $distance} {
      set spare $inst
      set distance $gap
      set chosen_kind $spare_kind
    }
  }
  if {$spare eq ""} {
    error "no free spare for gate $name ($kind)"
  }
  set spare_name [$spare getName]
  dict set taken $spare_name 1
  lassign [center $spare] spare_x spare_y
  dict set spare_of $name $spare
  dict set pins_of $name [dict get $realizations $kind $chosen_kind]
  puts $report [join [list $name $kind $spare_name [dict get $pins_of $name] [format %.2f [expr {$spare_x / double($dbu)}]] \
    [format %.2f [expr {$spare_y / double($dbu)}]] \
    [format %.2f [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($dbu)}]] \
    [join [lmap inst $registers {$inst getName}] " "]] \t]

  $spare setDoNotTouch 0
  set output [$spare findITerm Y]
  set output_net [$output getNet]
  $output_net setDoNotTouch 0
}
close $report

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

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
eco_route eco eco
