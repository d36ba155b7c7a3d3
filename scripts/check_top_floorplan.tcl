set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc box_text {box} {
  return "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# outline from the tile abstract
set tile_lef [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "build/lane_tile/views/lane_tile.lef"}]
set lef [open $tile_lef]
set lef_text [read $lef]
close $lef
if {![regexp {MACRO\s+lane_tile\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> tile_width tile_height]} {
  error "no SIZE of lane_tile in $tile_lef"
}
set tile_master [$db findMaster lane_tile]
if {$tile_master eq "NULL"} {
  error "no lane_tile master in $::env(CHECK_DB)"
}
if {[$tile_master getWidth] != [dbu $tile_width] || [$tile_master getHeight] != [dbu $tile_height]} {
  fail "lane_tile in the database is [um [$tile_master getWidth]] x [um [$tile_master getHeight]],\
    the abstract $tile_lef gives $tile_width x $tile_height"
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set x_grid 0.432
set y_grid 2.16
set tile_pitch [snap_up [expr {$tile_width + 5.0}] $x_grid]
set die_width [snap_up [expr {7 * $tile_pitch + $tile_width + 2 * 7.5}] 0.054]
set die_height [snap_up [expr {$tile_height + 53.0}] 0.27]
set edge 1.08
puts [format "outline: %s x %s um, from a %s x %s um tile at a pitch of %.3f um" \
  [um [$die dx]] [um [$die dy]] $tile_width $tile_height $tile_pitch]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [dbu $die_width] || [$die yMax] != [dbu $die_height]} {
  fail [format "die %s, expected (0 0) (%.3f %.3f)" [box_text $die] $die_width $die_height]
}
if {[$core xMin] != [$die xMin] + [dbu $edge] || [$core yMin] != [$die yMin] + [dbu $edge] ||
    [$core xMax] != [$die xMax] - [dbu $edge] || [$core yMax] != [$die yMax] - [dbu $edge]} {
  fail "core [box_text $core], expected the die less $edge um on each side"
}

# macros by master, lane from the instance name
set macro_masters {lane_tile fakeram7_256x32 fakeregfile_128x64}
set macros {}
foreach master $macro_masters {
  dict set macros $master {}
}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    if {[[$inst getMaster] isBlock]} {
      fail "macro [$inst getName] of unexpected master $master"
    }
    if {[$inst isPlaced]} {
      lappend others $inst
    }
    continue
  }
  if {![regexp {lane[^0-9/]*([0-9]+)} [$inst getName] -> lane] || $lane > 7} {
    fail "no lane index 0 to 7 in [$inst getName]"
    continue
  }
  if {[dict exists $macros $master $lane]} {
    fail "two $master macros in lane $lane"
  }
  dict set macros $master $lane $inst
}
foreach master $macro_masters {
  for {set lane 0} {$lane < 8} {incr lane} {
    if {![dict exists $macros $master $lane]} {
      fail "no $master in lane $lane"
    }
  }
}

