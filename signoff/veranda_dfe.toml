include = ["signoff/veranda_dfe.limits.toml", "signoff/veranda_dfe.power.toml"]
design = "design.json"

# Views of the hardened tile: the routed tile's by default, or with
# -D tile_views=build/veranda_dfe/views the placed tile's that the top flow
# writes for itself
[vars]
tile_views = "build/dfe_lane/views"

[files]
synth = "build/veranda_dfe/1_synth.v"
odb   = "build/veranda_dfe/6_final.odb"
gds   = "build/veranda_dfe/6_final.gds"

# The bump feed points are written by the power-grid stage and committed
# beside this file, which must equal the ones just built.
[[rebuilt]]
committed = "signoff/veranda_dfe.power.toml"
built     = "build/veranda_dfe/reports/power_sources.toml"

[[mode]]
name = "func"
sdc  = ["constraints/veranda_dfe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/veranda_dfe.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so the RTL ties the top's own scan outputs low"

[[macro]]
name = "dfe_lane"
lef  = "$tile_views/dfe_lane.lef"
gds  = "build/dfe_lane/6_final.gds"
lib  = { slow = "$tile_views/dfe_lane_SS.lib", typical = "$tile_views/dfe_lane_TT.lib", fast = "$tile_views/dfe_lane_FF.lib" }

# Ports that the specification gives no budget, and the shift mode, in
# which the tester drives every port on the 10 ns clocks. Values are those of
# constraints/veranda_dfe.sdc.
[[timing.port]]
name = ["hresetn"]
modes = ["func", "shift"]
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.406]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.406]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ffe_sample*", "ffe_valid"]
modes = ["shift"]
input_ns = [0.0, 0.587]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ffe_err_sign*", "ffe_err_valid"]
modes = ["shift"]
output_ns = [0.0, 0.587]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fec_*"]
modes = ["shift"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rx_rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
