source flow/common/asap7.tcl
source flow/common/scan_stitch.tcl
source flow/common/spare_cells.tcl
tool_threads
read_db build/lane_tile/sliced.odb
read_asap7_liberty SS
read_sdc constraints/lane_tile_func.sdc
set_asap7_rc
set_dont_use $::env(DONT_USE_CELLS)
set_global_routing_layer_adjustment M2-M6 0.25

# global placement around the fixed slice columns
global_placement -timing_driven -routability_driven -density 0.68

# four chains, ten stripes each
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set core [$block getCoreArea]
stitch_scan_chains $scan_flops scan_en \
  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} \
  [expr {[$core dx] / 40}]

# spare groups over the core, 13 by 4
place_spare_cells [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] 13 4 \
  {inv buf nand2 nor2 aoi21 oai21 sdfh} [[$block findBTerm clk_core] getNet]

global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db build/lane_tile/global.odb
