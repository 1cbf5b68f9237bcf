include = "signoff/fernie_rtr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fernie_rtr/synth.v"
def = "build/fernie_rtr/final.def"
gds = "build/fernie_rtr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fernie_rtr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fernie_rtr.shift.sdc"]

[[macro]]
name = "fernie_tile"
lef = "build/fernie_tile/views/fernie_tile.lef"
gds = "build/fernie_tile/final.gds"
lib = { slow = "build/fernie_tile/views/fernie_tile.ss.lib", typical = "build/fernie_tile/views/fernie_tile.tt.lib", fast = "build/fernie_tile/views/fernie_tile.ff.lib" }

# PORT DRIVERS, LOADS AND SHIFT-MODE BUDGETS
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "east_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "west_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "local*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
load_ff = 6

[[timing.port]]
name = "scan_in*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
load_ff = 6

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"

# FUNCTIONAL PORTS IN SHIFT MODE
[[timing.port]]
name = "east_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "local*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
