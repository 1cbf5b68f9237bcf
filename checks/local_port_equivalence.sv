// The local port against its RTL of the freeze, compared at every port from the end of reset.
module local_port_equivalence
  import fernie_pkg::*;
(
    input logic                  clk,
    input logic                  reset_n,
    input logic                  scan_en,
    input logic                  tile_ready,
    input logic                  local_in_valid,
    input logic [DATA_WIDTH-1:0] local_in_data,
    input logic [SIDE_WIDTH-1:0] local_in_side,
    input logic                  local_out_ready,
    input logic                  inject_taken,
    input logic [FLIT_WIDTH-1:0] eject_flit,
    input logic                  eject_wanted
);

  localparam int PAYLOAD_WIDTH = DATA_WIDTH + SIDE_WIDTH;

  logic [1:0]               in_ready;
  logic [1:0]               out_valid;
  logic [1:0]               inject_valid;
  logic [1:0]               eject_room;
  logic [1:0]               empty;
  logic [PAYLOAD_WIDTH-1:0] out_payload   [2];
  logic [PAYLOAD_WIDTH-1:0] inject_payload[2];

  local_port_frozen u_frozen (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .tile_ready     (tile_ready),
      .local_in_valid (local_in_valid),
      .local_in_ready (in_ready[0]),
      .local_in_data  (local_in_data),
      .local_in_side  (local_in_side),
      .local_out_valid(out_valid[0]),
      .local_out_ready(local_out_ready),
      .local_out_data (out_payload[0][SIDE_WIDTH+:DATA_WIDTH]),
      .local_out_side (out_payload[0][SIDE_WIDTH-1:0]),
      .inject_valid   (inject_valid[0]),
      .inject_data    (inject_payload[0][SIDE_WIDTH+:DATA_WIDTH]),
      .inject_side    (inject_payload[0][SIDE_WIDTH-1:0]),
      .inject_taken   (inject_taken),
      .eject_flit     (eject_flit),
      .eject_wanted   (eject_wanted),
      .eject_room     (eject_room[0]),
      .empty          (empty[0])
  );

  local_port u_present (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .tile_ready     (tile_ready),
      .local_in_valid (local_in_valid),
      .local_in_ready (in_ready[1]),
      .local_in_data  (local_in_data),
      .local_in_side  (local_in_side),
      .local_out_valid(out_valid[1]),
      .local_out_ready(local_out_ready),
      .local_out_data (out_payload[1][SIDE_WIDTH+:DATA_WIDTH]),
      .local_out_side (out_payload[1][SIDE_WIDTH-1:0]),
      .inject_valid   (inject_valid[1]),
      .inject_data    (inject_payload[1][SIDE_WIDTH+:DATA_WIDTH]),
      .inject_side    (inject_payload[1][SIDE_WIDTH-1:0]),
      .inject_taken   (inject_taken),
      .eject_flit     (eject_flit),
      .eject_wanted   (eject_wanted),
      .eject_room     (eject_room[1]),
      .empty          (empty[1])
  );

  // RESET
  // Both start from unknown registers, in reset for the first two clock edges.
  logic [1:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  // PORTS
  // The tile grants the ejection queue only for a head bound here and only with room in it. A payload carries
  // no meaning while its valid is 0.
  always_comb begin
    assume (!scan_en);
    if (eject_flit[FLIT_WIDTH-1]) assume (eject_wanted && eject_room[0]);
    if (edges < 2'd2) assume (!reset_n);
    if (edges >= 2'd2) begin
      assert (in_ready[0] == in_ready[1]);
      assert (out_valid[0] == out_valid[1]);
      assert (inject_valid[0] == inject_valid[1]);
      assert (eject_room[0] == eject_room[1]);
      assert (empty[0] == empty[1]);
      if (out_valid[0]) assert (out_payload[0] == out_payload[1]);
      if (inject_valid[0]) assert (inject_payload[0] == inject_payload[1]);
    end
  end

endmodule

// Clock gate cell for the proof: the enable is latched while the clock is low.
module ICGx3_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;

endmodule
