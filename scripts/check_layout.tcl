source flow/common/asap7.tcl
tool_threads
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the nets that the netlist writer renamed, renamed alike to match its parasitics
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename [$net getName]_detached
  }
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

set failures 0
set rows {}

proc figure {name value {limit ""} {result ""}} {
  global rows failures
  lappend rows [join [list $name $value $limit $result] \t]
  if {$result eq "FAIL"} {
    incr failures
    puts "FAIL $name $value, limit $limit"
  }
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# cells by kind, fill, decap and taps apart from logic
if {$corner eq "SS"} {
  set logic 0
  set slvt 0
  set logic_area 0.0
  set tap_area 0.0
  set fill_area 0.0
  set macro_area 0.0
  set tiles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_um2 $inst]}]
      if {[$master getName] eq "lane_tile"} {
        lappend tiles $inst
      }
    } elseif {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [area_um2 $inst]}]
    } elseif {$type eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + [area_um2 $inst]}]
    } else {
      incr logic
      set logic_area [expr {$logic_area + [area_um2 $inst]}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  if {!$logic} {
    error "no logic cells in $::env(CHECK_DB)"
  }

  # SLVT share of the level, and of the whole block from the tile's own figures
  set share [expr {100.0 * $slvt / $logic}]
  figure "$level cells" $logic
  figure "$level SLVT cells" $slvt
  figure "$level SLVT share %" [format %.2f $share] 32 [expr {$share <= 32.0 ? "PASS" : "FAIL"}]
  if {$level eq "estimator"} {
    set tile_figures [open $::env(TILE_FIGURES)]
    set tile_cells ""
    set tile_slvt ""
    foreach line [split [read $tile_figures] \n] {
      lassign [split $line \t] name value
      switch -- $name {
        "lane_tile cells" { set tile_cells $value }
        "lane_tile SLVT cells" { set tile_slvt $value }
      }
    }
    close $tile_figures
    if {$tile_cells eq "" || $tile_slvt eq ""} {
      error "no lane_tile cell counts in $::env(TILE_FIGURES)"
    }
    set copies [llength $tiles]
    set whole [expr {100.0 * ($slvt + $copies * $tile_slvt) / ($logic + $copies * $tile_cells)}]
    figure "block SLVT share % ($copies tiles and the top)" [format %.2f $whole] 32 \
      [expr {$whole <= 32.0 ? "PASS" : "FAIL"}]
  }

  # utilization over the core, taps and macros counted as cells
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  figure "$level core area um2" [format %.1f $core_area]
  figure "$level logic cell area um2" [format %.1f $logic_area]
  figure "$level macro area um2" [format %.1f $macro_area]
  figure "$level utilization % without fill" \
    [format %.2f [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]]
  figure "$level utilization % with fill" \
    [format %.2f [expr {100.0 * ($logic_area + $tap_area + $macro_area + $fill_area) / $core_area}]]
}

# channels between neighbouring tiles
if {$level eq "estimator" && $corner eq "SS"} {
  if {[llength $tiles] != 8} {
    error "expected 8 lane_tile macros, found [llength $tiles]"
  }
  set boxes [lsort -integer -index 0 [lmap tile $tiles {
    set box [$tile getBBox]
    list [$box xMin] [$box xMax]
  }]]
  set widths {}
  for {set index 1} {$index < 8} {incr index} {
    set width [expr {double([lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]) / $dbu}]
    lappend widths $width
  }
  set narrowest [tcl::mathfunc::min {*}$widths]
  set widest [tcl::mathfunc::max {*}$widths]
  figure "channel width um, narrowest" [format %.3f $narrowest] "above 0" \
    [expr {$narrowest > 0 ? "PASS" : "FAIL"}]
  figure "channel width um, widest" [format %.3f $widest] 10 [expr {$widest <= 10.0 ? "PASS" : "FAIL"}]
}

# pins of every edge against the pin order manual
if {$corner eq "SS"} {
  set manual [open $::env(PIN_ORDER)]
  set text [read $manual]
  close $manual
  set section [dict get {estimator Estimator lane_tile "Lane tile"} $level]
  set heading ""
  set edge ""
  set edges {}
  foreach line [split $text \n] {
    if {[regexp {^([A-Z][\w ]*)$} $line -> word]} {
      set heading $word
      set edge ""
    } elseif {[regexp {^\.\. list-table:: (\w+) edge, } $line -> word]} {
      set edge [expr {$heading eq $section ? [string tolower $word] : ""}]
      if {$edge ne ""} {
        dict set edges $edge {}
      }
    } elseif {$edge ne "" && [regexp {^     - ``(.*)$} $line -> ports]} {
      if {[regexp {^(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``$} $ports -> bus first same last]} {
        for {set bit $first} {$bit <= $last} {incr bit} {
          dict lappend edges $edge "$bus\[$bit\]"
        }
      } elseif {[regexp {^([\w\[\]]+)``$} $ports -> port]} {
        dict lappend edges $edge $port
      } else {
        error "unparsed row in $::env(PIN_ORDER): $line"
      }
    }
  }
  if {![dict size $edges]} {
    error "no pin tables for $section in $::env(PIN_ORDER)"
  }

  # each pin on the die edge it touches, ordered west to east or south to north
  set die [$block getDieArea]
  set placed {south {} north {} west {} east {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == [$die yMin]} {
          dict lappend placed south [list [$box xMin] [$bterm getName]]
        } elseif {[$box yMax] == [$die yMax]} {
          dict lappend placed north [list [$box xMin] [$bterm getName]]
        } elseif {[$box xMin] == [$die xMin]} {
          dict lappend placed west [list [$box yMin] [$bterm getName]]
        } elseif {[$box xMax] == [$die xMax]} {
          dict lappend placed east [list [$box yMin] [$bterm getName]]
        }
      }
    }
  }
  foreach edge {south north west east} {
    set found [lmap entry [lsort -integer -index 0 [dict get $placed $edge]] { lindex $entry 1 }]
    set expected [expr {[dict exists $edges $edge] ? [dict get $edges $edge] : {}}]
    if {![llength $found] && ![llength $expected]} continue
    set mismatch ""
    for {set index 0} {$index < max([llength $found], [llength $expected])} {incr index} {
      if {[lindex $found $index] ne [lindex $expected $index]} {
        set mismatch "position [expr {$index + 1}]: [lindex $found $index], expected [lindex $expected $index]"
        break
      }
    }
    figure "$level $edge edge pins" [llength $found] [llength $expected] \
      [expr {[llength $found] == [llength $expected] ? "PASS" : "FAIL"}]
    figure "$level $edge edge pin order" [expr {$mismatch eq "" ? "as written" : $mismatch}] "as written" \
      [expr {$mismatch eq "" ? "PASS" : "FAIL"}]
  }
}

