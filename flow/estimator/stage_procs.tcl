# slow and fast corners in one session, with the memories' typical view at both
proc read_top_corners {} {
  global platform_dir vt_flavors
  source $platform_dir/liberty_suppressions.tcl
  define_corners SS FF
  foreach corner {SS FF} {
    foreach vt $vt_flavors {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_256x32.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner [tile_lib $corner]
  }
}

proc tile_lib {corner} {
  return [dict get [dict create SS $::env(TILE_LIB) FF $::env(TILE_LIB_FF)] $corner]
}

# The tile's own tree delays its flops by its insertion delay, taken midway between the min and
# max clock tree paths of a rising edge in its view. Views of the placed tile are written with an
# ideal clock, so their setup, hold and output arcs start at the pin, and their insertion is taken
# as 0 whatever clock tree paths they give.
proc tile_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$lib is not in ps"
  }
  if {$::env(TILE_VIEW_STAGE) eq "placed"} {
    return 0.0
  }
  set start [string first {pin("clk_core")} $text]
  set values {}
  foreach type {min max} {
    set at [string first "timing_type : ${type}_clock_tree_path" $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> value]} {
      error "$lib gives no $type clock tree path at clk_core"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Arrivals are taken midway between early and late, as the port budgets take them, with the
# measure of the signoff SDC helper. Its path walk needs the arrivals found first.
proc pin_arrival {pin corner} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner]]
}

# Buffers that the tree builder and repair add join no group. One that lands in a lane's
# region joins that lane, so the legalizer keeps it there instead of pushing it out.
proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    foreach group [$block getGroups] {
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

# A net named like an instance reads back from SPEF as that instance's pin (STA-1652), and its
# wire is then lost, so extraction is refused until no name is shared.
proc check_net_names {} {
  set block [ord::get_db_block]
  set shared 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      incr shared
    }
  }
  if {$shared} {
    error "$shared nets are named like instances, and their parasitics would be lost"
  }
}
