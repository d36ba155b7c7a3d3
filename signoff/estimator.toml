include = "signoff/estimator.limits.toml"
design = "designs/estimator.json"

[files]
synth = "build/estimator/synth.v"
odb = "build/estimator/final.odb"
gds = "build/estimator/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/estimator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/estimator_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "lane_tile"
lef = "build/lane_tile/views/lane_tile.lef"
gds = "build/lane_tile/final.gds"
lib = { slow = "build/lane_tile/views/lane_tile_ss.lib", typical = "build/lane_tile/views/lane_tile_tt.lib", fast = "build/lane_tile/views/lane_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]"]
stage = "layout"
reason = "the top's own five chains are stitched by location after global placement"