# clock tree at this corner: insertion at every register clock pin and the worst skew, from
# extracted parasitics, so a database without routing gives no figure and fails
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  figure "$level $corner clock insertion and skew" "no routing in the database" "routed" FAIL
} else {
  read_asap7_liberty $corner
  if {$level eq "estimator"} {
    read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
    read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
    read_liberty $::env(TILE_LIB_[string toupper $corner])
  }
  set ::clock_tree_built 1
  read_sdc constraints/${level}_func.sdc
  set_propagated_clock [all_clocks]
  # an error in the body is only printed, so the last line marks that the file was read
  with_output_to_variable spef_messages {
    read_spef $::env(CHECK_SPEF)
    puts "layout parasitics read"
  }
  if {![regexp -line {^layout parasitics read$} $spef_messages]} {
    error "parasitics were not read: [string range $spef_messages 0 500]"
  }
  set spef_warnings [regexp -all -line {^(\[WARNING|\[ERROR|Warning|Error)} $spef_messages]
  puts -nonewline [join [lrange [split $spef_messages \n] 0 19] \n]
  figure "$level $corner spef warnings" $spef_warnings 0 [expr {$spef_warnings ? "FAIL" : "PASS"}]

  # macros' clock pins are left out, the tile's own tree is measured in its own session
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [all_registers -clock_pins -clock $name] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      lappend latencies [get_property $pin arrival_max_rise]
    }
    if {![llength $latencies]} {
      error "no register clock pins on $name"
    }
    set latencies [lsort -real $latencies]
    set low [lindex $latencies 0]
    set high [lindex $latencies end]
    figure "$level $name $corner insertion ps" [format "%.1f to %.1f" $low $high]
    figure "$level $name $corner insertion spread ps" [format %.1f [expr {$high - $low}]]
  }

  # worst skew of each clock as report_clock_skew gives it, uncertainty included
  close [file tempfile skew_file .rpt]
  report_clock_skew -setup -digits 1 > $skew_file
  report_clock_skew -hold -digits 1 >> $skew_file
  set skew_report [open $skew_file]
  set skews [read $skew_report]
  close $skew_report
  file delete $skew_file
  set skew {}
  set current ""
  foreach line [split $skews \n] {
    if {[regexp {^Clock (\S+)} $line -> current]} continue
    if {[regexp {^\s*(-?\d+\.\d+) (setup|hold) skew} $line -> value check]} {
      dict set skew $current $check $value
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach check {setup hold} {
      if {![dict exists $skew $name $check]} {
        error "no $check skew for $name in:\n$skews"
      }
      figure "$level $name $corner $check skew ps" [dict get $skew $name $check]
    }
  }
}

set out [open $::env(CHECK_FIGURES) w]
puts $out [join $rows \n]
close $out
if {$failures} {
  puts "FAIL layout $level $corner: $failures figures over their limits"
  exit 1
}
puts "PASS layout $level $corner"
