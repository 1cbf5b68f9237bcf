{
  "top": "fernie_tile",
  "files": [
    "rtl/fernie_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/pin_select.sv",
    "rtl/crossbar.sv",
    "rtl/switch_allocator.sv",
    "rtl/input_port.sv",
    "rtl/output_port.sv",
    "rtl/route_unit.sv",
    "rtl/local_port.sv",
    "rtl/tile_control.sv",
    "rtl/fernie_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fernie_tile_tb",
    "files": ["tb/fernie_tile_reference.sv", "tb/fernie_tile_neighbour.sv", "tb/fernie_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=virus", "+test=credits", "+test=routes", "+test=dateline", "+test=local", "+test=reset",
                 "+test=edge_mask", "+test=table_clear"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fernie_tile_reference.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile.mk", "sdc": ["constraints/fernie_tile.func.sdc"]},
  "goal": {"figure": "bench_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
