source flow/common/asap7.tcl
tool_threads
read_db build/lane_tile/placed.odb

# slow and fast corners, both loaded for repair only
source $platform_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
}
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
