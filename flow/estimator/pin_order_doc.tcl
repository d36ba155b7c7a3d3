# Writes the pin order manual to stdout from the two flows' own pin lists:
#   tclsh flow/estimator/pin_order_doc.tcl > doc/pin_order.rst
source flow/estimator/pins.tcl
source flow/lane_tile/pin_order.tcl

# tile bus widths from the port list that the top's synthesis writes from the tile's RTL
set widths {}
set ports [open build/estimator/lane_tile_ports.v]
foreach line [split [read $ports] \n] {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);} $line -> direction msb name]} {
    dict set widths $name [expr {$msb eq "" ? 1 : $msb + 1}]
  }
}
close $ports

# consecutive bits of one bus become one row
proc runs {pins} {
  set rows {}
  set bus ""
  foreach pin $pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> name bit] && $name eq $bus && $bit == $last + 1} {
      set last $bit
      lset rows end [list $bus $first $last]
      continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> name bit]} {
      set bus $name
      set first $bit
      set last $bit
      lappend rows [list $bus $first $last]
    } else {
      set bus ""
      lappend rows [list $pin "" ""]
    }
  }
  return $rows
}

proc table {title rows} {
  puts ".. list-table:: $title"
  puts "   :header-rows: 1"
  puts ""
  puts "   * - Order"
  puts "     - Ports"
  puts "     - Pins"
  set order 1
  foreach row $rows {
    lassign $row name first last
    if {$first eq ""} {
      set ports "``$name``"
      set count 1
    } elseif {$first == $last} {
      set ports "``$name\[$first\]``"
      set count 1
    } else {
      set ports "``$name\[$first\]`` to ``$name\[$last\]``"
      set count [expr {$last - $first + 1}]
    }
    puts "   * - $order"
    puts "     - $ports"
    puts "     - $count"
    incr order
  }
  puts ""
}

set south {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend south {*}[capture_pins $lane]
}
lappend south {*}[fabric_pins] {*}[core_pins]
for {set lane 4} {$lane < 8} {incr lane} {
  lappend south {*}[capture_pins $lane]
}

puts ".. This file is written by flow/estimator/pin_order_doc.tcl (make top-pin-order) from"
puts "   flow/estimator/pins.tcl and flow/lane_tile/pin_order.tcl. Change those, not this file."
puts ""
puts "Pin order"
puts "========="
puts ""
puts "Every bus runs from bit 0. On the south edges the order is from west to east, and on"
puts "the west and east edges from south to north. The floorplan manual gives the pitch and"
puts "the place of each group."
puts ""
puts "Estimator"
puts "---------"
puts ""
table "South edge, west to east" [runs $south]
table "West edge, south to north" [runs [west_pins]]
table "East edge, south to north" [runs [east_pins]]

puts "Lane tile"
puts "---------"
puts ""
set tile_rows {}
foreach group $pin_groups {
  if {![dict exists $widths $group]} {
    error "the tile has no port $group"
  }
  set width [dict get $widths $group]
  lappend tile_rows [expr {$width == 1 ? [list $group "" ""] : [list $group 0 [expr {$width - 1}]]}]
}
table "South edge, west to east" $tile_rows
