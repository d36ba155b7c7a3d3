# spare kinds and their masters
set spare_masters {
  inv INVx2_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  sdfh SDFHx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}

# Spare groups on a grid of columns by rows over a box (dbu), one group at each grid point,
# named spare_x<um>_y<um>_<kind> after the point. A group is one row of abutted cells on the
# free stretch of row nearest to its point, and the next detailed placement legalizes it.
# Every input goes to the group's own TIELO except the flop's clock, which joins the clock net
# so that the tree builder buffers it like any other register. With its clock tied, the flop
# would count as an unclocked register in check_setup. No kind has an active-low control, so
# no input needs a TIEHI. Each output drives a net of its own with no load, because the flow's
# scripts take every buffer's output net as given. The logic cells, the tie and its net are
# dont_touch. The flop is left free, because a dont_touch flop stops the tree builder
# (ODB-0370).
#
# Only one group in four holds the flop: those on even columns whose row has the parity of half
# the column, so that the flops stagger over the grid two pitches apart. A clocked spare flop
# draws clock power while it waits. In the build of runs/023, with a flop in each group, the 52
# of each tile drew 73.4 uW at TT on the workload (1.41 uW each) and the tile's clock network
# rose from 2.92 to 3.01 mW; with the top's 54 they put the top 0.5 mW over release 1.0's power.
proc spare_flop_group {column row} {
  return [expr {$column % 2 == 0 && $row % 2 == ($column / 2) % 2}]
}

