# Chains by location: a snake over vertical stripes, west to east, cut into equal parts. With
# by_clock, the flops of each clock net (the free clock, then each gate's) form one stretch of
# the order, so that a shift path seldom runs between two gated branches. Stitched by location
# alone, the top's shift paths between register file banks took 3,081 of its 5,178 scan hold
# buffers in runs/020, since its gated banks arrive up to 80 ps apart at FF.
proc stitch_scan_chains {flops scan_enable scan_inputs scan_outputs stripe_width {by_clock 0}} {
  set block [ord::get_db_block]
  set core_left [[$block getCoreArea] xMin]
  set clocks {}
  foreach flop $flops {
    set clock [expr {$by_clock ? [[[$flop findITerm CLK] getNet] getName] : ""}]
    lassign [$flop getLocation] x y
    set stripe [expr {($x - $core_left) / $stripe_width}]
    set height [expr {$stripe % 2 ? -$y : $y}]
    dict lappend clocks $clock [list $stripe $height $x $flop]
  }
  set ordered {}
  foreach clock [lsort -dictionary [dict keys $clocks]] {
    set keyed [dict get $clocks $clock]
    lappend ordered {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
      lindex $entry 3
    }]
  }

  set enable_net [[$block findBTerm $scan_enable] getNet]
  foreach flop $ordered {
    set pin [$flop findITerm SE]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $enable_net
  }

  set chains [llength $scan_inputs]
  set count [llength $ordered]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [[$block findBTerm [lindex $scan_inputs $chain]] getNet]
    foreach flop [lrange $ordered $first $last] {
      set pin [$flop findITerm SI]
      if {[$pin getNet] ne "NULL"} { $pin disconnect }
      $pin connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
    }

    # the netlist ties the scan outputs low, and a tie cell is removed once it drives nothing
    set port [$block findBTerm [lindex $scan_outputs $chain]]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
      set ties {}
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        }
      }
      if {!$loads} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        if {![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
      }
    }
    lappend lengths [expr {$last - $first + 1}]
  }
  puts "scan chains: [llength $ordered] flops in $chains chains of $lengths"
  return $lengths
}
