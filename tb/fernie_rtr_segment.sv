module fernie_rtr_segment
  import fernie_pkg::*;
  import fernie_rtr_ref::*;
(
    input  logic                                  clk,
    input  logic                                  rst_n,           // the segment's clk reset, sampled at every rising edge
    input  logic                                  relearn,         // the relearn state of its configuration
    input  logic [TILE_COUNT-1:0]                 marked,          // routers that its fault map marks dead
    input  logic [TILE_COUNT-1:0][LINK_COUNT-1:0] dead_mask,
    input  logic [TILE_COUNT-1:0][LINK_COUNT-1:0] link_alive,      // alive at each router's link inputs
    input  logic [TILE_COUNT-1:0]                 routes_stable,
    input  logic [2:0]                            east_wait_in,
    input  logic [2:0]                            west_wait_in,
    output logic [2:0]                            east_wait_out,
    output logic [2:0]                            west_wait_out,
    output logic                                  waiting
);

  // FLAGS UNDER EACH ROUTER
  logic [TILE_COUNT-1:0][LINK_COUNT-1:0] alive_q;
  logic [TILE_COUNT-1:0][LINK_COUNT-1:0] counted_q;
  logic [TILE_COUNT-1:0][LINK_COUNT-1:0] up_before;
  logic [TILE_COUNT-1:0]                 stable_q;
  logic [2:0]                            east_heard;     // port registers
  logic [2:0]                            west_heard;
  logic [2:0]                            east_middle;
  logic [2:0]                            west_middle;
  logic                                  wait_copy;
  logic                                  wait_down;
  logic [2:0]                            east_next;
  logic [2:0]                            west_next;
  int                                    settle;

  function automatic logic [2:0] passed_on(input logic [2:0] heard);
    return heard != 3'd0 && heard != 3'd7 ? heard + 3'd1 : 3'd0;
  endfunction

  function automatic logic edge_down(input logic [2:0] counted, input logic [2:0] alive);
    return counted != '0 && (counted & alive) == '0;
  endfunction

  initial begin
    waiting = 1'b1;
    east_wait_out = '0;
    west_wait_out = '0;
  end

  always @(posedge clk) begin : cycle
    logic [2:0] east_counted;
    logic [2:0] west_counted;
    logic [2:0] east_alive;
    logic [2:0] west_alive;
    logic [TILE_COUNT-1:0][LINK_COUNT-1:0] links_up;
    logic down;
    logic heard;
    logic rise;
    logic settled;

    east_counted = {counted_q[TILE_COUNT-1][PORT_RING_EAST], counted_q[TILE_COUNT-1][PORT_EXPRESS_EAST],
                    counted_q[TILE_COUNT-2][PORT_EXPRESS_EAST]};
    east_alive = {alive_q[TILE_COUNT-1][PORT_RING_EAST], alive_q[TILE_COUNT-1][PORT_EXPRESS_EAST],
                  alive_q[TILE_COUNT-2][PORT_EXPRESS_EAST]};
    west_counted = {counted_q[0][PORT_RING_WEST], counted_q[0][PORT_EXPRESS_WEST], counted_q[1][PORT_EXPRESS_WEST]};
    west_alive = {alive_q[0][PORT_RING_WEST], alive_q[0][PORT_EXPRESS_WEST], alive_q[1][PORT_EXPRESS_WEST]};
    down = edge_down(east_counted, east_alive) || edge_down(west_counted, west_alive);
    heard = east_middle != '0 || west_middle != '0;
    links_up = alive_q | ~counted_q;
    rise = (links_up & ~up_before) != '0;
    settled = settle >= STABLE_CYCLES;

    if (!rst_n) begin
      alive_q <= '0;
      counted_q <= '0;
      up_before <= '0;
      stable_q <= '0;
      east_heard <= '0;
      west_heard <= '0;
      east_middle <= '0;
      west_middle <= '0;
      wait_copy <= 1'b0;
      wait_down <= 1'b0;
      east_next <= '0;
      west_next <= '0;
      east_wait_out <= '0;
      west_wait_out <= '0;
      waiting <= 1'b1;
      settle = 0;
    end else begin
      for (int router = 0; router < TILE_COUNT; router++) begin
        alive_q[router] <= link_alive[router];
        counted_q[router] <= ~dead_mask[router] & {LINK_COUNT{!marked[router]}};
      end
      stable_q <= routes_stable | marked;
      up_before <= links_up;

      // WAIT
      if (rise || heard)
        settle = 0;
      else if (!settled)
        settle++;
      if (relearn || (down || heard) && !(&stable_q))
        waiting <= 1'b1;
      else if (waiting && !down && !heard && !rise && settled && &stable_q)
        waiting <= 1'b0;

      // WAIT DISTANCE
      east_heard <= east_wait_in;
      west_heard <= west_wait_in;
      east_middle <= east_heard;
      west_middle <= west_heard;
      wait_copy <= waiting;
      wait_down <= waiting && down;
      if (!wait_copy) begin
        east_next <= '0;
        west_next <= '0;
      end else if (wait_down) begin
        east_next <= 3'd1;
        west_next <= 3'd1;
      end else begin
        east_next <= passed_on(west_middle);
        west_next <= passed_on(east_middle);
      end
      east_wait_out <= east_next;
      west_wait_out <= west_next;
    end
  end

endmodule