proc place_spare_cells {box columns rows kinds clock_net} {
  global spare_masters
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box left bottom right top
  lappend kinds tielo

  # rows by their y, and the fixed cells that a group must not cover
  set row_spans {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    dict lappend row_spans [$row_box yMin] [list [$row_box xMin] [$row_box xMax] [$row getOrient]]
    set row_height [$row_box dy]
    set site_width [[$row getSite] getWidth]
    set site_origin [$row_box xMin]
  }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set inst_box [$inst getBBox]
    lappend obstacles [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
  }

  set all_masters {}
  set all_width 0
  set flop_width 0
  foreach kind $kinds {
    set master [$db findMaster [dict get $spare_masters $kind]]
    if {$master eq "NULL"} {
      error "no master [dict get $spare_masters $kind] for spare $kind"
    }
    dict set all_masters $kind $master
    incr all_width [$master getWidth]
    if {$kind eq "sdfh"} {
      set flop_width [$master getWidth]
    }
  }

  # offsets from the grid point up to half a pitch, nearest first
  set pitch_x [expr {($right - $left) / $columns}]
  set pitch_y [expr {($top - $bottom) / $rows}]
  set reach_sites [expr {$pitch_x / 2 / $site_width}]
  set reach_rows [expr {$pitch_y / 2 / $row_height}]
  set offsets {}
  for {set row_step -$reach_rows} {$row_step <= $reach_rows} {incr row_step} {
    for {set site_step -$reach_sites} {$site_step <= $reach_sites} {incr site_step} {
      set dx [expr {$site_step * $site_width}]
      set dy [expr {$row_step * $row_height}]
      lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  set offsets [lsort -integer -index 0 $offsets]

  set groups 0
  set flop_groups 0
  set cells 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set masters $all_masters
      set width $all_width
      if {[dict exists $masters sdfh] && ![spare_flop_group $column $row]} {
        dict unset masters sdfh
        incr width -$flop_width
      } elseif {[dict exists $masters sdfh]} {
        incr flop_groups
      }
      set point_x [expr {$left + ($column * 2 + 1) * $pitch_x / 2}]
      set point_y [expr {$bottom + ($row * 2 + 1) * $pitch_y / 2}]
      set group [format "spare_x%04d_y%04d" [expr {round(double($point_x) / $dbu)}] \
        [expr {round(double($point_y) / $dbu)}]]

      # lower left corner on the site and row grid, on rows and clear of fixed cells
      set x0 [expr {$site_origin + ($point_x - $width / 2 - $site_origin) / $site_width * $site_width}]
      set y0 [expr {$bottom + ($point_y - $bottom) / $row_height * $row_height}]
      set spot {}
      foreach offset $offsets {
        set x [expr {$x0 + [lindex $offset 1]}]
        set y [expr {$y0 + [lindex $offset 2]}]
        if {$x < $left || $x + $width > $right || $y < $bottom || $y + $row_height > $top} continue
        if {![dict exists $row_spans $y]} continue
        set orient ""
        foreach span [dict get $row_spans $y] {
          if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
            set orient [lindex $span 2]
          }
        }
        if {$orient eq ""} continue
        set clear 1
        foreach obstacle $obstacles {
          lassign $obstacle obstacle_x0 obstacle_y0 obstacle_x1 obstacle_y1
          if {$x < $obstacle_x1 && $obstacle_x0 < $x + $width && $y < $obstacle_y1 && $obstacle_y0 < $y + $row_height} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set spot [list $x $y $orient]
          break
        }
      }
      if {![llength $spot]} {
        error "no free row within half a pitch of spare group $group"
      }
      lassign $spot x y orient

      set tie_net [odb::dbNet_create $block ${group}_tie]
      dict for {kind master} $masters {
        set inst [odb::dbInst_create $block $master ${group}_$kind]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} continue
          if {$kind eq "sdfh" && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } elseif {[$iterm isInputSignal] || $kind eq "tielo"} {
            $iterm connect $tie_net
          } else {
            $iterm connect [odb::dbNet_create $block ${group}_${kind}_out]
          }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        incr cells
      }
      incr groups
    }
  }

  # supplies first, since global_connect skips a dont_touch cell
  global_connect
  foreach inst [$block getInsts] {
    if {[regexp {^spare_x\d+_y\d+_(\w+)$} [$inst getName] -> kind] && $kind ne "sdfh"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_x*_tie [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  # the grid, for the check at the end of the flow
  odb::dbIntProperty_create $block spare_groups $groups
  odb::dbIntProperty_create $block spare_flop_groups $flop_groups
  odb::dbStringProperty_create $block spare_kinds $kinds
  puts [format "spare cells: %d groups of %d, %d of them with the flop, %d cells, pitch %.3f x %.3f um" $groups \
    [llength $kinds] $flop_groups $cells [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}]]
  return $cells
}

proc spare_in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

# Every group must still be whole, and every spare that no ECO has used yet must still have
# its inputs on its group's tie and be dont_touch. A spare is used once its output has a load.
proc check_spare_cells {} {
  set block [ord::get_db_block]
  set groups_property [odb::dbIntProperty_find $block spare_groups]
  set kinds_property [odb::dbStringProperty_find $block spare_kinds]
  if {$groups_property eq "NULL" || $kinds_property eq "NULL"} {
    error "no spare cells recorded in [$block getName]"
  }
  set kinds [lsort [$kinds_property getValue]]
  set kinds_without_flop [lsearch -all -inline -not -exact $kinds sdfh]
  set flop_groups_property [odb::dbIntProperty_find $block spare_flop_groups]
  if {$flop_groups_property eq "NULL"} {
    error "no spare flop groups recorded in [$block getName]"
  }
  set found {}
  set used 0
  set failures {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_x\d+_y\d+)_(\w+)$} [$inst getName] -> group kind]} continue
    dict lappend found $group $kind
    if {$kind ne "tielo" && [spare_in_use $inst]} {
      incr used
      continue
    }
    if {$kind ne "sdfh" && ![$inst isDoNotTouch]} {
      lappend failures "[$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend failures "[$inst getName]/$pin is unconnected"
      } elseif {($kind eq "sdfh" && $pin eq "CLK") || ([$iterm isOutputSignal] && $kind ne "tielo")} {
        continue
      } elseif {[$net getName] ne "${group}_tie"} {
        lappend failures "[$inst getName]/$pin is on [$net getName], not ${group}_tie"
      }
    }
  }
  set flop_groups 0
  dict for {group members} $found {
    if {[lsort $members] eq $kinds && "sdfh" in $kinds} {
      incr flop_groups
    } elseif {[lsort $members] ne $kinds_without_flop} {
      lappend failures "$group holds [lsort $members], expected $kinds or $kinds_without_flop"
    }
  }
  if {$flop_groups != [$flop_groups_property getValue]} {
    lappend failures "$flop_groups spare groups hold the flop, placement made [$flop_groups_property getValue]"
  }
  if {[dict size $found] != [$groups_property getValue]} {
    lappend failures "[dict size $found] spare groups, placement made [$groups_property getValue]"
  }
  if {[llength $failures]} {
    error "spare cells:\n[join [lrange $failures 0 19] \n]"
  }
  puts "spare cells: [dict size $found] groups whole, $flop_groups of them with the flop, $used spares in use"
}

# The unused spare of a kind nearest to a point (x and y in um), by the cell's own place, or ""
# when every spare of that kind is in use.
proc nearest_spare {kind x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nearest ""
  set distance 0
  foreach inst [$block getInsts] {
    if {![regexp "^spare_x\\d+_y\\d+_$kind\$" [$inst getName]] || [spare_in_use $inst]} continue
    set box [$inst getBBox]
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x * $dbu) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}]
    if {$nearest eq "" || $gap < $distance} {
      set nearest [$inst getName]
      set distance $gap
    }
  }
  return $nearest
}
