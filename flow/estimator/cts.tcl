source flow/common/asap7.tcl
source flow/estimator/stage_procs.tcl
source flow/estimator/clock_balance.tcl
tool_threads
read_db build/estimator/placed.odb

# slow and fast corners, both loaded for repair only
read_top_corners
read_sdc constraints/estimator_func.sdc
set_asap7_rc
set_dont_use $::env(DONT_USE_CELLS)

# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on M4 to M7.
# M5's 19 ohm/um is used instead, so the tree is not oversized for wire that it won't have.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clk_core sinks: tiles, memories, clock gates, and the flops of each lane and of the common units
set tile_clocks {}
set memory_clocks {}
set groups {}
set port [$block findBTerm clk_core]
set port_x [lindex [centre [$port getBBox]] 0]

# The common units' registers and gates hang on the branch of the nearest tile, or on the common
# root when the port is nearer. Read words and banks of the register file stand beside their
# lanes, and in one common group they spread 488 to 792 ps of latency at SS after routing.
set tile_pin_x {}
foreach iterm [[$port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "lane_tile" && [regexp {^gen_lane\\\[([0-7])\\\]} [$inst getName] -> lane]} {
    dict set tile_pin_x $lane [lindex [centre [$iterm getBBox]] 0]
  }
}

proc nearest_branch {x} {
  set best ""
  set gap [expr {abs($x - $::port_x)}]
  dict for {lane pin_x} $::tile_pin_x {
    if {abs($x - $pin_x) < $gap} {
      set best $lane
      set gap [expr {abs($x - $pin_x)}]
    }
  }
  return $best
}

foreach iterm [[$port getNet] getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  set x [lindex [centre [$inst getBBox]] 0]
  if {[regexp {^gen_lane\\\[([0-7])\\\]} $name -> lane]} {
    set group lane$lane
  } else {
    set lane [nearest_branch $x]
    if {$lane ne ""} {
      set group common_lane$lane
    } else {
      set group [expr {$x < $port_x ? "common_west" : "common_east"}]
    }
  }
  switch -glob [[$inst getMaster] getName] {
    lane_tile {
      lappend tile_clocks $iterm
    }
    fakeram7_256x32 - fakeregfile_128x64 {
      dict lappend memory_clocks $inst $iterm
    }
    ICG* {
      dict set groups gate_[regsub -all {\W+} $name _] [list [list $lane $iterm]]
    }
    default {
      dict lappend groups $group [list $lane $iterm]
    }
  }
  $iterm disconnect
}
puts "clk_core: [llength $tile_clocks] tiles, [dict size $memory_clocks] memories, [dict size $groups] groups of flops and gates"
if {[llength $tile_clocks] != 8 || [dict size $memory_clocks] != 16} {
  error "expected 8 tiles and 16 memories on clk_core"
}

