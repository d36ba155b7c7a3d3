source flow/common/asap7.tcl
tool_threads
read_db build/lane_tile/pdn.odb

# sliced registers by tap and bit
set block [ord::get_db_block]
set slice {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_tap\\?\[(\d+)\\?\]\.u_tap\.(estimate|accumulator)\\?\[(\d+)\\?\]} [$inst getName] -> k register bit]} {
    dict set slice $k $register $bit $inst
  }
}
set taps [dict size $slice]
set estimate_bits 16
set accumulator_bits 24
for {set k 0} {$k < $taps} {incr k} {
  foreach {register width} [list estimate $estimate_bits accumulator $accumulator_bits] {
    for {set bit 0} {$bit < $width} {incr bit} {
      if {![dict exists $slice $k $register $bit]} {
        error "no flop for gen_tap\[$k\].u_tap.$register\[$bit\]"
      }
    }
  }
}

# sliced flops at x1 or x2
set widest 0
dict for {k registers} $slice {
  dict for {register bits} $registers {
    dict for {bit flop} $bits {
      set master [$flop getMaster]
      if {[regexp {^SDFHx[34]_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
        $flop swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_$flavor]
        set master [$flop getMaster]
      }
      if {![regexp {^SDFHx[12]_} [$master getName]]} {
        error "[$flop getName] is [$master getName], not a scan flop at x1 or x2"
      }
      set widest [expr {max($widest, [$master getWidth])}]
    }
  }
}

# one column per tap at the core width over the tap count, 40 rows centred in the core
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [expr {([$core xMax] - [$core xMin]) / $taps}]
if {$pitch % $site_width} {
  error "column pitch $pitch is not a whole number of sites"
}
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
set column_rows [expr {$estimate_bits + $accumulator_bits}]
set first_row [expr {([llength $rows] - $column_rows) / 2}]
set bottom [lindex $rows $first_row 0]
set top [expr {[lindex $rows [expr {$first_row + $column_rows - 1}] 0] + [[[lindex $rows 0 1] getSite] getHeight]}]

# column offset in the middle of the widest run of sites that no tap cell covers in these rows
set pitch_sites [expr {$pitch / $site_width}]
set free [lrepeat $pitch_sites 1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
  set from [expr {([$box xMin] - [$core xMin]) % $pitch / $site_width}]
  set sites [expr {[$box getDX] / $site_width}]
  for {set site $from} {$site < $from + $sites} {incr site} {
    lset free [expr {$site % $pitch_sites}] 0
  }
}
set best_start 0
set best_length 0
set start -1
for {set site 0} {$site <= $pitch_sites} {incr site} {
  if {$site < $pitch_sites && [lindex $free $site]} {
    if {$start < 0} { set start $site }
  } elseif {$start >= 0} {
    if {$site - $start > $best_length} {
      set best_start $start
      set best_length [expr {$site - $start}]
    }
    set start -1
  }
}
set widest_sites [expr {$widest / $site_width}]
if {$best_length < $widest_sites} {
  error "no gap of $widest_sites sites between tap cells in a column of $pitch_sites"
}
set offset [expr {($best_start + ($best_length - $widest_sites) / 2) * $site_width}]

# place and fix, accumulator bit 0 at the bottom, estimate above
file mkdir build/lane_tile
set sites [open build/lane_tile/slice_sites.tsv w]
puts $sites "instance\ttap\tregister\tbit\tx_um\ty_um\torient"
set dbu [$block getDbUnitsPerMicron]
dict for {k registers} $slice {
  set x [expr {[$core xMin] + $k * $pitch + $offset}]
  set row_index $first_row
  foreach register {accumulator estimate} {
    set bits [dict get $registers $register]
    foreach bit [lsort -integer [dict keys $bits]] {
      set flop [dict get $bits $bit]
      lassign [lindex $rows $row_index] y row
      $flop setOrient [$row getOrient]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      puts $sites [format "%s\t%d\t%s\t%d\t%.3f\t%.3f\t%s" [$flop getName] $k $register $bit \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$row getOrient]]
      incr row_index
    }
  }
}
close $sites
puts [format "slice: %d columns of %d flops, pitch %.3f um, offset %.3f um, rows %d to %d" \
  $taps $column_rows [expr {double($pitch) / $dbu}] [expr {double($offset) / $dbu}] \
  $first_row [expr {$first_row + $column_rows - 1}]]

write_db build/lane_tile/sliced.odb
