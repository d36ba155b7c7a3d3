# A change on a routed database that keeps every wire it does not touch. Nets whose pins
# changed, moved or are new lose their wires and are routed along their incremental global
# route. Every other net keeps its wire, which the detailed router takes as initial routing and
# routes around (its incremental mode skips such nets in its first three passes). Used by the
# last repair of both levels and by metal-only changes.

# A swap between the LVT and SLVT twins of a cell keeps its footprint and pins, so it counts
# as no change here and its nets keep their wires.
proc cell_state {inst} {
  set footprint [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}]
  return [list $footprint [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# opcodes, points, layers and vias of a net's wire, for telling kept wires from changed ones
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set signature {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend signature [$decoder getPoint]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend signature [[$decoder getTechVia] getName]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend signature [[$decoder getVia] getName]
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_JUNCTION]} {
      lappend signature [[$decoder getLayer] getName]
    } else {
      lappend signature $op
    }
  }
  return $signature
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# Cells and connections are taken before the change. With -keep_fill the fill stays, for a
# change made with placed spare cells alone, so that no base layer moves.
proc eco_begin {args} {
  global eco_cells eco_nets eco_fill
  set block [ord::get_db_block]
  set eco_cells [dict create]
  foreach inst [$block getInsts] {
    dict set eco_cells [$inst getName] [cell_state $inst]
  }
  set eco_nets [dict create]
  foreach net [signal_nets] {
    dict set eco_nets [$net getName] [net_pins $net]
  }
  set eco_fill [expr {"-keep_fill" ni $args}]
  if {$eco_fill} {
    remove_fillers
  }
  global_route -start_incremental
}

proc eco_changed_cells {} {
  global eco_cells
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_cells $name] || [dict get $eco_cells $name] ne [cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Unchanged cells are locked, so that legalization moves only new and resized ones.
proc eco_legalize {args} {
  global eco_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $eco_cells $name]} continue
    if {[dict get $eco_cells $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalizes the change, takes the wires off the nets that it touched and routes them in the
# detailed router's first pass.
proc eco_route {design stage args} {
  global eco_nets eco_fill
  set block [ord::get_db_block]
  set reports build/$design/reports
  set changed [eco_changed_cells]
  if {[llength $changed]} {
    eco_legalize {*}$args
  }
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
  set changed [eco_changed_cells]
  set changed_names {}
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }

  # The global router takes the wires off the nets that it routes again, and it may route
  # more than the changed ones where it meets congestion.
  set routed {}
  set kept {}
  set unwired 0
  foreach net [signal_nets] {
    set name [$net getName]
    set route [expr {![dict exists $eco_nets $name] || [dict get $eco_nets $name] ne [net_pins $net]}]
    if {!$route && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set route 1
      incr unwired
    }
    if {!$route} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_names [[$iterm getInst] getName]]} {
          set route 1
          break
        }
      }
    }
    if {$route} {
      lappend routed $net
    } else {
      lappend kept $net
    }
  }

  set unguided {}
  foreach net $routed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "eco route: [llength $unguided] nets to route have no global route, such as [lrange $unguided 0 4]"
  }
  set signatures [dict create]
  foreach net $kept {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco route: kept net [$net getName] has no wire"
    }
    dict set signatures [$net getName] [wire_signature $net]
  }
  puts "eco route: [llength $changed] cells changed or added, [llength $routed] nets to route ($unwired of them unchanged but routed again by the global router), [llength $kept] nets keep their wires"

  # The detailed router's first three passes, in its incremental mode, route only the nets
  # without wires, and its first pass runs here. Its repair passes run in a session of their
  # own on the saved result, since in one session they stopped on a pin without an access
  # point in the pass's area (DRT-1231 on register D and SE pins of the tile and the top).
  detailed_route -output_drc build/$design/reports/${stage}_first_pass_drc.rpt -verbose 1 -droute_end_iter 0
  write_db build/$design/${stage}_first_pass.odb
  set file [open build/$design/${stage}_kept.tcl w]
  puts $file [list set eco_fill $eco_fill]
  puts $file [list set eco_routed [llength $routed]]
  puts $file [list set eco_signatures $signatures]
  close $file
}

# The repair passes on the first pass's result, with the kept wires counted against their
# signatures from before the change. The router's repair passes take up kept nets beside a
# violation, and a kept wire can end off every access point that the router computes in this
# session. It then stops on that pin (DRT-1231). The nets of that cell, its clock aside, lose
# their wires, and the passes run again in a new session on the first pass's result, since the
# router's state after an error is not reused (the help's remedy for DRT-1231 in an ECO). If
# that fails too, every signal net loses its wire and is routed along its guide, as the last
# repair of release 1.0 did, and the log says so.
proc eco_route_finish {design stage} {
  global eco_fill eco_routed eco_signatures
  set block [ord::get_db_block]
  source build/$design/${stage}_kept.tcl
  set reroute_file build/$design/${stage}_reroute.txt
  set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 0}]
  if {$attempt == 0} {
    file delete $reroute_file
  } elseif {$attempt == 1} {
    set file [open $reroute_file]
    set forced [split [string trim [read $file]] \n]
    close $file
    foreach name $forced {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict unset eco_signatures $name
    }
    puts "eco route: attempt 1, [llength $forced] nets at cells without access routed again"
  } else {
    foreach net [signal_nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set eco_signatures [dict create]
    set eco_routed [llength [signal_nets]]
    puts "eco route: attempt 2, the wire-keeping route failed, every signal net routed again along its guide"
  }

  set log build/$design/logs/${stage}_repair_passes_$attempt.log
  file mkdir [file dirname $log]
  utl::teeFileBegin $log
  set failed [catch {detailed_route_clean $design $stage} message]
  utl::teeFileEnd
  if {$failed} {
    if {$attempt >= 2} {
      error $message
    }
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    set next 2
    if {$attempt == 0 && [llength $pins]} {
      set next 1
      set file [open $reroute_file w]
      foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
          error "eco route: no pin $pin"
        }
        foreach cell_pin [[$iterm getInst] getITerms] {
          set net [$cell_pin getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
          puts $file [$net getName]
        }
        puts "eco route: $pin has no access point, the nets of its cell are routed again"
      }
      close $file
    }
    puts "eco route: repair passes failed ($message), attempt $next in a new session"
    set ::env(ECO_ATTEMPT) $next
    exec [info nameofexecutable] -no_init -no_splash -threads [tool_threads] -exit $::eco_script >@ stdout 2>@ stderr
    exit 0
  }

  set moved {}
  dict for {name signature} $eco_signatures {
    if {[wire_signature [$block findNet $name]] ne $signature} {
      lappend moved $name
    }
  }
  puts "eco route: $eco_routed nets routed, [expr {[dict size $eco_signatures] - [llength $moved]}] kept their wires, [llength $moved] kept nets changed by the router's repair passes"
  if {[llength $moved]} {
    puts "eco route: kept nets changed, such as [lrange $moved 0 9]"
  }
  if {$eco_fill} {
    fill_rows
  }
}
