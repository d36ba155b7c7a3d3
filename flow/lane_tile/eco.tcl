source flow/common/asap7.tcl
source flow/common/dead_cells.tcl
source flow/common/routing.tcl
source flow/common/eco_route.tcl
source flow/common/flavor_swap.tcl
tool_threads
read_db build/lane_tile/routed.odb

# slow and fast corners, each timed with the extracted parasitics
read_asap7_corners
set ::clock_tree_built 1
read_sdc constraints/lane_tile_func.sdc
set_propagated_clock [all_clocks]
set_asap7_rc
set_dont_use $::env(DONT_USE_CELLS)

read_spef -corner SS build/lane_tile/routed.spef
read_spef -corner FF build/lane_tile/routed.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set block [ord::get_db_block]

# only the nets that the changes below touch are routed again
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
eco_begin
# Dead cells go once the change has taken the nets' pins, so that the nets that lose a pin with
# them are routed again: removed before, their wires kept the stub to the removed pin, and in
# runs/025 one on the tile's clock root broke the minimum area of M1.
puts "dead cells removed: [remove_dead_cells]"

# Placement removes single-load buffers ahead of scan inputs, and with them the port buffer
# of a scan input that drives its first flop alone. Every input port gets its buffer back.
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set loads {}
  set unbuffered 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      incr unbuffered
    }
  }
  if {$unbuffered} {
    set box [$bterm getBBox]
    incr port_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
      -buffer_name input_eco_$port_buffers -net_name input_eco_$port_buffers -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    puts "input buffer added: [$bterm getName]"
  }
}

# Repair works on the extracted parasitics, and nets that it changes get the placement
# estimate. The margins cover the difference once they are routed.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 8 -repair_tns 100
allow_delay_cells
repair_timing -hold -hold_margin 8

eco_route lane_tile eco