# Trunk along the spine, 3 um below the tiles' clock pins, with one tap under each pin. It is a
# balanced binary tree: each branch point stands midway between the outermost taps that it
# serves, so every tap is reached over the same length of wire and the same number of buffers.
# BUFx12f in SLVT, with a repeater wherever a stretch would exceed 100 um.
proc run_wire {net from to y name} {
  set steps [expr {max(1, int(ceil(abs($to - $from) / (100.0 * $::dbu))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from + ($to - $from) * $step / $steps}]
    set buffer [add_buffer ${name}_$step BUFx12f_ASAP7_75t_SL $net {} [list $x $y]]
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

proc branch {net from taps y name} {
  if {[llength $taps] == 1} {
    dict set ::tap_nets [lindex $taps 0 1] $net
    return
  }
  set half [expr {[llength $taps] / 2}]
  foreach side [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] suffix {w e} {
    set middle [expr {([lindex $side 0 0] + [lindex $side end 0]) / 2}]
    branch [run_wire $net $from $middle $y $name$suffix] $middle $side $y $name$suffix
  }
}

set taps {}
foreach pin $tile_clocks {
  regexp {^gen_lane\\\[([0-7])\\\]} [[$pin getInst] getName] -> lane
  dict set tile_pins $lane $pin
  lappend taps [list [lindex [centre [$pin getBBox]] 0] $lane]
}
set taps [lsort -integer -index 0 $taps]
set trunk_y [expr {[lindex [centre [[lindex $tile_clocks 0] getBBox]] 1] - round(3.0 * $dbu)}]
set root [add_buffer clock_trunk BUFx12f_ASAP7_75t_SL [$port getNet] {} [list $port_x $trunk_y]]
set tap_nets {}
branch [[$root findITerm Y] getNet] $port_x $taps $trunk_y clock_trunk_

# Each tap drives two root buffers, one for its tile's clock pin and one for its lane's branch,
# so every tap carries the same load. The tile's pin gets a buffer of its own because a placed
# tile's view gives the pin the whole of its flops' capacitance (over 800 fF). The branch feeds
# the lane's register tree, and on lane 3 a buffer at the port that feeds every group of the
# common units. Every clock gate has a root buffer of its own, because the tree builder does not
# balance a gated branch against the free ones.
foreach tap $taps {
  lassign $tap x lane
  set point [list $x $trunk_y]
  dict set tile_roots $lane [add_buffer clock_tile$lane BUFx12f_ASAP7_75t_SL [dict get $tap_nets $lane] \
    [list [dict get $tile_pins $lane]] $point]
  dict set branch_roots $lane [add_buffer clock_lane${lane}_branch BUFx12f_ASAP7_75t_SL \
    [dict get $tap_nets $lane] {} $point]
}
set common_root [add_buffer clock_common BUFx12f_ASAP7_75t_SL \
  [[[dict get $branch_roots 3] findITerm Y] getNet] {} [list $port_x $trunk_y]]
set roots {}
set branch_groups {}
dict for {group members} $groups {
  set lane [lindex $members 0 0]
  set sinks {}
  foreach member $members {
    lappend sinks [lindex $member 1]
  }
  if {$lane ne ""} {
    set net [[[dict get $branch_roots $lane] findITerm Y] getNet]
    set point [list [lindex [lsearch -inline -index 1 $taps $lane] 0] $trunk_y]
  } else {
    set lane 3
    set net [[$common_root findITerm Y] getNet]
    set point [list $port_x $trunk_y]
  }
  dict lappend branch_groups $lane $group
  dict set roots $group [add_buffer clock_$group BUFx12f_ASAP7_75t_SL $net $sinks $point]
}

# register trees below the taps, BUFx12 only
# Without non-default rules and dummy loads, for the reasons given in the tile's stage. The
# gated nets are listed as well, since the tree builder leaves an unlisted net unbuffered. The
# names go in as one string, because braces around a name with brackets stop the lookup.
set clock_nets [list [[$block findBTerm clk_fabric] getNet]]
dict for {group buffer} $roots {
  if {![string match gate_* $group]} {
    lappend clock_nets [[$buffer findITerm Y] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
set clock_net_names {}
foreach net $clock_nets {
  lappend clock_net_names [$net getName]
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -clk_nets [join $clock_net_names]

# The tree builder names a gate's copy and its nets after the gate, with the hierarchy's slashes
# unescaped in a top-level name. A SPEF reader then takes them for a path through instances that
# don't exist: 22 unread lines in the layout check of runs/016, and in runs/017 every session that
# read back its own extraction left the copy's net of bank 0 unannotated, which hid 31 ps of
# setup. They are renamed as soon as the tree is built.
set copies 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {![string match clone* $name] || [string first / $name] < 0} continue
  set new [regsub -all {[^A-Za-z0-9_]+} $name _]
  if {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
    error "cannot rename $name: $new is taken"
  }
  $object rename $new
  incr copies
}
puts "gate copies and their nets renamed: $copies"

# A leaf net is one whose every load is a register's clock pin. After the tree builder, three
# kinds of leaf drive registers far away, and in the routed top of runs/016 their clock pins saw
# up to 213.5 ps of slew at TT against 60:
# - a leaf buffer of a group whose registers lie far apart, since the builder clusters them by
#   count (in runs/013 one of bank 2 drove 9 pins over 130 um);
# - a buffer that the builder's own repair of its nets puts on a leaf and leaves at the branch
#   point (in runs/016 one of bank 7 stood 118 um from its 4 registers);
# - a copy of a clock gate whose registers lie far apart, which the builder makes without a tree
#   below it (in runs/016 one drove 20 pins over 132 um from its ICGx1).
# A leaf whose registers span more than 50 um is split by x into stretches of at most 30 um. A
# buffer keeps the first stretch, and each later one gets a copy of it, driven from the same net,
# so that every copy stands at the same depth of the tree. A gate copy, or a gate whose registers
# span that far, gets a BUFx12 leaf buffer for each stretch.
proc register_clock_pin {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match SDFH* $master] || [string match DFF* $master])}]
}

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![register_clock_pin $iterm]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc leaf_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm Y]
  } elseif {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  return NULL
}

