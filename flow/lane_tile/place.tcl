source flow/common/asap7.tcl
tool_threads
read_db build/lane_tile/global.odb
read_asap7_liberty SS
read_sdc constraints/lane_tile_func.sdc
set_asap7_rc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair
repair_timing -setup -repair_tns 100

# Rebuffering moves a scan input off a critical flop output behind one more buffer on every
# pass, and the chains it leaves become critical themselves. A scan input needs no buffer
# at the distance of its neighbour in the chain, so single-load buffers ahead of SI go.
set chain_buffers {}
foreach flop [get_cells -filter "ref_name =~ SDFH*"] {
  set net [get_nets -quiet -of_objects [get_pins [get_full_name $flop]/SI]]
  while {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 1} {
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {$driver eq "" || ![string match BUF* [get_property $driver ref_name]]} break
    lappend chain_buffers [get_full_name $driver]
    set net [get_nets -quiet -of_objects [get_pins [get_full_name $driver]/A]]
  }
}
# remove_buffers strips every buffer when its list is empty or unmatched, so the count is checked
if {[llength $chain_buffers]} {
  set before [llength [get_cells *]]
  remove_buffers {*}$chain_buffers
  if {$before - [llength [get_cells *]] != [llength $chain_buffers]} {
    error "removed [expr {$before - [llength [get_cells *]]}] buffers, expected [llength $chain_buffers]"
  }
}
puts "scan input buffers removed: [llength $chain_buffers]"

# unbuffering in repair_timing leaves slew and capacitance misses behind
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

source flow/common/reports.tcl
placement_reports build/lane_tile/reports

write_db build/lane_tile/placed.odb
