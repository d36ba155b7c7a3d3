source flow/common/asap7.tcl
tool_threads
read_db build/lane_tile/placed.odb

# slow and fast corners, both loaded for repair only
read_asap7_corners
read_sdc constraints/lane_tile_func.sdc
set_asap7_rc
set_dont_use $::env(DONT_USE_CELLS)

# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on M4 to M6.
# M5's 19 ohm/um is used instead, so the tree is not oversized for wire that it won't have.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock tree through the clock gates, BUFx12 only
# Without non-default rules on the root nets, because they stop repair_timing after the
# tree (ODB-0445) and global routing of clock nets (GRT-0183) in this OpenROAD. Without
# dummy loads, because with the fast corner loaded the tree builder picks a cell of its
# library and finds no master for it (CTS-0118).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
detailed_placement

# The tree builder splits the gated branches from the register branch at the port, so a path
# from an ungated register to a gated one shares no clock buffer and takes the 5% derate on
# about 240 ps of insertion at both ends (runs/012: -18.5 ps at SS on the accumulator paths).
# Each clock gate is therefore moved onto the register tree: from the register leaf buffer
# nearest to the gate, up the tree to the deepest net that reaches the gate's clock pin early
# enough for its registers to arrive with the ungated ones plus the skew target. The gated
# branch then shares every buffer above that net. The gate tree's buffers, left without
# loads, are removed. A gate that is still early gets buffers ahead of its CLK pin.
set_propagated_clock [all_clocks]
set skew_target 15
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk_core] getNet]

# register clock pins reached from a net through buffers only
proc clock_sink_pins {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master]} {
        lappend sinks [get_pins "[$inst getName]/CLK"]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# the nets from a register tree buffer's input up to the port, nearest first
proc nets_to_port {buffer} {
  set nets {}
  set net [[$buffer findITerm A] getNet]
  while {1} {
    lappend nets $net
    if {$net eq $::clock_net} {
      return $nets
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

estimate_parasitics -placement
set ungated [mean_arrival [clock_sink_pins $clock_net]]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set loads 0
  set registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$loads && $loads == $registers && [llength [nets_to_port $inst]]} {
    lappend leaves $inst
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set moves {}
foreach gate $gates {
  set sinks [clock_sink_pins [[$gate findITerm GCLK] getNet]]
  if {![llength $sinks]} continue
  set internal [expr {[mean_arrival $sinks] - [pin_arrival $gate CLK]}]
  set wanted [expr {$ungated + $skew_target - $internal}]
  lassign [$gate getLocation] x y
  set nearest {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $nearest] || $gap < [lindex $nearest 1]} {
      set nearest [list $leaf $gap]
    }
  }
  if {![llength $nearest]} {
    error "no register leaf buffer for [$gate getName]"
  }
  # the deepest net whose driver's output is early enough
  set chosen $clock_net
  foreach net [nets_to_port [lindex $nearest 0]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    if {[pin_arrival [$driver getInst] Y] <= $wanted} {
      set chosen $net
      break
    }
  }
  dict set moves $gate $chosen
}
dict for {gate net} $moves {
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $net
}
set removed 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {!$loads} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts [format "clock gates moved onto the register tree: %d, gate tree buffers removed: %d, ungated mean %.1f ps" \
  [dict size $moves] $removed $ungated]

for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set ungated [mean_arrival [clock_sink_pins $clock_net]]
  set delayed 0
  foreach gate $gates {
    set sinks [clock_sink_pins [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set gated [mean_arrival $sinks]
    if {$gated >= $ungated + $skew_target} continue
    set name [$gate getName]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "$name/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name "clkskew_${round}_[incr delayed]" -net_name "clkskew_${round}_${delayed}"
  }
  puts [format "useful skew round %d: ungated mean %.1f ps, %d gates delayed" $round $ungated $delayed]
  if {!$delayed} break
}
detailed_placement

# port delays follow the built tree from here on
set ::clock_tree_built 1
read_sdc constraints/lane_tile_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup, then hold with the margin that flat timing at the top takes from the tile
repair_timing -setup -repair_tns 100 -verbose
allow_delay_cells
repair_timing -hold -hold_margin 6 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

# sliced flops are fixed, so they must still stand exactly on their scripted sites
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sites [open build/lane_tile/slice_sites.tsv]
gets $sites
set sliced 0
set exact 0
set moved {}
while {[gets $sites line] >= 0} {
  lassign [split $line \t] name tap register bit x_um y_um
  incr sliced
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    lappend moved "$name missing"
    continue
  }
  lassign [$flop getLocation] x y
  set dx [expr {$x - round($x_um * $dbu)}]
  set dy [expr {$y - round($y_um * $dbu)}]
  if {$dx != 0 || abs($dy) > $row_height} {
    lappend moved [format "%s at %.3f %.3f, scripted %.3f %.3f" $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $x_um $y_um]
  } elseif {$dy == 0} {
    incr exact
  }
}
close $sites
puts "slice: $sliced flops, $exact exactly on their sites, [llength $moved] off by more than a row"
if {!$sliced || [llength $moved]} {
  error "sliced flops off their sites:\n[join $moved \n]"
}

write_db build/lane_tile/cts.odb