# placed, on the grid, inside the core, overlapping nothing
set all_macros {}
foreach master $macro_masters {
  lappend all_macros {*}[dict values [dict get $macros $master]]
}
foreach inst $all_macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] % [dbu $x_grid] || [$box yMin] % [dbu $y_grid]} {
    fail "macro $name at ([um [$box xMin]] [um [$box yMin]]), off the $x_grid x $y_grid um grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name [box_text $box] outside the core [box_text $core]"
  }
}
for {set i 0} {$i < [llength $all_macros]} {incr i} {
  set a [lindex $all_macros $i]
  foreach b [lrange $all_macros [expr {$i + 1}] end] {
    if {[overlaps [corners [$a getBBox]] [corners [$b getBBox]]]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
  foreach cell $others {
    if {[overlaps [corners [$a getBBox]] [corners [$cell getBBox]]]} {
      fail "cell [$cell getName] overlaps macro [$a getName]"
    }
  }
}

# halos: no row within 2 um of a macro
set halo [dbu 2.0]
set rows [$block getRows]
foreach inst $all_macros {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row $rows {
    if {[overlaps $keepout [corners [$row getBBox]]]} {
      fail "row [$row getName] [box_text [$row getBBox]] inside the 2 um halo of [$inst getName]"
      break
    }
  }
}

set tiles [dict get $macros lane_tile]
set captures [dict get $macros fakeram7_256x32]
set tables [dict get $macros fakeregfile_128x64]
if {[llength $failures] && ([dict size $tiles] < 8 || [dict size $captures] < 8 || [dict size $tables] < 8)} {
  puts "check_top_floorplan: [llength $failures] failures"
  exit 1
}

# tiles in one row along the north edge, lane 0 at the west
set row_y [[[dict get $tiles 0] getBBox] yMin]
set channels {}
for {set lane 0} {$lane < 8} {incr lane} {
  set tile [dict get $tiles $lane]
  set box [$tile getBBox]
  if {[$tile getOrient] ne "R0"} {
    fail "tile of lane $lane is [$tile getOrient], expected R0"
  }
  if {[$box yMin] != $row_y} {
    fail "tile of lane $lane at y [um [$box yMin]], lane 0 at [um $row_y]"
  }
  if {[$core yMax] - [$box yMax] >= [dbu $y_grid]} {
    fail "tile of lane $lane ends [um [expr {[$core yMax] - [$box yMax]}]] um below the core's top, more than a $y_grid um step"
  }
  if {$lane > 0} {
    set channel [expr {[$box xMin] - [[[dict get $tiles [expr {$lane - 1}]] getBBox] xMax]}]
    if {$channel <= 0 || $channel > [dbu 10.0]} {
      fail "channel between lanes [expr {$lane - 1}] and $lane is [um $channel] um, expected above 0 and at most 10"
    }
    lappend channels [um $channel]
  }
}
set west_strip [expr {[[[dict get $tiles 0] getBBox] xMin] - [$die xMin]}]
set east_strip [expr {[$die xMax] - [[[dict get $tiles 7] getBBox] xMax]}]
if {abs($west_strip - $east_strip) > [dbu $x_grid]} {
  fail "end strips of [um $west_strip] and [um $east_strip] um differ by more than $x_grid um"
}
puts "tiles: channels [lsort -unique $channels] um, end strips [um $west_strip] and [um $east_strip] um"

# channels hold no rows
for {set lane 1} {$lane < 8} {incr lane} {
  set west [[dict get $tiles [expr {$lane - 1}]] getBBox]
  set east [[dict get $tiles $lane] getBBox]
  set channel [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  foreach row $rows {
    if {[overlaps $channel [corners [$row getBBox]]]} {
      fail "row [$row getName] in the channel between lanes [expr {$lane - 1}] and $lane"
      break
    }
  }
}

# memories below their own tile, pins towards the die centre
proc pin_side {inst} {
  # east or west half of the macro holding the centre of its signal pins
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr count
  }
  if {!$count} {
    return none
  }
  set box [$inst getBBox]
  return [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
}

set memory_y [expr {[$die yMin] + [dbu 4.32]}]
for {set lane 0} {$lane < 8} {incr lane} {
  set tile_box [[dict get $tiles $lane] getBBox]
  set capture [dict get $captures $lane]
  set table [dict get $tables $lane]
  set inward [expr {$lane < 4 ? "east" : "west"}]
  set orientation [expr {$lane < 4 ? "MY" : "R0"}]
  foreach memory [list $capture $table] {
    set name [$memory getName]
    set box [$memory getBBox]
    if {[$box xMin] < [$tile_box xMin] || [$box xMax] > [$tile_box xMax]} {
      fail "memory $name x [um [$box xMin]] to [um [$box xMax]] outside its tile's [um [$tile_box xMin]] to [um [$tile_box xMax]]"
    }
    if {[$box yMax] > [$tile_box yMin]} {
      fail "memory $name not below its tile"
    }
    if {[$box yMin] != $memory_y} {
      fail "memory $name at y [um [$box yMin]], expected 4.32 um above the die's bottom"
    }
    if {[$memory getOrient] ne $orientation} {
      fail "memory $name is [$memory getOrient], expected $orientation"
    }
    set side [pin_side $memory]
    if {$side ne $inward} {
      fail "memory $name has its pins on the $side side, expected $inward towards the die centre"
    }
  }

  # capture memory at the slice's outer edge, table memory 20 um further in
  set capture_box [$capture getBBox]
  set table_box [$table getBBox]
  if {$lane < 4} {
    set outer_gap [expr {[$capture_box xMin] - [$tile_box xMin]}]
    set memory_gap [expr {[$table_box xMin] - [$capture_box xMax]}]
  } else {
    set outer_gap [expr {[$tile_box xMax] - [$capture_box xMax]}]
    set memory_gap [expr {[$capture_box xMin] - [$table_box xMax]}]
  }
  if {$outer_gap < 0 || $outer_gap >= [dbu $x_grid]} {
    fail "capture memory of lane $lane is [um $outer_gap] um from its tile's outer edge"
  }
  if {$memory_gap < [dbu 20.0] || $memory_gap >= [dbu [expr {20.0 + $x_grid}]]} {
    fail "memories of lane $lane are [um $memory_gap] um apart, expected 20 um"
  }
}

# routing layers
set signal_layers {M2 M3 M4 M5 M6 M7}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0} {
  set min_name [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set max_name [[$tech findRoutingLayer $max_layer] getName]
  puts "signal layers: $min_name to $max_name"
  if {$min_name ne "M2" || $max_name ne "M7"} {
    fail "signal layers $min_name to $max_name, expected M2 to M7"
  }
} else {
  puts "signal layers: not stored, pin layers checked"
}

# ports by group, each bus from bit 0
proc group_ports {group} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name eq $group} {
      lappend bits [list 0 $bterm]
    } elseif {[regexp "^$group\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  if {![llength $bits]} {
    fail "no port $group"
  }
  set ports {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
  return $ports
}

proc port_list {groups} {
  set ports {}
  foreach group $groups {
    lappend ports {*}[group_ports $group]
  }
  return $ports
}

proc capture_ports {lane} {
  set word [group_ports cap${lane}_word]
  if {[llength $word] != 32 || [[lindex $word end] getName] ne "cap${lane}_word\[31\]"} {
    fail "cap${lane}_word is not bits 0 to 31"
  }
  return [concat $word [group_ports cap${lane}_ready]]
}

proc scan_ports {direction first last lanes} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports "${direction}\[$bit\]"
  }
  foreach lane $lanes {
    for {set chain 0} {$chain < 4} {incr chain} {
      set bit [expr {4 * $lane + $chain}]
      lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  set bterms {}
  foreach name $ports {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "no port $name"
    } else {
      lappend bterms $bterm
    }
  }
  return $bterms
}

set fabric_ports [port_list {rst_fabric_n clk_fabric ahb_hsel ahb_htrans ahb_hwrite ahb_hsize
  ahb_hready ahb_haddr ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata}]
set core_ports [port_list {clk_core rst_core_n scan_en test_mode}]
set lane_ports {}
for {set lane 0} {$lane < 8} {incr lane} {
  dict set lane_ports $lane [capture_ports $lane]
}
set south {}
foreach lane {0 1 2 3} {
  lappend south {*}[dict get $lane_ports $lane]
}
lappend south {*}$fabric_ports {*}$core_ports
foreach lane {4 5 6 7} {
  lappend south {*}[dict get $lane_ports $lane]
}
set edges [dict create \
  south [list M5 $south] \
  west [list M4 [scan_ports scan_in 32 36 {0 1 2 3}]] \
  east [list M4 [scan_ports scan_out 32 36 {4 5 6 7}]]]

# every port on its edge and layer, in the written order
proc pin_box {bterm} {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    return ""
  }
  return [lindex [[lindex $bpins 0] getBoxes] 0]
}

set listed {}
dict for {edge_name entry} $edges {
  lassign $entry layer ports
  set previous ""
  set previous_position -1
  foreach bterm $ports {
    set name [$bterm getName]
    lappend listed $name
    set box [pin_box $bterm]
    if {$box eq ""} {
      fail "port $name is not placed"
      continue
    }
    set on_edge [switch $edge_name {
      south { expr {[$box yMin] == [$die yMin]} }
      west { expr {[$box xMin] == [$die xMin]} }
      east { expr {[$box xMax] == [$die xMax]} }
    }]
    if {!$on_edge} {
      fail "port $name at [box_text $box], not on the $edge_name edge"
    }
    set pin_layer [[$box getTechLayer] getName]
    if {$pin_layer ne $layer || $pin_layer ni $signal_layers} {
      fail "port $name on $pin_layer, expected $layer"
    }
    set position [expr {$edge_name eq "south" ? [$box xMin] : [$box yMin]}]
    if {$position <= $previous_position} {
      fail "port $name on the $edge_name edge lies before $previous"
    }
    set previous $name
    set previous_position $position
  }
  puts "ports: [llength $ports] on the $edge_name edge in the written order"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    fail "port [$bterm getName] is in no pin group"
  }
}

