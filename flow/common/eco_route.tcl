# A change on a routed database that keeps every wire it does not touch. Nets whose pins
# changed, moved or are new lose their wires and are routed along their incremental global
# route. Every other net keeps its wire, held as fixed special wires while the detailed router
# routes the others around it (eco_route_finish). Used by the last repair of both levels and by
# metal-only changes.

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

# Legalizes the change, takes the wires off the nets that it touched and saves the change with
# the kept nets' wire signatures for the route.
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

  # The detailed router runs in a session of its own on the saved change (eco_route_finish).
  write_db build/$design/${stage}_changed.odb
  set file [open build/$design/${stage}_kept.tcl w]
  puts $file [list set eco_fill $eco_fill]
  puts $file [list set eco_routed [llength $routed]]
  puts $file [list set eco_signatures $signatures]
  close $file
}

# Kept nets are held as special wires while the router runs: each becomes a special net whose
# shapes, read from its wire, are special wires, which the router takes as fixed shapes of that
# net and never rips up or reroutes (the metal-only method of the sign-off help). Left as
# ordinary nets with wires, the router's repair passes took kept nets up beside a violation and
# stopped on their pins (DRT-1231 in runs/022 and runs/023); with only the special flag set, it
# routed over their wires unseen (2,201 shorts on the tile in the trial of runs/024). Their
# guides are taken off, since a special net's guide stops the router (DRT-0218), and the
# preferred access points of every pin are cleared, without which the router's writer crashed
# on the held nets' pins. The router's writer deletes a special net's ordinary wire, so each
# wire is copied first and put back afterwards.
proc eco_hold_net {net} {
  global eco_held
  set block [ord::get_db_block]
  set wire [$net getWire]
  set copy [odb::dbWire_create $block]
  $copy append $wire
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes 0
  # one iterator for every net: the stage's first version deleted them after each net and
  # stopped with a corrupted heap
  if {![info exists ::eco_paths]} {
    set ::eco_paths [list [odb::dbWirePathItr] [odb::dbWirePath] [odb::dbWirePathShape]]
  }
  lassign $::eco_paths paths path path_shape
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  $net setSpecial
  $net clearGuides
  dict set eco_held [$net getName] [list $copy $guides]
  return $shapes
}

# Ends the hold on a net: its special wires go, its guides come back, and with -restore its
# wire from before the route. Without it the net has no wire and is routed in the next round.
proc eco_release_net {net args} {
  global eco_held
  lassign [dict get $eco_held [$net getName]] copy guides
  $net destroySWires
  $net clearSpecial
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
    set rect [odb::new_Rect $x1 $y1 $x2 $y2]
    set created [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    odb::delete_Rect $rect
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $to_term
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {"-restore" in $args} {
    $copy attach $net
  } else {
    odb::dbWire_destroy $copy
  }
  dict unset eco_held [$net getName]
}

# nets named in a router's violation report
proc drc_report_nets {report} {
  set nets {}
  if {![file exists $report]} {
    error "the router wrote no violation report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set nets $name 1
  }
  return [dict keys $nets]
}

# The router writes the report even when it is empty, so a missing one is an error.
proc drc_report_count {report} {
  if {![file exists $report]} {
    error "the router wrote no violation report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# The route on the saved change, in sessions of their own (eco_route_finish.tcl reads the
# database that eco_route_input names). The kept nets are held (above) and the router routes the
# others in ECO_ROUTE_PASSES passes. Once a round ends without violations, a check round in a
# new session runs the router's checker on the result (eco_hidden_violations), and the nets of
# its findings lose their wires for the next round. A violation that a held net takes part in cannot be repaired
# while it is held (a new cell's pin under a kept wire, for example), so after the passes the held
# nets named in the router's violations lose their wires and the next round, in a new session on
# this round's result, routes them; the router kept state from the first call in the same
# session and stopped on their guides (DRT-0218). Every other held net gets its wire back, and
# the kept wires are counted against their signatures from before the change. If violations
# remain after ECO_ROUTE_ROUNDS rounds, every signal net loses its wire and is routed along its
# guide in a new session on the saved change, as the last repair of release 1.0 did, and the log
# says so, as it does when findings remain after the last check round.
proc eco_route_round {} {
  return [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
}

proc eco_route_checking {} {
  return [expr {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK)}]
}

proc eco_route_input {design stage} {
  set round [eco_route_round]
  set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 0}]
  if {$attempt == 1 || ($round == 0 && ![eco_route_checking])} {
    return build/$design/${stage}_changed.odb
  }
  if {[eco_route_checking]} {
    return build/$design/${stage}_round_$round.odb
  }
  return build/$design/${stage}_round_[expr {$round - 1}].odb
}

# Violations between a held net and a routed one that the router does not count while the net
# is held. On the tile of runs/025 the router ended its rounds with none, and sign-off's routing
# check then found 90: 80 corner spacings, 8 end-of-line rules and one metal spacing, each
# between a kept net and a routed one, and a minimum area on the tile's clock root (its stub to a
# dead cell removed before the change took the nets' pins). The router's
# own checker (drt::check_drc) on the database, with every wire ordinary again, found them all
# among 255 findings; the others lay on one net or between two kept nets, and sign-off's check,
# which reads the wires back from DEF, did not find them. Findings between two nets of which one
# or both were routed, shorts and minimum areas count here.
proc eco_hidden_violations {report routed_names} {
  set file [open $report]
  set text [read $file]
  close $file
  set hidden {}
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set type [string trim [lindex [split $entry \n] 0]]
    set nets [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $entry] {set name}]]
    set routed 0
    foreach name $nets {
      if {[dict exists $routed_names $name]} {
        incr routed
      }
    }
    if {($routed && [llength $nets] > 1) || ([llength $nets] && $type in {Short {Min Area}})} {
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry -> x1 y1 x2 y2 layer]} {
        error "eco route: no box in a finding of $report: $entry"
      }
      lappend hidden [list $type $nets [list $x1 $y1 $x2 $y2 $layer]]
    }
  }
  return $hidden
}

