include = "signoff/dfe_lane.limits.toml"
design = "designs/dfe_lane.json"

[files]
synth = "build/dfe_lane/1_synth.v"
odb   = "build/dfe_lane/6_final.odb"
gds   = "build/dfe_lane/6_final.gds"

# The tile is tested where it stands, in the top's testbench, which holds
# the SRAM delay lines.
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode has no function inside the tile, which takes scan_en only; the port keeps the tile's test pins the same as the top's"

[[mode]]
name = "func"
sdc  = ["constraints/dfe_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfe_lane.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so the RTL ties the scan outputs low"

# Tile port budgets, the project's split of the cycle with the top (flow/README.rst)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["smp_data*", "scan_in*"]
input_ns = [0.02, 0.406]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["smp_valid"]
input_ns = [0.02, 0.596]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["lane_rst_n"]
input_ns = [0.02, 0.198]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cfg_in*"]
input_ns = [0.02, 0.298]
driver = "BUFx4_ASAP7_75t_R"

# The tester's share of the 10 ns shift cycle for scan_en, which the
# functional mode holds at 0
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.02, 2.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cfg_out*"]
output_ns = [0.0, 0.623]
load_ff = 4

[[timing.port]]
name = ["res_*"]
output_ns = [0.0, 0.496]
load_ff = 10

[[timing.port]]
name = ["err_sign*", "scan_out*"]
output_ns = [0.0, 0.406]
load_ff = 4
