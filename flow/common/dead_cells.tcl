# Cells whose outputs reach no load and no port are removed, repeatedly, so that a chain of
# them goes too. Stitching leaves such a chain where synthesis tied a scan output low
# through a buffer, and its net keeps the port's name. Spare cells have no loads until an ECO
# uses them, so they are kept by name.
proc remove_dead_cells {} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      if {[string match spare_x* [$inst getName]]} continue
      set outputs 0
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
          incr loads
          continue
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
      }
      if {$outputs && !$loads} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      puts "dead cell removed: [$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
  }
  return $removed
}