# Ends this session and names the next one's settings for scripts/eco_route_sessions.sh.
proc eco_route_again {env_name value} {
  set ::env($env_name) $value
  set file [open build/$::eco_design/${::eco_stage}_next.tcl w]
  foreach name {ECO_ROUND ECO_CHECK ECO_ATTEMPT ECO_RETRY} {
    if {[info exists ::env($name)]} {
      puts $file [list set ::env($name) $::env($name)]
    }
  }
  close $file
  exit 0
}

# The settings that the session before named, read once.
proc eco_route_settings {design stage} {
  set ::eco_design $design
  set ::eco_stage $stage
  set next build/$design/${stage}_next.tcl
  if {[file exists $next]} {
    source $next
    file delete $next
  }
}

# Signal nets other than clocks with a wire on the box's layer within margin (um) of any of the
# boxes (x1 y1 x2 y2 in um and a layer), by their wires' shapes. A net routed again beside a held
# one meets the same blind rules, so the findings converged slowly when only their own nets lost
# their wires (90, then 55 on the tile of runs/025); with the neighbours on the layer of each
# finding routed again too, the router sees every rule there. Clock nets are left, so that no
# clock wire changes but that of a finding's own clock net.
proc nets_near_boxes {boxes margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set bins [dict create]
  foreach box $boxes {
    set layer [lindex $box 4]
    lassign [lmap value [lrange $box 0 3] {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set grow [expr {round($margin * $dbu)}]
    set grown [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}] $layer]
    for {set bx [expr {[lindex $grown 0] / $bin}]} {$bx <= [lindex $grown 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $grown 1] / $bin}]} {$by <= [lindex $grown 3] / $bin} {incr by} {
        dict lappend bins "$bx,$by" $grown
      }
    }
  }
  if {![info exists ::eco_paths]} {
    set ::eco_paths [list [odb::dbWirePathItr] [odb::dbWirePath] [odb::dbWirePathShape]]
  }
  lassign $::eco_paths paths path path_shape
  set near {}
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set shape_layer [[$shape getTechLayer] getName]
        set sx1 [$shape xMin]
        set sy1 [$shape yMin]
        set sx2 [$shape xMax]
        set sy2 [$shape yMax]
        for {set bx [expr {$sx1 / $bin}]} {!$hit && $bx <= $sx2 / $bin} {incr bx} {
          for {set by [expr {$sy1 / $bin}]} {!$hit && $by <= $sy2 / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} continue
            foreach grown [dict get $bins "$bx,$by"] {
              lassign $grown gx1 gy1 gx2 gy2 layer
              if {$layer eq $shape_layer && $sx1 <= $gx2 && $gx1 <= $sx2 && $sy1 <= $gy2 && $gy1 <= $sy2} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} break
      }
    }
    if {$hit} {
      lappend near [$net getName]
    }
  }
  return $near
}

