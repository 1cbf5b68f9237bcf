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

# NETLIST STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register field ends at bit 11, so the upper write bytes and their strobes carry nothing, and the slave gives every access the same treatment whatever its protection"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.acknowledge", "u_config_sync.clk_config", "u_config_sync.idle_held", "u_config_sync.ready", "u_config_sync.request", "u_config_sync.routes_stable_held"]
reason = "request and acknowledge toggles of the configuration handshake, and the status flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_reset_control.u_pclk_reset_sync.u_stage0", "u_reset_control.u_pclk_reset_sync.u_stage1"]
reason = "asynchronous APB reset, asserted at once and released through the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_control.u_clk_reset_sync.u_stage0", "u_reset_control.u_clk_reset_sync.u_stage1"]
reason = "asynchronous segment reset, asserted at once and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_control.u_clk_reset_sync.u_stage1"]
reason = "the clk side's reset state reaches the pclk side only through the clk-running synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["presetn", "rst_n"]
reason = "in shift mode scan_mode holds every reset inactive, and the synchronizers run on scan_clk"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.request_counter", "u_config_sync.request_op", "u_config_sync.request_config"]
reason = "request words held stable from before the request toggle until its acknowledge, taken on the clk side when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.response", "u_config_sync.response_refused"]
reason = "response words held stable from before the acknowledge toggle, taken on the pclk side when the synchronized toggle changes"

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
