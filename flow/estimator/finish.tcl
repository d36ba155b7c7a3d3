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
