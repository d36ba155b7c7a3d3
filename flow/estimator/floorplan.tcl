source flow/common/asap7.tcl
source flow/estimator/pins.tcl
tool_threads
read_asap7_lefs
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $::env(TILE_LEF)
read_verilog build/estimator/synth.v
link_design estimator

source flow/common/scan_swap.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# x on the site and M5 track grid, y on the row and M4 track grid
set x_grid 0.432
set y_grid 2.16

proc snap {value grid {direction round}} {
  set steps [tcl::mathfunc::$direction [expr {$value / $grid}]]
  return [format %.3f [expr {$steps * $grid}]]
}

# outline from the tile
set tile [$db findMaster lane_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set channel 5.0
set side 7.5
set spine 53.0
set edge 1.08
set tile_pitch [snap [expr {$tile_width + $channel}] $x_grid ceil]
set die_width [snap [expr {7 * $tile_pitch + $tile_width + 2 * $side}] 0.054 ceil]
set die_height [snap [expr {$tile_height + $spine}] 0.27 ceil]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# tiles along the north edge, memories below them facing the die centre
set tile_x0 [snap [expr {($die_width - 7 * $tile_pitch - $tile_width) / 2}] $x_grid]
set tile_y [snap [expr {$die_height - $edge - $tile_height}] $y_grid floor]
set memory_y [snap [expr {$edge + 3.0}] $y_grid ceil]
set memory_gap 20.0

proc lane_of {inst} {
  if {![regexp {lane[^0-9/]*([0-7])\D} "[$inst getName]/" -> lane]} {
    error "no lane index in [$inst getName]"
  }
  return $lane
}

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [lane_of $inst] $inst
    }
  }
  if {[dict size $found] != 8} {
    error "expected one $master in each of 8 lanes, found [dict size $found]"
  }
  return $found
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set tiles [macros_of lane_tile]
set captures [macros_of fakeram7_256x32]
set tables [macros_of fakeregfile_128x64]
set capture_width [microns [[$db findMaster fakeram7_256x32] getWidth]]
set table_width [microns [[$db findMaster fakeregfile_128x64] getWidth]]

set capture_gap_centre {}
for {set lane 0} {$lane < 8} {incr lane} {
  set x [expr {$tile_x0 + $lane * $tile_pitch}]
  place [dict get $tiles $lane] $x $tile_y R0

  # the memories' pins face east in lanes 0-3 and west in lanes 4-7
  if {$lane < 4} {
    set capture_x $x
    set table_x [snap [expr {$capture_x + $capture_width + $memory_gap}] $x_grid ceil]
    set orientation MY
    dict set capture_gap_centre $lane [expr {($capture_x + $capture_width + $table_x) / 2}]
  } else {
    set capture_x [snap [expr {$x + $tile_width - $capture_width}] $x_grid floor]
    set table_x [snap [expr {$capture_x - $memory_gap - $table_width}] $x_grid floor]
    set orientation R0
    dict set capture_gap_centre $lane [expr {($table_x + $table_width + $capture_x) / 2}]
  }
  place [dict get $captures $lane] $capture_x $memory_y $orientation
  place [dict get $tables $lane] $table_x $memory_y $orientation
}

# pins, each group centred on its anchor, on every tenth track
set pin_pitch 0.48
set placed_pins {}

proc place_row {pins edge start} {
  global pin_pitch die_width die_height placed_pins
  set position $start
  foreach name $pins {
    if {[$::block findBTerm $name] eq "NULL"} {
      error "pin list names $name, which the netlist lacks"
    }
    switch $edge {
      south {
        set x [expr {0.012 + [snap [expr {$position - 0.012}] 0.048]}]
        place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
      }
      west - east {
        set x [expr {$edge eq "west" ? 0.096 : $die_width - 0.096}]
        set y [expr {0.012 + [snap [expr {$position - 0.012}] 0.048]}]
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024}
      }
    }
    lappend placed_pins $name
    set position [expr {$position + $pin_pitch * ($edge eq "south" ? 1 : 2)}]
  }
}

for {set lane 0} {$lane < 8} {incr lane} {
  set pins [capture_pins $lane]
  set start [expr {[dict get $capture_gap_centre $lane] - ([llength $pins] - 1) * $pin_pitch / 2}]
  place_row $pins south $start
}

# clk_core enters at the middle of the south edge, the AHB-Lite group just west of it
set centre [expr {$die_width / 2}]
set fabric [fabric_pins]
place_row $fabric south [expr {$centre - ([llength $fabric] + 2) * $pin_pitch}]
place_row [core_pins] south $centre

set side_start [expr {$memory_y + 2.0}]
place_row [west_pins] west $side_start
place_row [east_pins] east $side_start

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
    error "port [$bterm getName] is in no pin list"
  }
}

# Rows are cut around each macro's halo, and pieces shorter than 14 um are dropped, which
# clears the channels and end strips of the tile band.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 \
  -row_min_width 14

# Each lane's cells are held in the outer part of its slice, from the slice edge past its
# memories to 20 um beyond the tile's centre, where its feed and variance ports are. The
# global placer keeps every other cell out of a region, so the inner part of each slice stays
# free for the common units and for the buffers that later steps add.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round(20.0 * $dbu)}]
set half_channel [expr {round($channel / 2 * $dbu)}]
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set top_name [lindex [split [$inst getName] /] 0]
  if {[regexp {^gen_lane\\\[([0-7])\\\]} $top_name -> lane]} {
    dict lappend members $lane $inst
  }
}
for {set lane 0} {$lane < 8} {incr lane} {
  set tile_box [[dict get $tiles $lane] getBBox]
  set centre [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]
  if {$lane < 4} {
    set left [expr {$lane == 0 ? [$core xMin] : [$tile_box xMin] - $half_channel}]
    set right [expr {$centre + $reach}]
  } else {
    set left [expr {$centre - $reach}]
    set right [expr {$lane == 7 ? [$core xMax] : [$tile_box xMax] + $half_channel}]
  }
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [$core yMin] $right [expr {[$tile_box yMin] - 2 * $dbu}]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst [dict get $members $lane] {
    $group addInst $inst
  }
  puts "lane $lane: [llength [dict get $members $lane]] cells held in its slice"
}

write_db build/estimator/floorplan.odb