proc stretches {sinks} {
  set placed {}
  foreach iterm $sinks {
    lappend placed [list {*}[centre [[$iterm getInst] getBBox]] $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set stretches {}
  set stretch {}
  foreach sink $placed {
    if {[llength $stretch] && [lindex $sink 0] - [lindex $stretch 0 0] > 30 * $::dbu} {
      lappend stretches $stretch
      set stretch {}
    }
    lappend stretch $sink
  }
  lappend stretches $stretch
  return $stretches
}

proc stretch_centre {stretch} {
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $stretch {lindex $sink 0}]] / double([llength $stretch]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $stretch {lindex $sink 1}]] / double([llength $stretch]))}]
  return [list $x $y]
}

set split 0
set copies 0
set gate_leaves 0
foreach inst [$block getInsts] {
  set output [leaf_output $inst]
  if {$output eq "NULL"} continue
  set sinks [leaf_sinks [$output getNet]]
  if {![llength $sinks]} continue
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [centre [[$iterm getInst] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set gate [string match ICG* [[$inst getMaster] getName]]
  if {$span <= 50 * $dbu && !($gate && [string match clone* [$inst getName]])} continue
  set parts [stretches $sinks]
  incr split
  if {$gate} {
    # an ICGx1 driving the stretches' wire took 174.5 ps at SS in runs/017, so a buffer beside the
    # gate drives them
    set name clock_leaf_[regsub -all {\W+} [$inst getName] _]
    set net [$output getNet]
    if {[llength $parts] > 1} {
      set root [add_buffer ${name}_root BUFx12_ASAP7_75t_L $net {} [$inst getLocation]]
      set net [[$root findITerm Y] getNet]
    }
    set count 0
    foreach stretch $parts {
      incr count
      add_buffer ${name}_$count BUFx12_ASAP7_75t_L $net [lmap sink $stretch {lindex $sink 2}] [stretch_centre $stretch]
      incr gate_leaves
    }
  } else {
    set count 0
    foreach stretch [lrange $parts 1 end] {
      incr count
      add_buffer [$inst getName]_split$count [[$inst getMaster] getName] [[$inst findITerm A] getNet] \
        [lmap sink $stretch {lindex $sink 2}] [stretch_centre $stretch]
      incr copies
    }
  }
}
puts "spread leaves split: $split, with $copies copies of their buffers and $gate_leaves leaf buffers behind gates"

# A leaf buffer can stand at its branch point, away from its registers. In one register file
# bank that put 35 um of wire between a buffer and 16 clock pins, which then saw 79 ps of slew at
# TT against 60. A leaf buffer more than 10 um from the centre of its registers is moved to that
# centre, so that the long wire is its input's single load instead.
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set sinks [leaf_sinks [[$inst findITerm Y] getNet]]
  if {![llength $sinks]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [centre [[$iterm getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  lassign [centre [$inst getBBox]] buffer_x buffer_y
  if {abs($x - $buffer_x) + abs($y - $buffer_y) > 10 * $dbu} {
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
    incr moved
  }
}
puts "leaf buffers moved to their registers: $moved"

# Each memory hangs on a leaf buffer of its own, a copy of the nearest leaf of its lane, so it
# doesn't load that leaf with 25 fF a pin. The buffer goes 3 um out from the memory's pin edge,
# past its halo. A memory holds its inputs for 50 ps after its clock at every corner. Hung beside
# the leaf, it was clocked with the registers that feed it or after them, and its inputs took
# 1,773 of the 4,753 hold buffers of this stage (runs/020). The copy is therefore driven from two
# levels of the tree above the leaf, below the group's root, so that the memory's clock leads.
proc net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[regexp {^gen_lane\\\[([0-7])\\\]} [[$iterm getInst] getName] -> lane]
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]
        && [[$iterm getMTerm] getName] eq "CLK"} {
      dict lappend leaves $lane $inst
      break
    }
  }
}
dict for {memory pins} $memory_clocks {
  regexp {^gen_lane\\\[([0-7])\\\]} [$memory getName] -> lane
  lassign [centre [[lindex $pins 0] getBBox]] x y
  set box [$memory getBBox]
  set outside [expr {round(3.0 * $dbu)}]
  set x [expr {$x - [$box xMin] > [$box xMax] - $x ? [$box xMax] + $outside : [$box xMin] - $outside}]
  set nearest {}
  foreach leaf [dict get $leaves $lane] {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $nearest] || $gap < [lindex $nearest 1]} {
      set nearest [list $leaf $gap]
    }
  }
  set leaf [lindex $nearest 0]
  add_buffer clock_[regsub -all {\W+} [$memory getName] _] [[$leaf getMaster] getName] \
    [net_above [[$leaf findITerm A] getNet] 2] $pins [list $x $y]
}

