# writes one line per instance: group x0 y0 x1 y1 (um), for scripts/layout_picture.py
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set type [$master getType]
  if {[string match "BLOCK*" $type]} {
    set group macro
  } elseif {[string match "*TAPCELL*" [$master getName]]} {
    set group tap
  } elseif {[regexp {u_tap\.(estimate|accumulator)\\?\[} $name]} {
    set group slice
  } elseif {[$master isSequential]} {
    set group flop
  } elseif {[string match "*BUF*" [$master getName]] || [string match "*INV*" [$master getName]]} {
    set group buffer
  } else {
    set group logic
  }
  set box [$inst getBBox]
  puts $out "$group [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
