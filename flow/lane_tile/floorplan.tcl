source flow/common/asap7.tcl
tool_threads
read_asap7_lefs
read_asap7_liberty SS
read_verilog build/lane_tile/synth.v
link_design lane_tile
read_sdc constraints/lane_tile_func.sdc

source flow/common/scan_swap.tcl

# tap count from the netlist
set block [ord::get_db_block]
set tap_indices {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_tap\\?\[(\d+)\\?\]\.u_tap\.} [$inst getName] -> k]} {
    lappend tap_indices $k
  }
}
set tap_indices [lsort -integer -unique $tap_indices]
set taps [llength $tap_indices]
if {$taps == 0 || [lindex $tap_indices end] != $taps - 1} {
  error "tap instances gen_tap\[0..\] not found or not contiguous"
}

# scan netlist area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# outline at 58% and 2.5:1, with a whole number of sites per tap column
set utilization 0.58
set aspect 2.5
set site_width 0.054
set row_height 0.27
set core_area [expr {$cell_area / $utilization}]
set column_sites [expr {round(sqrt($aspect * $core_area) / $taps / $site_width)}]
set core_width [expr {$taps * $column_sites * $site_width}]
set row_pairs [expr {round($core_area / $core_width / (2 * $row_height))}]
set core_height [expr {2 * $row_pairs * $row_height}]

# margins in the same 2.5:1 ratio, so the die keeps the core's shape
set margin_y [expr {2 * $row_height}]
set margin_x [expr {$aspect * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

puts [format "outline: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]
puts [format "outline: utilization %.2f%%, aspect %.3f, column pitch %d sites (%.3f um) for %d taps" \
  [expr {100 * $cell_area / ($core_width * $core_height)}] [expr {$die_width / $die_height}] \
  $column_sites [expr {$column_sites * $site_width}] $taps]

# tie cells, one per load
foreach tie_pin [get_lib_pins {*/TIELOx1_ASAP7_75t_L/L */TIEHIx1_ASAP7_75t_L/H}] {
  repair_tie_fanout $tie_pin
}

# taps a whole number of slice columns apart, so they all fall in one gap between columns,
# and at most 26 um apart, so a cell is within 26 um of a tap in its own row
set tap_columns [expr {max(1, int(26.0 / ($column_sites * $site_width)))}]
set tap_distance [expr {$tap_columns * $column_sites * $site_width}]
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L
puts [format "taps: distance %.3f um" $tap_distance]

# pins on the south edge in the written order, spread evenly about the middle on M5 tracks
source flow/lane_tile/pin_order.tcl
set pins {}
foreach group $pin_groups {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $group} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^$group\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "pin group $group matches no port"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "pin order lists [llength $pins] of [llength [$block getBTerms]] ports"
}

set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr {$track_pitch * floor(0.85 * $die_width / ([llength $pins] - 1) / $track_pitch)}]
set first_x [expr {$die_width / 2 - $pin_pitch * ([llength $pins] - 1) / 2}]
set first_x [expr {$track_offset + $track_pitch * round(($first_x - $track_offset) / $track_pitch)}]
set index 0
foreach pin $pins {
  set x [expr {$first_x + $index * $pin_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}
puts [format "pins: %d on the south edge, pitch %.3f um, from x %.3f" [llength $pins] $pin_pitch $first_x]

write_db build/lane_tile/floorplan.odb
