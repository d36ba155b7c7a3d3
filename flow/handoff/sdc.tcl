source flow/common/asap7.tcl
tool_threads
set mode $::env(HANDOFF_MODE)
read_db $::env(HANDOFF_TOP_DIR)/final.odb
read_asap7_liberty SS
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(HANDOFF_TILE_DIR)/views/lane_tile_ss.lib
read_spef $::env(HANDOFF_TOP_DIR)/final.spef

# the port delays are measured from the built tree at SS
set ::clock_tree_built 1
read_sdc constraints/estimator_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)/estimator_$mode.sdc
