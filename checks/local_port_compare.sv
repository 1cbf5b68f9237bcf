module local_port_compare
  import fernie_pkg::*;
(
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  scan_en,
    input  logic                  tile_ready,
    input  logic                  local_in_valid,
    output logic                  local_in_ready,
    input  logic [DATA_WIDTH-1:0] local_in_data,
    input  logic [SIDE_WIDTH-1:0] local_in_side,
    output logic                  local_out_valid,
    input  logic                  local_out_ready,
    output logic [DATA_WIDTH-1:0] local_out_data,
    output logic [SIDE_WIDTH-1:0] local_out_side,
    output logic                  inject_valid,
    output logic [DATA_WIDTH-1:0] inject_data,
    output logic [SIDE_WIDTH-1:0] inject_side,
    input  logic                  inject_taken,
    input  logic [FLIT_WIDTH-1:0] eject_flit,
    input  logic                  eject_wanted,
    output logic                  eject_room,
    output logic                  empty
);

  logic [DATA_WIDTH-1:0] out_data;
  logic [SIDE_WIDTH-1:0] out_side;
  logic [DATA_WIDTH-1:0] in_data;
  logic [SIDE_WIDTH-1:0] in_side;

  local_port u_port (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .tile_ready     (tile_ready),
      .local_in_valid (local_in_valid),
      .local_in_ready (local_in_ready),
      .local_in_data  (local_in_data),
      .local_in_side  (local_in_side),
      .local_out_valid(local_out_valid),
      .local_out_ready(local_out_ready),
      .local_out_data (out_data),
      .local_out_side (out_side),
      .inject_valid   (inject_valid),
      .inject_data    (in_data),
      .inject_side    (in_side),
      .inject_taken   (inject_taken),
      .eject_flit     (eject_flit),
      .eject_wanted   (eject_wanted),
      .eject_room     (eject_room),
      .empty          (empty)
  );

  assign local_out_data = local_out_valid ? out_data : '0;
  assign local_out_side = local_out_valid ? out_side : '0;
  assign inject_data = inject_valid ? in_data : '0;
  assign inject_side = inject_valid ? in_side : '0;

endmodule