# What a check finding does to the kept nets in it (ECO_CHECK_MODE). release (the default) takes
# their wires, so that the router routes both nets of the finding and sees every rule between
# them; the other kept nets stay held. unhold leaves them and the kept nets within
# ECO_CHECK_MARGIN on the finding's layer ordinary with their wires; block keeps them held and
# puts an obstruction over the finding's box, grown by ECO_BLOCK_MARGIN um, on its layer in every
# later round. On the saved change of the tile of runs/026 (4 threads), the findings with a
# routed net went 89, 54, 13 (round 4), 16, 3, 0 with release, and 460 nets were routed, 41,914
# kept; with unhold they went 89, 56, 77, 53, 52, 29, 15, 12, 5 in ten rounds, since the router
# takes up the ordinary kept nets and counts no corner spacing against the held ones beside them;
# with block the router ended each round from the second on with violations against the
# obstructions (13, then 6 in round 6) and no check ran (runs/027).
proc eco_check_mode {} {
  set mode [expr {[info exists ::env(ECO_CHECK_MODE)] ? $::env(ECO_CHECK_MODE) : "release"}]
  if {$mode ni {unhold release block}} {
    error "eco route: ECO_CHECK_MODE $mode is none of unhold, release, block"
  }
  return $mode
}

proc eco_append_blocks {path boxes} {
  set grow [expr {[info exists ::env(ECO_BLOCK_MARGIN)] ? $::env(ECO_BLOCK_MARGIN) : 0.04}]
  set lines {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2 layer
    lappend lines [list $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
  }
  append_names $path $lines
}

# Obstructions over the boxes of earlier findings, destroyed again after the round's route.
proc eco_create_blocks {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set created {}
  foreach line [read_names $path] {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "eco route: no layer $layer_name in $path"
    }
    lappend created [odb::dbObstruction_create $block $layer \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  }
  if {[llength $created]} {
    puts "eco route: [llength $created] obstructions over the boxes of earlier check findings"
  }
  return $created
}

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not -exact $names {}]
}

proc append_names {path names} {
  if {[llength $names]} {
    set file [open $path a]
    puts $file [join $names \n]
    close $file
  }
}

