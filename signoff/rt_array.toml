# rt_array sign-off
include = "signoff/rt_array.limits.toml"
design = "designs/rt_array.json"

# The tile has 56,000 cells and the top carries eight of them, so every
# tool's time-out is stretched
patience = 4

# Folders of the tile's views and of the top's layout, which make passes for
# build folders of their own
[vars]
tile_build = "build/rt_tile"
array_build = "build/rt_array"

[files]
synth = "$array_build/synth.v"
odb = "$array_build/final.odb"
gds = "$array_build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rt_array_func.sdc", "constraints/rt_array.sdc"]

[[mode]]
name = "rt_off"
sdc = ["constraints/rt_array_rt_off.sdc", "constraints/rt_array.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rt_array_shift.sdc"]

# Hardened tile, placed eight times
[[macro]]
name = "rt_tile"
lef = "$tile_build/rt_tile.lef"
gds = "$tile_build/final.gds"
lib = { slow = "$tile_build/rt_tile_SS.lib", typical = "$tile_build/rt_tile_TT.lib", fast = "$tile_build/rt_tile_FF.lib" }

# Ports that the specification leaves without a budget
# irq is read by the AXI4-Lite master, so it has the AXI4-Lite budget. The
# power request gets the node ports' 520 ps, and so do scan_en and
# test_mode, which case analysis holds at 0 in the functional modes.
[[timing.port]]
name = ["irq"]
modes = ["func", "rt_off"]
output_ns = [0.0, 0.83]

[[timing.port]]
name = ["rt_pwr_req", "scan_en", "test_mode"]
modes = ["func", "rt_off"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

# Scan outputs are sampled only while test_mode is high. Outside shift they
# keep 100 ps for the chip's test multiplexer and a register beside the south
# edge. Scan inputs are held at 0 there by case analysis and take no budget.
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "rt_off"]
output_ns = [0.0, 0.10]

# Drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["func", "rt_off"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift at 100 MHz: half the period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Lock-up latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lock-up latches on scan hops between clock branches, open while clk is low; they pass the shift data half a cycle late and hold no functional state"

# Output bits that the port formats fix at zero
[[allow]]
what = "constant_output"
names = ["leaf_req_data[36]", "leaf_req_data[37]", "leaf_req_data[38]", "leaf_req_data[39]", "leaf_req_data[40]"]
reason = "bits 40:36 of a leaf request are zero in the port format"

[[allow]]
what = "constant_output"
names = ["node_req_data[40]"]
reason = "the lowest tag bit is zero, since the tag is {tile, slot, 0}"

[[allow]]
what = "constant_output"
names = ["result_data[0]", "result_data[1]", "result_data[2]", "result_data[3]", "result_data[4]", "result_data[5]", "result_data[6]", "result_data[7]", "result_data[8]", "result_data[9]", "result_data[10]", "result_data[11]", "result_data[12]", "result_data[13]"]
reason = "bits 13:0 of a result are zero in the port format"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the registers answer OKAY or SLVERR only, so the low response bit is always zero"

# Asynchronous inputs in the functional modes
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "rt_off"]
reason = "the array reset comes from outside and passes a two-flop synchroniser before it is stretched to four clk cycles"

[[crossing]]
scheme = "synchroniser"
from = ["s_axi_aresetn"]
modes = ["func", "rt_off"]
reason = "the AXI4-Lite reset comes from the master and passes its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["rt_pwr_good"]
modes = ["func", "rt_off"]
reason = "power good comes from the board regulator at any time and passes a two-flop synchroniser"

# Scan and test
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched during placement, and the RTL ties scan_out low until then"