# capture buses within their tiles, the fabric and core pins between lanes 3 and 4
proc x_span {ports} {
  set xs {}
  foreach bterm $ports {
    set box [pin_box $bterm]
    if {$box ne ""} {
      lappend xs [$box xMin] [$box xMax]
    }
  }
  if {![llength $xs]} {
    return {0 0}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

for {set lane 0} {$lane < 8} {incr lane} {
  lassign [x_span [dict get $lane_ports $lane]] west east
  set tile_box [[dict get $tiles $lane] getBBox]
  if {$west < [$tile_box xMin] || $east > [$tile_box xMax]} {
    fail "capture pins of lane $lane span [um $west] to [um $east], outside its tile's [um [$tile_box xMin]] to [um [$tile_box xMax]]"
  }
}
set lane3_east [lindex [x_span [dict get $lane_ports 3]] 1]
set lane4_west [lindex [x_span [dict get $lane_ports 4]] 0]
lassign [x_span [concat $fabric_ports $core_ports]] west east
if {$west <= $lane3_east || $east >= $lane4_west} {
  fail "fabric and core pins span [um $west] to [um $east], not between lanes 3 and 4 ([um $lane3_east] to [um $lane4_west])"
}

if {[llength $failures]} {
  puts "check_top_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_top_floorplan: pass"
