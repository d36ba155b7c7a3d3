read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(BREAK) {
  slice {
    # the 100th sliced flop two rows up
    set sites [open $::env(SLICE_SITES)]
    set header [split [gets $sites] \t]
    for {set line 0} {$line < 100} {incr line} {
      gets $sites row
    }
    close $sites
    set flop [$block findInst [lindex [split $row \t] [lsearch -exact $header instance]]]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [$flop getLocation] x y
    set status [$flop getPlacementStatus]
    $flop setPlacementStatus PLACED
    $flop setLocation $x [expr {$y + 2 * $row_height}]
    $flop setPlacementStatus $status
    puts "moved [$flop getName] up by two rows"
  }
  slvt {
    # every LVT cell with an SLVT twin swapped until 40% are SLVT
    set db [ord::get_db]
    set logic {}
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
      lappend logic $inst
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    foreach inst $logic {
      if {$slvt >= 0.4 * [llength $logic]} break
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name]} continue
      set twin [$db findMaster [string range $name 0 end-1]SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
      }
    }
    puts "SLVT cells now $slvt of [llength $logic]"
  }
  floorplan {
    # lane 7's tile 6 um east, and two capture pins of lane 3 swapped
    set tiles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "lane_tile"} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
      }
    }
    set east [lindex [lsort -integer -index 0 $tiles] end 1]
    lassign [$east getLocation] x y
    set status [$east getPlacementStatus]
    $east setPlacementStatus PLACED
    $east setLocation [expr {$x + round(6.0 * $dbu)}] $y
    $east setPlacementStatus $status
    set first [lindex [[$block findBTerm {cap3_word[3]}] getBPins] 0]
    set second [lindex [[$block findBTerm {cap3_word[4]}] getBPins] 0]
    set first_box [lindex [$first getBoxes] 0]
    set second_box [lindex [$second getBoxes] 0]
    set layer [[$first_box getTechLayer] getName]
    set size [list [expr {double([$first_box getDX]) / $dbu}] [expr {double([$first_box getDY]) / $dbu}]]
    set first_centre [list [expr {([$first_box xMin] + [$first_box xMax]) / 2.0 / $dbu}] \
      [expr {([$first_box yMin] + [$first_box yMax]) / 2.0 / $dbu}]]
    set second_centre [list [expr {([$second_box xMin] + [$second_box xMax]) / 2.0 / $dbu}] \
      [expr {([$second_box yMin] + [$second_box yMax]) / 2.0 / $dbu}]]
    place_pin -pin_name {cap3_word[3]} -layer $layer -location $second_centre -pin_size $size
    place_pin -pin_name {cap3_word[4]} -layer $layer -location $first_centre -pin_size $size
    puts "moved [$east getName] 6 um east, swapped cap3_word\[3\] and cap3_word\[4\]"
  }
  tile_clocks {
    # every tile's clock pin left open
    set opened 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "lane_tile"} {
        [$inst findITerm clk_core] disconnect
        incr opened
      }
    }
    puts "clock pins of $opened tiles disconnected"
  }
  default {
    error "unknown BREAK $::env(BREAK)"
  }
}

write_db $::env(BROKEN_DB)
