set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# utilization at the floorplan, cells without taps over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set block [[$floorplan getChip] getBlock]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP" && ![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100 * $cell_area / ([$core dx] * double([$core dy]))}]
puts [format "utilization at the floorplan: %.2f%%" $utilization]
if {abs($utilization - 58) > 1} {
  fail [format "utilization at the floorplan %.2f%%, expected 58 +- 1%%" $utilization]
}
odb::dbDatabase_destroy $floorplan

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# aspect
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "outline: %.3f x %.3f um, aspect %.3f" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect]
if {abs($aspect / 2.5 - 1) > 0.02} {
  fail [format "aspect %.3f, expected 2.5 +- 2%%" $aspect]
}

# routing layers M2 to M6
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "signal layers: $min_layer to $max_layer"
if {$min_layer ne "M2" || $max_layer ne "M6"} {
  fail "signal layers $min_layer to $max_layer, expected M2 to M6"
}
set allowed {M2 M3 M4 M5 M6}

# ports on the south edge, in the written order and on allowed layers
source flow/lane_tile/pin_order.tcl
set expected {}
foreach group $pin_groups {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $group} {
      lappend bits [list 0 $bterm]
    } elseif {[regexp "^$group\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend expected [lindex $bit 1]
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], expected M6"
        }
      }
    }
    continue
  }
  incr signal_ports
  if {[lsearch -exact $expected $bterm] < 0} {
    fail "port [$bterm getName] is in no pin group"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        fail "port [$bterm getName] not on the south edge"
      }
      if {[[$box getTechLayer] getName] ni $allowed} {
        fail "port [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set previous ""
set previous_x -1
foreach bterm $expected {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    fail "port [$bterm getName] has no pin shape"
    continue
  }
  set x [$box xMin]
  if {$x <= $previous_x} {
    fail "port [$bterm getName] lies west of $previous"
  }
  set previous [$bterm getName]
  set previous_x $x
}
puts "ports: $signal_ports on the south edge checked against [llength $expected] in the written order"

# sliced flops on their scripted sites, at x1 or x2
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sites [open $::env(SLICE_SITES)]
gets $sites
set sliced 0
while {[gets $sites line] >= 0} {
  lassign [split $line \t] name tap register bit x_um y_um
  incr sliced
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    fail "sliced flop $name missing"
    continue
  }
  lassign [$flop getLocation] x y
  set dx [expr {$x - round($x_um * $dbu)}]
  set dy [expr {$y - round($y_um * $dbu)}]
  if {$dx != 0 || abs($dy) > $row_height} {
    fail [format "sliced flop %s at %.3f %.3f, scripted %.3f %.3f" $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $x_um $y_um]
  }
  if {![regexp {^SDFHx[12]_} [[$flop getMaster] getName]]} {
    fail "sliced flop $name is [[$flop getMaster] getName]"
  }
}
close $sites
puts "slice: $sliced flops checked"
if {!$sliced} {
  fail "no sliced flops listed in $::env(SLICE_SITES)"
}

# scan chains from scan_in[j] through buffers and flops to scan_out[j], one clock root each
proc follow {net} {
  # the scan inputs and scan outputs reached from a net, through buffers and inverters
  set reached {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend reached [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend reached {*}[follow [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend reached [list port $bterm]
    }
  }
  return $reached
}

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "[$driver getName] ($master)"
    }
  }
  return "none"
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![string match spare_x* [$inst getName]]} { incr scan_flops }
  if {[regexp {^DFFH|^DFFL} $master]} { incr plain_flops }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}
set chained 0
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "chain $chain: no port scan_in\[$chain\]"
    continue
  }
  set reached [follow [$port getNet]]
  set length 0
  set roots {}
  while {1} {
    if {[llength $reached] != 1} {
      fail "chain $chain: [llength $reached] successors after $length flops"
      break
    }
    lassign [lindex $reached 0] kind next
    if {$kind eq "port"} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on [$next getName]"
      }
      break
    }
    incr length
    dict set roots [clock_root $next] 1
    set reached [follow [[$next findITerm QN] getNet]]
    if {$length > $scan_flops} {
      fail "chain $chain: loop"
      break
    }
  }
  if {[dict size $roots] != 1} {
    fail "chain $chain: clock roots [dict keys $roots]"
  }
  lappend lengths $length
  incr chained $length
  puts "chain $chain: $length flops, clocked from [dict keys $roots]"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops in chains"
}
if {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains unbalanced: $lengths"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
