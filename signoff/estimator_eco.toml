include = ["signoff/estimator.limits.toml", "signoff/estimator_power_sources.toml"]
# release 1.2: STATUS bit 25 added by a metal-only change on spare cells of the routed top of
# release 1.1 (flow/eco); the design and bench are the patched copy that make eco-source writes
design = "designs/estimator_eco.json"

[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/estimator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/estimator_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/source/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/source/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "lane_tile"
lef = "build/lane_tile/views/lane_tile.lef"
gds = "build/lane_tile/final.gds"
lib = { slow = "build/lane_tile/views/lane_tile_ss.lib", typical = "build/lane_tile/views/lane_tile_tt.lib", fast = "build/lane_tile/views/lane_tile_ff.lib" }

[frozen]
start = "build/estimator/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "signals are routed on M2 to M7 alone, so V7, M8, V8 and M9 carry only the power grid and its feed under the bumps, which the change leaves as it is"

# targets of the change: spare cells alone, and no more rerouted nets than the cones need
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# twice the 232 nets that the patch changes, for the neighbours that the route's check rounds
# release (flow manual, Rerouted nets)
[[goal]]
figure = "nets_rerouted"
max = 464

# feed points under the bumps, written with the power grid
[[rebuilt]]
committed = "signoff/estimator_power_sources.toml"
built = "build/estimator/power_sources.toml"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]"]
stage = "layout"
reason = "the top's own five chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both have bit 1 set and IDLE and BUSY both clear it, so the slave decodes a transfer from ahb_htrans[1] alone (interface manual, AHB-Lite slave)"

# clock-domain crossings: three synchronized handshake signals and the data they qualify
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_stage_n", "u_core_reset.second_stage_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the core domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset.first_stage_n", "u_fabric_reset.second_stage_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the fabric domain's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
to = ["u_core_access.u_request_sync.first_stage"]
reason = "four-phase request from the fabric side, a register output held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_access.acknowledge"]
to = ["u_ahb_slave.u_acknowledge_sync.first_stage"]
reason = "four-phase acknowledge from the core side, a register output held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_access.core_ready"]
to = ["u_ahb_slave.u_ready_sync.first_stage"]
reason = "core ready flag, a register output that changes only around a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_address", "u_ahb_slave.held_write", "u_ahb_slave.held_wdata"]
to = ["u_core_access.access_address", "u_core_access.access_write", "u_core_access.access_wdata"]
reason = "held request, stable from before the request rises until the acknowledge is seen; loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_access.held_rdata", "u_core_access.held_error"]
reason = "held response, loaded before the acknowledge rises and stable until the request falls; read on the synchronized acknowledge"
