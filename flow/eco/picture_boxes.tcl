source flow/common/spare_cells.tcl
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(PICTURE_BOXES) w]

proc box_line {group box} {
  global dbu
  return "$group [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
}

puts $file [box_line die [$block getDieArea]]

# blocks and memories, spares free and used, and the nets of the used spares
set nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $file [box_line macro [$inst getBBox]]
    continue
  }
  if {![regexp {^spare_x\d+_y\d+_([a-z0-9]+)$} [$inst getName] -> kind] || $kind eq "tielo"} continue
  if {![spare_in_use $inst]} {
    puts $file [box_line spare [$inst getBBox]]
    continue
  }
  # grown, so that a cell of a few um shows at the picture's scale
  set box [$inst getBBox]
  set grow [expr {round(1.5 * $dbu)}]
  puts $file "used [expr {([$box xMin] - $grow) / $dbu}] [expr {([$box yMin] - $grow) / $dbu}] [expr {([$box xMax] + $grow) / $dbu}] [expr {([$box yMax] + $grow) / $dbu}]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [string match *_tie [$net getName]]} continue
    dict set nets [$net getName] $net
  }
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts $file "net [expr {[$shape xMin] / $dbu}] [expr {[$shape yMin] / $dbu}] [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]"
      }
    }
  }
}
close $file
puts "picture boxes: [dict size $nets] nets of the used spares"
