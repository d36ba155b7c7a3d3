source flow/common/asap7.tcl
tool_threads
read_db build/estimator/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and the local straps of the standard-cell rows
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# mesh over the whole die, tiles included
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles take the mesh on their M6 pins
define_pdn_grid -name tiles -macro -cells lane_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# memories take the M5 straps on their M4 pins
define_pdn_grid -name memories -macro -cells {fakeram7_256x32 fakeregfile_128x64} -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Feed points for IR analysis. Bumps stand on a 50 um grid centred on the die, VDD and VSS
# alternating along each row and from row to row, each with a 16 um pad. Every M9 strap of a
# bump's net under its pad is fed at points 2 um apart along the pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set bump_pitch 50.0
set pad 16.0
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

set points {VDD {} VSS {}}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    foreach strap [dict get $straps $net_name] {
      lassign $strap strap_x bottom top
      if {abs($strap_x - $x) > $pad / 2} continue
      for {set offset [expr {-$pad / 2}]} {$offset <= $pad / 2} {set offset [expr {$offset + 2.0}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y < $bottom || $point_y > $top} continue
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
}

set sources [open build/estimator/power_sources.toml w]
puts $sources "\[power.sources\]"
foreach net_name {VDD VSS} {
  if {![llength [dict get $points $net_name]]} {
    error "no feed point on $net_name"
  }
  puts $sources "$net_name = \[\n  [join [dict get $points $net_name] ",\n  "],\n\]"
}
close $sources
puts "feed points: [llength [dict get $points VDD]] on VDD, [llength [dict get $points VSS]] on VSS"

write_db build/estimator/pdn.odb
