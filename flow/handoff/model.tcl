source flow/common/asap7.tcl
tool_threads
set corner [string toupper $::env(HANDOFF_CORNER)]
set name estimator_[string tolower $corner]
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_TOP_DIR)/final.odb
read_asap7_liberty $corner
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(HANDOFF_TILE_DIR)/views/lane_tile_[string tolower $corner].lib
read_spef $::env(HANDOFF_TOP_DIR)/final.spef

# write_timing_model folds the port's driving cell into every arc. It sets the port loads
# aside, but its output arrivals still see them, and the chip adds its own load to the
# written pin capacitance again. The model is made from a copy without both.
file mkdir $out/work
set source [open constraints/estimator_func.sdc]
set copy [open $out/work/${name}_model.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $out/work/${name}_model.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name $name -cell_name estimator $out/work/${name}_written.lib
