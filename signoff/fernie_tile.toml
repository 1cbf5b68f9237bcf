include = "signoff/fernie_tile.limits.toml"
design = "designs/fernie_tile.json"
patience = 3

[files]
synth = "build/fernie_tile/synth.v"
def = "build/fernie_tile/final.def"
gds = "build/fernie_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fernie_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fernie_tile.shift.sdc"]

# PORT BUDGETS
# The tile's budgets are derived from the top's in the plan (Budgets): the top's 300 ps beyond its pins
# plus 40 ps of top wiring on the links, the top's registers elsewhere, and the local port below.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"         # a clock buffer of the top's tree

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "express_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
load_ff = 25

# The local port's budgets carry the top's share of its window (plan, Tile budgets of the local port), so this
# level passes only where the segment's own local pins can.
[[timing.port]]
name = "local_*"
modes = ["func"]
input_ns = [-0.009, 0.545]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "local_*"
modes = ["shift"]
input_ns = [-0.009, 4.2]

# The local port's boundary registers are clocked from an early branch of their own, which leads the ordinary
# registers' mean, so that the local pins gain hold (plan, Local-port boundary on an early branch).
[[timing.offset]]
name = ["u_local.slot_valid*", "u_local.local_in_ready*", "u_local.ready_seen*", "u_local.ready_valid_copy*",
        "u_local.g_output*.ready_copy*", "u_local.slot0_payload*", "u_local.slot1_payload*"]
reason = "boundary registers of the local port, clocked early from a branch of their own for hold at the local pins"

# The route registers behind the ring and express side inputs may be clocked later than the ordinary registers, by
# one buffer on their leaf, where their inputs lack setup and their outputs have it to spare
# (flow/tile/lookup_skew.tcl).
[[timing.offset]]
name = ["g_link_input*.u_input.head_route*", "g_link_input*.u_input.g_vc*.g_entry*.stored_route*",
        "g_link_input*.u_input.g_vc*.g_entry*.stored_link_vc*", "g_link_input*.u_input.head_link_vc*"]
reason = "route registers of the side inputs' lookups, clocked up to 55 ps late on purpose for setup from the side pins"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
