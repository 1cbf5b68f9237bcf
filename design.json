{
  "top": "fernie_rtr",
  "files": [
    "rtl/fernie_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/pin_select.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/crossbar.sv",
    "rtl/switch_allocator.sv",
    "rtl/input_port.sv",
    "rtl/output_port.sv",
    "rtl/route_unit.sv",
    "rtl/local_port.sv",
    "rtl/tile_control.sv",
    "rtl/fernie_tile.sv",
    "rtl/apb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/counter_bank.sv",
    "rtl/express_stage.sv",
    "rtl/reset_control.sv",
    "rtl/fernie_rtr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "fernie_rtr_tb",
    "files": ["tb/fernie_rtr_ref.sv", "tb/fernie_rtr_node.sv", "tb/fernie_rtr_segment.sv", "tb/fernie_rtr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=stream", "+test=virus", "+test=dead +then=change_reset", "+test=reconfig", "+test=clk_reset +then=overlap_reset",
                 "+test=apb_reset", "+test=short_reset +then=pulse_reset", "+test=staggered +then=far_reset",
                 "+test=neighbour_reset +then=drain_reset", "+test=defective", "+test=random",
                 "+test=registers +then=crossing_reset"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fernie_rtr_ref.sv",
  "macros": ["fernie_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/fernie_rtr.func.sdc"]},
  "goal": {"figure": "bench_hop_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
