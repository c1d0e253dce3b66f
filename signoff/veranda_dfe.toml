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

# AHB ports the slave leaves unused
[[allow]]
what   = "constant_output"
names  = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]",
          "hrdata[20]", "hrdata[21]", "hrdata[22]", "hrdata[23]",
          "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]",
          "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "the registers are 16 bits wide in bits 15:0 of the data bus, and every read returns 0 in bits 31:16"

[[allow]]
what   = "unread_input"
names  = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
          "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
          "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
          "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the registers are 16 bits wide in bits 15:0 of the data bus, and bits 31:16 of a write are ignored"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]"]
reason = "only word transfers are accepted, and their addresses are word-aligned, so the slave decodes haddr[11:2] alone"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "NONSEQ and SEQ start the same single access, and IDLE and BUSY get the same zero-wait OKAY, so only htrans[1] is decoded"

# Crossings between hclk and rx_clk, which are asynchronous. All of them
# pass through cfg_cdc, apart from the core reset pin.
[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["u_reset_sync.stage_reg", "u_reset_sync.released_reg"]
reason = "the core reset pin is asserted asynchronously and released on the second rx_clk edge by reset_sync"

[[crossing]]
scheme = "reset"
from   = ["u_cdc.core_reset_reg", "u_cdc.fabric_reset_reg"]
reason = "each side registers its own reset, and its toggle is cleared from that register on the same edge or later, never before it, even when the flop takes an asynchronous assertion of hresetn an edge late. The far side takes the status through sync_2ff, which resets to in-reset, and discards a toggle change seen within three cycles of it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request_toggle_reg", "u_cdc.ack_toggle_reg"]
reason = "request and acknowledge toggles, each through a two-flop sync_2ff with no reset, and a change is detected against the synchronized value one cycle earlier"

[[crossing]]
scheme = "qualified"
from   = ["request_write_reg", "request_address[*]_reg", "u_master.erase_access_reg", "u_master.lane_access_reg", "request_data[*]_reg"]
reason = "request payload, held on hclk from the request toggle flip until the access completes. rx_clk takes it only with request, three cycles after the synchronized toggle changes, and in the response that follows. u_master.erase_access_reg and u_master.lane_access_reg are the flops of request_address[9] and [3], named by synthesis after the erase_access and lane_access wires"

[[crossing]]
scheme = "qualified"
from   = ["ack_data[*]_reg", "ack_error_reg"]
reason = "response data and error bit, held on rx_clk from the acknowledge toggle flip until the next request. hclk takes them only with ack, three cycles after the synchronized toggle changes"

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
name = ["rx_rst_n", "scan_in*", "scan_en"]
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
