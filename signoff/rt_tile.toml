# rt_tile sign-off
include = "signoff/rt_tile.limits.toml"
design = "designs/rt_tile.json"

[files]
synth = "build/rt_tile/synth.v"
odb = "build/rt_tile/final.odb"
gds = "build/rt_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rt_tile_func.sdc", "constraints/rt_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rt_tile_shift.sdc"]

# Port budgets of the tile
# Every tile port is one register away from the pin on both sides, and the
# outside gets 60% of the period, as derived in the tile SDC.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift at 100 MHz: half the period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched during placement, and the RTL ties scan_out low until then"

[power]
mode = "func"
