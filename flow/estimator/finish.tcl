source flow/common/asap7.tcl
source flow/common/dead_cells.tcl
tool_threads
read_db build/estimator/eco.odb
set block [ord::get_db_block]

# dead tie chains of the scan outputs, as in the tile's last repair
puts "dead cells removed: [remove_dead_cells]"

# The tree's own buffers drive nets of their own names, which Verilog refuses, since
# instances and nets share one name space.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  if {[$block findNet $new] ne "NULL"} {
    error "cannot rename net $name: $new is taken"
  }
  $net rename $new
  incr renamed
}
puts "nets renamed: $renamed"

# The tree builder names a gate's copy and its nets after the gate, with the hierarchy's slashes
# unescaped in a top-level name. A SPEF reader then takes them for a path through instances that
# don't exist (22 unread lines in the layout check of runs/016), so they are renamed.
set copies 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {![string match clone* $name] || [string first / $name] < 0} continue
  set new [regsub -all {[^A-Za-z0-9_]+} $name _]
  if {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
    error "cannot rename $name: $new is taken"
  }
  $object rename $new
  incr copies
}
puts "gate copies and their nets renamed: $copies"

# the removed cells' sites
set fillers {}
foreach vt $vt_flavors {
  set flavor [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db build/estimator/finished.odb
