# rt_tile sign-off
include = "signoff/rt_tile.limits.toml"
design = "designs/rt_tile.json"

# The tile has 56,000 cells and the top carries eight of them, so every
# tool's time-out is stretched
patience = 4

# Folder of the tile's layout, which a run on a copy can point elsewhere
[vars]
tile_build = "build/rt_tile"

[files]
synth = "$tile_build/synth.v"
odb = "$tile_build/final.odb"
gds = "$tile_build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rt_tile_func.sdc", "constraints/rt_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rt_tile_shift.sdc"]

# Port budgets of the tile
# Every tile port is one register away from the pin on both sides, and the
# outside gets 60% of the period, as derived in the tile SDC. An input holds
# for at least a spine register's clock-to-output at FF.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift at 100 MHz: half the period on each side
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

# Every other input comes from a spine register in shift too
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched during placement, and the RTL ties scan_out low until then"

# Input bits that the port formats fix at zero or that the top uses alone
[[allow]]
what = "unread_input"
names = ["node_rsp_data[357]", "node_rsp_data[358]", "node_rsp_data[359]", "node_rsp_data[405]", "node_rsp_data[406]", "node_rsp_data[407]", "node_rsp_data[453]", "node_rsp_data[454]", "node_rsp_data[455]", "node_rsp_data[501]", "node_rsp_data[502]", "node_rsp_data[503]", "node_rsp_data[504]", "node_rsp_data[505]", "node_rsp_data[506]", "node_rsp_data[507]", "node_rsp_data[508]", "node_rsp_data[509]", "node_rsp_data[510]", "node_rsp_data[511]"]
reason = "bits 47:45 of every child pointer and bits 511:504 of a node line are zero in the node format"

[[allow]]
what = "unread_input"
names = ["hit_ret_data[65]", "hit_ret_data[66]", "hit_ret_data[67]", "hit_ret_data[68]", "hit_ret_data[69]", "hit_ret_data[70]", "hit_ret_data[71]", "hit_ret_data[79]"]
reason = "bits 71:65 and 79 of a hit return are zero in the port format"

[[allow]]
what = "unread_input"
names = ["hit_ret_data[76]", "hit_ret_data[77]", "hit_ret_data[78]"]
reason = "bits 78:76 of a hit return carry the tile number, which the top uses to route the hit to this tile"

[power]
mode = "func"

# Code that no input reaches
[[coverage.exclude]]
module = "rt_box_child"
text = ["if (!largest[18] && !largest[17])", "if (largest[17] && largest[16:15] == 2'b00)"]
reason = "the interval key always ranks, and rt_box_interval codes the interval within [-2^15, 2^15], so the largest key is never in region 0 or below -2^15"

# Box test through the array's ports, one ray per vector of tests/cases/box_test, with the rest
# of the array around the tiles. The last three runs are the drain, corner-vector and deep-tree
# runs of the top's box bench.
[[extra_bench]]
top = "rt_array_box_tb"
files = ["rtl/rt_array.sv",
         "rtl/rt_array_axi_event.sv",
         "rtl/rt_array_counters.sv",
         "rtl/rt_axi_regs.sv",
         "rtl/rt_hit_route.sv",
         "rtl/rt_iso_clamp.sv",
         "rtl/rt_leaf_arb.sv",
         "rtl/rt_merge_chain.sv",
         "rtl/rt_node_req_arb.sv",
         "rtl/rt_node_rsp_buf.sv",
         "rtl/rt_node_rsp_dist.sv",
         "rtl/rt_power_ctrl.sv",
         "rtl/rt_ray_dispatch.sv",
         "rtl/rt_reset_ctrl.sv",
         "rtl/rt_result_arb.sv",
         "rtl/rt_row_merge.sv",
         "rtl/rt_spine_queue.sv",
         "rtl/rt_sync2.sv",
         "rtl/rt_tag_table.sv",
         "tb/rt_tb_pkg.sv",
         "tb/rt_array_box_tb.sv",
         "tb/rt_axi_master.sv",
         "tb/rt_port_checker.sv",
         "tb/rt_regulator_model.sv"]
plusargs = ["+first=0 +count=2900 +power_loss=1", "+first=2900 +count=2900 +traffic=stalls +seed=2", "+first=5800 +trees=1 +traffic=slow +seed=7", "+first=0 +count=1500 +trees=1 +overflow=1 +seed=3",
            "+first=0 +count=600 +power_loss=1 +drain=1",
            "+vectors=tb/rt_box_corner_vectors.hex +repeat=8 +traffic=slow +seed=5",
            "+trees=1 +overflow=1 +deep=1 +min_hits=3 +repeat=2 +traffic=slow +seed=11"]
