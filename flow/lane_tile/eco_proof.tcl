# A metal-only change on a scratch copy of the finished tile: a spare buffer is put ahead of one
# register input with slack to spare, and only the nets that it touches are routed again.
source flow/common/asap7.tcl
source flow/common/routing.tcl
source flow/common/eco_route.tcl
tool_threads
read_db build/eco_proof/start.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir build/eco_proof/reports

read_asap7_corners
read_spef -corner SS build/lane_tile/final.spef
read_spef -corner FF build/lane_tile/final.spef
set ::clock_tree_built 1
read_sdc constraints/lane_tile_func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# register inputs with 100 ps of setup and 30 ps of hold to spare, and the nearest spare buffer
set candidates {}
foreach pin [get_pins -hierarchical */D] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "INF" || $hold eq "INF" || $setup < 100 || $hold < 30} continue
  lappend candidates [list $inst $setup $hold]
}
set choice {}
foreach spare [$block getInsts] {
  if {![string match spare_*_buf [$spare getName]]} continue
  lassign [$spare getLocation] spare_x spare_y
  foreach candidate $candidates {
    lassign $candidate inst setup hold
    lassign [$inst getLocation] x y
    set gap [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {![llength $choice] || $gap < [lindex $choice 2]} {
      set choice [list $spare $inst $gap $setup $hold]
    }
  }
}
if {![llength $choice]} {
  error "no spare buffer, or no register input with slack to spare"
}
lassign $choice spare register gap setup hold
puts "eco proof: [$spare getName] ahead of [$register getName]/D, [expr {$gap / double($dbu)}] um apart, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"

# the spare's input leaves its tie for the register's data net, and its output drives the pin
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
eco_begin -keep_fill
set data [$register findITerm D]
set data_net [$data getNet]
set input [$spare findITerm A]
set output [$spare findITerm Y]

# spares and their ties are kept from the optimizers, which also bars editing them
set tie_net [$input getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
if {[$output getNet] ne "NULL"} {
  [$output getNet] setDoNotTouch 0
}
$input disconnect
$tie_net setDoNotTouch 1
$input connect $data_net
set spare_net [$output getNet]
if {$spare_net eq "NULL"} {
  set spare_net [odb::dbNet_create $block [$spare getName]_y]
  $output connect $spare_net
}
$data disconnect
$data connect $spare_net
eco_route eco_proof eco
