source flow/common/asap7.tcl
source flow/common/spare_cells.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# lane regions of the floorplan, by their boxes
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# each spare by kind and region, used or free
set counts [dict create]
set file [open $::env(SPARE_REPORT) w]
puts $file "spare\tkind\tregion\tstate"
foreach inst [$block getInsts] {
  if {![regexp {^spare_x\d+_y\d+_([a-z0-9]+)$} [$inst getName] -> kind] || $kind eq "tielo"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set place common
  foreach region $regions {
    lassign $region name x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set place $name
    }
  }
  set state [expr {[spare_in_use $inst] ? "used" : "free"}]
  puts $file "[$inst getName]\t$kind\t$place\t$state"
  dict incr counts "$kind $place $state"
}
close $file

set kinds {inv buf nand2 nor2 aoi21 oai21 sdfh}
set places [lsort -unique [lmap key [dict keys $counts] {lindex $key 1}]]
puts [format "%-8s %s" kind [join [lmap place $places {format %-12s $place}] " "]]
foreach kind $kinds {
  set row {}
  foreach place $places {
    set used [expr {[dict exists $counts "$kind $place used"] ? [dict get $counts "$kind $place used"] : 0}]
    set free [expr {[dict exists $counts "$kind $place free"] ? [dict get $counts "$kind $place free"] : 0}]
    lappend row [format "%-12s" "$used/[expr {$used + $free}]"]
  }
  puts [format "%-8s %s" $kind [join $row " "]]
}
