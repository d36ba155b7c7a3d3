source flow/common/asap7.tcl
source flow/common/scan_stitch.tcl
source flow/common/spare_cells.tcl
tool_threads
read_db build/estimator/pdn.odb
read_asap7_liberty SS
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(TILE_LIB)
read_sdc constraints/estimator_func.sdc
set_asap7_rc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The spine is about 6% full. At a target density of 0.6 the placer diverged on the cells
# outside the lane regions, and 0.3 converges with room left around the memories' pins.
global_placement -timing_driven -density 0.3

# flops of each domain, traced from the clock port through the clock gates
proc clock_sinks {port} {
  set nets [list [[$::block findBTerm $port] getNet]]
  set sinks {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match SDFH* $master]} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

set core_flops [clock_sinks clk_core]
set fabric_flops [clock_sinks clk_fabric]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops != [llength $core_flops] + [llength $fabric_flops]} {
  error "$scan_flops scan flops, of which [llength $core_flops] on clk_core and [llength $fabric_flops] on clk_fabric"
}
set core_chains [stitch_scan_chains $core_flops scan_en \
  {scan_in[32] scan_in[33] scan_in[34] scan_in[35]} \
  {scan_out[32] scan_out[33] scan_out[34] scan_out[35]} [expr {20 * [$block getDbUnitsPerMicron]}] 1]
set fabric_chains [stitch_scan_chains $fabric_flops scan_en {scan_in[36]} {scan_out[36]} \
  [expr {20 * [$block getDbUnitsPerMicron]}]]

# A chain must not end on a synchronizer's first stage, whose output may still be settling.
# Where one does, it trades places with the flop before it.
foreach bit {32 33 34 35 36} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  set last_net [$port getNet]
  set last [[$last_net getFirstOutput] getInst]
  if {![string match *first_stage* [$last getName]]} continue
  set previous_net [[$last findITerm SI] getNet]
  set previous [[$previous_net getFirstOutput] getInst]
  set before_net [[$previous findITerm SI] getNet]
  [$previous findITerm SI] disconnect
  [$last findITerm SI] disconnect
  $port disconnect
  [$last findITerm SI] connect $before_net
  [$previous findITerm SI] connect $last_net
  $port connect $previous_net
  puts "scan_out\[$bit\]: [$last getName] moved off the end of its chain"
}

# Buffers that repair adds join no group. One that lands in a lane's region joins that
# lane, so the legalizer keeps it there instead of pushing it out of the region.
proc adopt_new_cells {} {
  set adopted 0
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    foreach group [$::block getGroups] {
      set box [lindex [[$group getRegion] getBoundaries] 0]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "adopted by the lanes: $adopted cells"
}

# Spare groups over the spine below the tiles, 27 by 2. A group that falls in a lane's region
# joins that lane, so that the legalizer leaves it there.
set spine_top 0
foreach row [$block getRows] {
  set spine_top [expr {max($spine_top, [[$row getBBox] yMax])}]
}
set core [$block getCoreArea]
place_spare_cells [list [$core xMin] [$core yMin] [$core xMax] $spine_top] 27 2 \
  {inv buf nand2 nor2 aoi21 oai21 sdfh} [[$block findBTerm clk_core] getNet]
adopt_new_cells

# port buffers, electrical repair and setup repair
# The case analysis on test_mode keeps buffer_ports and repair_design off its net, which
# spans every tile, so it is lifted while they run.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
repair_design -max_wire_length 120
set_case_analysis 0 [get_ports test_mode]
adopt_new_cells

# Cells that the global placer leaves in the channels between tiles have no rows there,
# and the nearest rows lie up to a tile's height below.
detailed_placement -max_displacement {200 100}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design -max_wire_length 120
adopt_new_cells
detailed_placement -max_displacement {200 100}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

source flow/common/reports.tcl
placement_reports build/estimator/reports
puts "scan chains: core $core_chains, fabric $fabric_chains"

write_db build/estimator/placed.odb
