source flow/common/asap7.tcl
source flow/common/routing.tcl
source flow/common/eco_route.tcl
tool_threads
set design $::env(ECO_DESIGN)
set stage $::env(ECO_STAGE)
eco_route_settings $design $stage
read_db [eco_route_input $design $stage]
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
eco_route_finish $design $stage
write_db build/$design/${stage}_routed.odb
