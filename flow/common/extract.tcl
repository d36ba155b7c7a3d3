# Extraction rewrites every wire of the database it runs on, in its own order and without the
# detailed router's patches, so a stage that routes again must not extract in the same session.
# The last repairs read the routed database's parasitics from this session's SPEF instead.
source flow/common/asap7.tcl
source flow/common/dead_cells.tcl
tool_threads
read_db $::env(EXTRACT_DB)
if {[info exists ::env(EXTRACT_DEAD_CELLS)]} {
  puts "dead cells removed: [remove_dead_cells]"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