proc eco_route_finish {design stage} {
  global eco_fill eco_routed eco_signatures eco_held
  set block [ord::get_db_block]
  source build/$design/${stage}_kept.tcl
  set reports build/$design/reports
  file mkdir $reports
  set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 0}]
  set round [eco_route_round]
  set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 10}]
  set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 8}]
  # kept nets that lost their wires, kept nets left ordinary with their wires, routed nets that
  # lose their wires at the start of the next round
  set released_file build/$design/${stage}_released.txt
  set unheld_file build/$design/${stage}_unheld.txt
  set strip_file build/$design/${stage}_strip.txt
  set log build/$design/logs/${stage}_route_attempt_${attempt}_round_$round[expr {[eco_route_checking] ? "_check" : ""}].log
  file mkdir [file dirname $log]
  utl::teeFileBegin $log

  if {$attempt == 1} {
    foreach net [signal_nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set eco_signatures [dict create]
    set eco_routed [llength [signal_nets]]
    puts "eco route: attempt 1, the wire-keeping route failed, every signal net routed again along its guide"
    set failed [catch {detailed_route_clean $design $stage} message]
    utl::teeFileEnd
    if {$failed} {
      error $message
    }
    set unheld {}
  } else {
    if {$round == 0 && ![eco_route_checking]} {
      file delete $released_file $unheld_file $strip_file build/$design/${stage}_blocks.txt
    }
    set released [read_names $released_file]
    set unheld_names [dict create]
    foreach name [read_names $unheld_file] {
      dict set unheld_names $name 1
    }
    foreach name $released {
      dict unset eco_signatures $name
      dict unset unheld_names $name
    }
    set unheld [dict keys $unheld_names]
    incr eco_routed [llength $released]
    # Only the nets that the session before named to strip lose their wires here: a released
    # net lost its wire when it was released and has been routed since (destroyed again at each
    # round's start, the released nets of runs/026 ended without wires, open at sign-off).
    foreach name [read_names $strip_file] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file delete $strip_file

    if {[eco_route_checking]} {
      # The check after a clean round: the router's checker on its result, every wire ordinary.
      # A routed net of a finding loses its wire, and so does its kept net (eco_check_mode:
      # release), or the kept net stays ordinary with its wire (unhold) or held beside an
      # obstruction (block); the net of a short or minimum area on one net loses its wire. A kept
      # net already left ordinary loses its wire when it is found again: the router takes a net
      # with a wire as fixed in its first passes and counts no corner spacing against it either,
      # and on the tile of runs/025 it routed net7989 beside the ordinary _29675_ the same way in
      # three rounds.
      set check_report $reports/${stage}_check_round_$round.rpt
      file delete -force $check_report
      drt::check_drc -output_file $check_report
      if {![file exists $check_report]} {
        error "the router's checker wrote no report $check_report"
      }
      # Routed nets are those outside the signatures and the kept nets left ordinary whose wire
      # the router took up (kept against kept findings of such nets were not counted in runs/026,
      # and sign-off found 41 corner spacings among them).
      set routed_names [dict create]
      foreach net [signal_nets] {
        set name [$net getName]
        if {![dict exists $eco_signatures $name] || ([dict exists $unheld_names $name] && \
            [wire_signature $net] ne [dict get $eco_signatures $name])} {
          dict set routed_names $name 1
        }
      }
      set hidden [eco_hidden_violations $check_report $routed_names]
      set strip [dict create]
      set release [dict create]
      set unhold [dict create]
      set boxes {}
      set mode [eco_check_mode]
      foreach finding $hidden {
        lassign $finding type nets box
        foreach name $nets {
          if {[dict exists $routed_names $name]} {
            dict set strip $name 1
          } elseif {[llength $nets] == 1 || [dict exists $unheld_names $name] || $mode eq "release"} {
            dict set release $name 1
          } elseif {$mode eq "unhold"} {
            dict set unhold $name 1
          }
        }
        lappend boxes $box
      }
      set margin [expr {[info exists ::env(ECO_CHECK_MARGIN)] ? $::env(ECO_CHECK_MARGIN) : 0.3}]
      if {$mode eq "unhold"} {
        foreach name [nets_near_boxes $boxes $margin] {
          if {[dict exists $eco_signatures $name] && ![dict exists $release $name]} {
            dict set unhold $name 1
          }
        }
      } elseif {$mode eq "block"} {
        eco_append_blocks build/$design/${stage}_blocks.txt $boxes
      }
      foreach name [concat [dict keys $strip] [dict keys $release]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco route: no net $name of $check_report"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "eco route: check of round $round, [drc_report_count $check_report] findings of the router's checker, [llength $hidden] of them with a routed net, shorts or minimum areas: [dict size $strip] routed and [dict size $release] kept nets lose their wires, [dict size $unhold] kept nets within $margin um on their layer stay ordinary with their wires"
      utl::teeFileEnd
      if {[llength $hidden]} {
        if {$round + 1 >= $rounds} {
          write_db build/$design/$stage.failed.odb
          puts "eco route: [llength $hidden] findings left after round $round ($check_report), attempt 1 in a new session"
          set ::env(ECO_CHECK) 0
          eco_route_again ECO_ATTEMPT 1
        }
        append_names $released_file [dict keys $release]
        append_names $unheld_file [dict keys $unhold]
        write_db build/$design/${stage}_round_$round.odb
        set ::env(ECO_CHECK) 0
        eco_route_again ECO_ROUND [expr {$round + 1}]
      }
    } else {
      set eco_held [dict create]
      set shapes 0
      dict for {name signature} $eco_signatures {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL" && ![dict exists $unheld_names $name]} {
          incr shapes [eco_hold_net $net]
        }
      }
      foreach iterm [$block getITerms] {
        $iterm clearPrefAccessPoints
      }
      set blocks [eco_create_blocks build/$design/${stage}_blocks.txt]
      puts "eco route: round $round, [dict size $eco_held] kept nets held as special wires ($shapes shapes), [llength $unheld] ordinary with their wires, $eco_routed nets to route or routed, [llength $released] of them released by earlier rounds"
      set drc_report $reports/${stage}_drc_round_$round.rpt
      file delete -force $drc_report
      set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $passes} message]
      foreach obstruction $blocks {
        odb::dbObstruction_destroy $obstruction
      }
      if {$failed} {
        # A pin without access point on an ordinary kept net taken up by the repair passes
        # (DRT-1231): the nets of its cell, clocks aside, lose their wires, and the round runs
        # again in a new session on its input (the help's remedy).
        utl::teeFileEnd
        set file [open $log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
        close $file
        if {![llength $pins]} {
          error $message
        }
        set cell_nets {}
        foreach {match pin} $pins {
          set iterm [$block findITerm $pin]
          if {$iterm eq "NULL"} {
            error "eco route: no pin $pin"
          }
          foreach cell_pin [[$iterm getInst] getITerms] {
            set net [$cell_pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            lappend cell_nets [$net getName]
          }
          puts "eco route: $pin has no access point, the nets of its cell lose their wires"
        }
        set cell_kept {}
        set cell_routed {}
        foreach name $cell_nets {
          if {[dict exists $eco_signatures $name]} {
            lappend cell_kept $name
          } else {
            lappend cell_routed $name
          }
        }
        append_names $released_file $cell_kept
        append_names $strip_file [concat $cell_kept $cell_routed]
        if {[info exists ::env(ECO_RETRY)] && $::env(ECO_RETRY) >= 3} {
          error "eco route: three retries after pins without access in round $round"
        }
        eco_route_again ECO_RETRY [expr {[info exists ::env(ECO_RETRY)] ? $::env(ECO_RETRY) + 1 : 1}]
      }
      set violations [drc_report_count $drc_report]
      set release {}
      foreach name [drc_report_nets $drc_report] {
        set name [expr {[dict exists $eco_held $name] ? $name : [string map {\\ {}} $name]}]
        if {[dict exists $eco_held $name]} {
          lappend release $name
        }
      }
      puts "eco route: round $round, $violations violations, [llength $release] held nets among them"
      foreach name $release {
        eco_release_net [$block findNet $name]
      }
      dict for {name held} $eco_held {
        eco_release_net [$block findNet $name] -restore
      }
      utl::teeFileEnd
      if {$violations && $round + 1 >= $rounds} {
        write_db build/$design/$stage.failed.odb
        puts "eco route: $violations violations left after round $round ($drc_report), attempt 1 in a new session"
        eco_route_again ECO_ATTEMPT 1
      }
      append_names $released_file $release
      write_db build/$design/${stage}_round_$round.odb
      set ::env(ECO_RETRY) 0
      if {$violations} {
        puts "eco route: [llength $release] held nets lose their wires for round [expr {$round + 1}], such as [lrange $release 0 9]; the other nets keep this round's wires"
        eco_route_again ECO_ROUND [expr {$round + 1}]
      }
      # the router's checker looks at the result in a session of its own
      eco_route_again ECO_CHECK 1
    }
    puts "eco route: [llength $released] kept nets released into the route by violations and findings"
  }

  # Held nets come back as they were; a kept net left ordinary may have been taken up by the
  # router's repair passes, and counts as routed then.
  set moved {}
  set retaken 0
  set unheld_left [dict create]
  foreach name $unheld {
    dict set unheld_left $name 1
  }
  dict for {name signature} $eco_signatures {
    if {[wire_signature [$block findNet $name]] ne $signature} {
      if {[dict exists $unheld_left $name]} {
        incr retaken
      } else {
        lappend moved $name
      }
    }
  }
  set kept [expr {[dict size $eco_signatures] - [llength $moved] - $retaken}]
  puts "eco route: [expr {$eco_routed + $retaken}] nets routed ($retaken of them kept nets left ordinary and routed again by the router), $kept kept their wires, [llength $moved] held nets changed"
  if {[llength $moved]} {
    error "eco route: held nets changed, such as [lrange $moved 0 9]"
  }
  if {$eco_fill} {
    fill_rows
  }
}