adopt_new_cells
detailed_placement -max_displacement {200 100}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set group_of {}
set loads {}
dict for {group buffer} $roots {
  dict set group_of [[$buffer findITerm Y] getNet] $group
  dict set loads $group [$buffer findITerm A]
}
dict for {lane buffer} $tile_roots {
  dict set loads tile$lane [$buffer findITerm A]
}
dict for {lane buffer} $branch_roots {
  dict set loads branch$lane [$buffer findITerm A]
}

# Every group and tile is brought to the arrival of the latest one. The stages go on the branches
# first, so that the groups of a lane share them and their derates come back as reconvergence
# credit on the paths between those groups, and then on each group and tile for what is left.
# With stages on each group alone, hold repair stopped at RSZ-0060 after 7,961 buffers.
set stages {}
set steps {}
set arrivals [group_arrivals SS]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
balance [lmap lane [dict keys $branch_groups] {string cat branch $lane}] $target {estimate_parasitics -placement}
balance [dict keys $arrivals] $target {estimate_parasitics -placement}
report_clock_arrivals

adopt_new_cells
detailed_placement -max_displacement {200 100}

# Port delays follow the built tree from here on. The constraints are read once the tree's wire
# is estimated, as in the last repair.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/estimator_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup, then hold with a few ps of margin at both corners
# Repairs after the tree run without gate cloning, so that only the tree builder copies clock
# gates (the last repair buffers those copies). The tree came out the same with and without it.
repair_timing -setup -repair_tns 100 -skip_gate_cloning -verbose
allow_delay_cells
repair_timing -hold -hold_margin 5 -verbose
adopt_new_cells
detailed_placement -max_displacement {200 100}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db build/estimator/cts.odb
