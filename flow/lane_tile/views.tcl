source flow/common/asap7.tcl
tool_threads
read_db $::env(VIEW_DB)
set corner $::env(VIEW_CORNER)
read_asap7_liberty $corner

# write_timing_model folds the port's driving cell into every arc, so views are made from a copy without it
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/lane_tile/views"}]
file mkdir $views
set source [open constraints/lane_tile_func.sdc]
set copy [open $views/lane_tile_[string tolower $corner].sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
# Routed views time the built tree with extracted parasitics, the early views of the tile after
# its tree (VIEW_CLOCK=propagated) the built tree with placement parasitics, and placed ones an
# ideal clock.
set view_clock [expr {[info exists ::env(VIEW_CLOCK)] ? $::env(VIEW_CLOCK) : "ideal"}]
if {$::env(VIEW_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $views/lane_tile_[string tolower $corner].sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} elseif {$view_clock eq "propagated"} {
  set ::clock_tree_built 1
  read_sdc $views/lane_tile_[string tolower $corner].sdc
  set_propagated_clock [all_clocks]
  set_asap7_rc
  estimate_parasitics -placement
} elseif {$view_clock ne "ideal"} {
  error "VIEW_CLOCK is $view_clock, not propagated or ideal"
} else {
  read_sdc $views/lane_tile_[string tolower $corner].sdc
  set_asap7_rc
  estimate_parasitics -placement
}

# the top balances its own tree against the tile's clock pin, so no source latency is folded in
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lane_tile_[string tolower $corner] -cell_name lane_tile \
  $views/lane_tile_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/lane_tile.lef
  # The writer obstructs each occupied layer over the box of its shapes, which grows with the
  # tile's last wires (0.108 um at the north edge from the tree to the finished tile), so the
  # top's placement and routing on the early abstract would not match the finished tile's.
  # Every obstruction is written over the whole outline instead, the same at every stage.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set file [open $views/lane_tile.lef]
  set lines [split [read $file] \n]
  close $file
  set in_obs 0
  set replaced 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr replaced
    }
    lappend out $line
  }
  if {!$replaced} {
    error "no obstruction found in $views/lane_tile.lef"
  }
  set file [open $views/lane_tile.lef w]
  puts -nonewline $file [join $out \n]
  close $file
}