[power]
mode = "func"
# Bump feed points on M9: VDD and VSS over the spine, VDD_RT and VSS over the
# tiles, on the 50 um bump array. flow/pdn_array.tcl places the bump pads and
# writes these lines into build/rt_array/power_sources.toml; they are copied
# here because sign-off reads its configuration only.
sources.VDD = [["M9", 125.588, 45.760], ["M9", 133.588, 45.760], ["M9", 125.588, 145.760], ["M9", 133.588, 145.760], ["M9", 125.588, 245.760], ["M9", 133.588, 245.760], ["M9", 125.588, 345.760], ["M9", 133.588, 345.760], ["M9", 125.588, 445.760], ["M9", 133.588, 445.760], ["M9", 125.588, 545.760], ["M9", 133.588, 545.760]]
sources.VDD_RT = [["M9", 25.000, 45.760], ["M9", 33.000, 45.760], ["M9", 25.000, 145.760], ["M9", 33.000, 145.760], ["M9", 25.000, 245.760], ["M9", 33.000, 245.760], ["M9", 25.000, 345.760], ["M9", 33.000, 345.760], ["M9", 25.000, 445.760], ["M9", 33.000, 445.760], ["M9", 25.000, 545.760], ["M9", 33.000, 545.760], ["M9", 73.000, 95.760], ["M9", 81.000, 95.760], ["M9", 73.000, 195.760], ["M9", 81.000, 195.760], ["M9", 73.000, 295.760], ["M9", 81.000, 295.760], ["M9", 73.000, 395.760], ["M9", 81.000, 395.760], ["M9", 73.000, 495.760], ["M9", 81.000, 495.760], ["M9", 73.000, 595.760], ["M9", 81.000, 595.760], ["M9", 169.064, 95.760], ["M9", 177.064, 95.760], ["M9", 169.064, 195.760], ["M9", 177.064, 195.760], ["M9", 169.064, 295.760], ["M9", 177.064, 295.760], ["M9", 169.064, 395.760], ["M9", 177.064, 395.760], ["M9", 169.064, 495.760], ["M9", 177.064, 495.760], ["M9", 169.064, 595.760], ["M9", 177.064, 595.760], ["M9", 225.064, 45.760], ["M9", 233.064, 45.760], ["M9", 225.064, 145.760], ["M9", 233.064, 145.760], ["M9", 225.064, 245.760], ["M9", 233.064, 245.760], ["M9", 225.064, 345.760], ["M9", 233.064, 345.760], ["M9", 225.064, 445.760], ["M9", 233.064, 445.760], ["M9", 225.064, 545.760], ["M9", 233.064, 545.760]]
sources.VSS = [["M9", 21.000, 95.760], ["M9", 29.000, 95.760], ["M9", 21.000, 195.760], ["M9", 29.000, 195.760], ["M9", 21.000, 295.760], ["M9", 29.000, 295.760], ["M9", 21.000, 395.760], ["M9", 29.000, 395.760], ["M9", 21.000, 495.760], ["M9", 29.000, 495.760], ["M9", 21.000, 595.760], ["M9", 29.000, 595.760], ["M9", 69.000, 45.760], ["M9", 77.000, 45.760], ["M9", 69.000, 145.760], ["M9", 77.000, 145.760], ["M9", 69.000, 245.760], ["M9", 77.000, 245.760], ["M9", 69.000, 345.760], ["M9", 77.000, 345.760], ["M9", 69.000, 445.760], ["M9", 77.000, 445.760], ["M9", 69.000, 545.760], ["M9", 77.000, 545.760], ["M9", 121.588, 95.760], ["M9", 129.588, 95.760], ["M9", 121.588, 195.760], ["M9", 129.588, 195.760], ["M9", 121.588, 295.760], ["M9", 129.588, 295.760], ["M9", 121.588, 395.760], ["M9", 129.588, 395.760], ["M9", 121.588, 495.760], ["M9", 129.588, 495.760], ["M9", 121.588, 595.760], ["M9", 129.588, 595.760], ["M9", 173.064, 45.760], ["M9", 181.064, 45.760], ["M9", 173.064, 145.760], ["M9", 181.064, 145.760], ["M9", 173.064, 245.760], ["M9", 181.064, 245.760], ["M9", 173.064, 345.760], ["M9", 181.064, 345.760], ["M9", 173.064, 445.760], ["M9", 181.064, 445.760], ["M9", 173.064, 545.760], ["M9", 181.064, 545.760], ["M9", 221.064, 95.760], ["M9", 229.064, 95.760], ["M9", 221.064, 195.760], ["M9", 229.064, 195.760], ["M9", 221.064, 295.760], ["M9", 229.064, 295.760], ["M9", 221.064, 395.760], ["M9", 229.064, 395.760], ["M9", 221.064, 495.760], ["M9", 229.064, 495.760], ["M9", 221.064, 595.760], ["M9", 229.064, 595.760]]

# Code that no input reaches
[[coverage.exclude]]
module = "rt_box_child"
text = ["if (!largest[18] && !largest[17])", "if (largest[17] && largest[16:15] == 2'b00)"]
reason = "the interval key always ranks, and rt_box_interval codes the interval within [-2^15, 2^15], so the largest key is never in region 0 or below -2^15"

[[coverage.exclude]]
module = "rt_power_ctrl"
text = ["default: begin"]
reason = "state_q is only ever loaded from state_next, which holds one of the six state codes"

# Box test through the ports, one ray per vector of tests/cases/box_test, with trees made of each
# vector's own node and a supply loss. The last three runs switch off with a result held over a
# supply loss, send the rounding corners of tb/rt_box_corner_vectors.hex through all eight tiles,
# and restart rays in every slot with deep trees.
[[extra_bench]]
top = "rt_array_box_tb"
files = ["tb/rt_tb_pkg.sv", "tb/rt_array_box_tb.sv", "tb/rt_axi_master.sv", "tb/rt_port_checker.sv", "tb/rt_regulator_model.sv"]
plusargs = ["+first=0 +count=2900 +power_loss=1", "+first=2900 +count=2900 +traffic=stalls +seed=2", "+first=5800 +trees=1 +traffic=slow +seed=7", "+first=0 +count=1500 +trees=1 +overflow=1 +seed=3",
            "+first=0 +count=600 +power_loss=1 +drain=1",
            "+vectors=tb/rt_box_corner_vectors.hex +repeat=8 +traffic=slow +seed=5",
            "+trees=1 +overflow=1 +deep=1 +min_hits=3 +repeat=2 +traffic=slow +seed=11"]
