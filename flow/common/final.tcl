source flow/common/asap7.tcl
tool_threads
set design $::env(FINAL_DESIGN)
set out $::env(FINAL_DIR)
file mkdir $out
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "$::env(FINAL_DB) holds [$block getName], not $design"
}

# supplies of cells added since the grid
global_connect

source flow/common/spare_cells.tcl
check_spare_cells

write_db $out/final.odb
write_def $out/final.def

# netlist without taps and fill
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/final.v

# The ASAP7 rules hold one extraction model, so one SPEF serves every timing corner.
# It is written last, since extraction drops the router's patches from the database.
file delete -force $out/final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/final.spef
if {![file exists $out/final.spef]} {
  error "no parasitics extracted, so no SPEF was written"
}
