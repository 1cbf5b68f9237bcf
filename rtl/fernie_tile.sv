// One router tile of the bypass ring segment.
module fernie_tile
  import fernie_pkg::*;
(
    // CLOCK, RESET AND SCAN
    input  logic                          clk,
    input  logic                          rst_n,            // synchronous, from the segment's reset pipeline
    input  logic                          scan_en,
    input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
    output logic [TILE_SCAN_CHAINS-1:0]   scan_out,

    // STRAPS AND CONFIGURATION
    input  logic [2:0]                    tile_index,
    input  logic [ID_WIDTH-1:0]           segment_base,
    input  logic [ID_WIDTH-1:0]           ring_last_id,
    input  logic [LINK_COUNT-1:0]         dead_mask,        // far end of each link port marked dead
    input  logic                          inject_enable,
    input  logic                          relearn,          // tables follow advertisements while set

    // STATUS AND EVENTS
    output logic                          status_idle,
    output logic                          status_routes_stable,
    output logic [PORT_COUNT-1:0]         event_flit,       // one flit left on each output port
    output logic                          event_drop,

    // RING EAST
    output logic                          ring_east_out_valid,
    output logic                          ring_east_out_vc,
    output logic [DATA_WIDTH-1:0]         ring_east_out_data,
    output logic [SIDE_WIDTH-1:0]         ring_east_out_side,
    output logic [ADV_WIDTH-1:0]          ring_east_out_adv,
    output logic                          ring_east_out_alive,
    input  logic [VC_COUNT-1:0]           ring_east_out_credit,
    input  logic                          ring_east_out_receiver_alive,
    input  logic                          ring_east_in_valid,
    input  logic                          ring_east_in_vc,
    input  logic [DATA_WIDTH-1:0]         ring_east_in_data,
    input  logic [SIDE_WIDTH-1:0]         ring_east_in_side,
    input  logic [ADV_WIDTH-1:0]          ring_east_in_adv,
    input  logic                          ring_east_in_alive,
    output logic [VC_COUNT-1:0]           ring_east_in_credit,
    output logic                          ring_east_in_receiver_alive,

    // RING WEST
    output logic                          ring_west_out_valid,
    output logic                          ring_west_out_vc,
    output logic [DATA_WIDTH-1:0]         ring_west_out_data,
    output logic [SIDE_WIDTH-1:0]         ring_west_out_side,
    output logic [ADV_WIDTH-1:0]          ring_west_out_adv,
    output logic                          ring_west_out_alive,
    input  logic [VC_COUNT-1:0]           ring_west_out_credit,
    input  logic                          ring_west_out_receiver_alive,
    input  logic                          ring_west_in_valid,
    input  logic                          ring_west_in_vc,
    input  logic [DATA_WIDTH-1:0]         ring_west_in_data,
    input  logic [SIDE_WIDTH-1:0]         ring_west_in_side,
    input  logic [ADV_WIDTH-1:0]          ring_west_in_adv,
    input  logic                          ring_west_in_alive,
    output logic [VC_COUNT-1:0]           ring_west_in_credit,
    output logic                          ring_west_in_receiver_alive,

    // EXPRESS EAST
    output logic                          express_east_out_valid,
    output logic                          express_east_out_vc,
    output logic [DATA_WIDTH-1:0]         express_east_out_data,
    output logic [SIDE_WIDTH-1:0]         express_east_out_side,
    output logic [ADV_WIDTH-1:0]          express_east_out_adv,
    output logic                          express_east_out_alive,
    input  logic [VC_COUNT-1:0]           express_east_out_credit,
    input  logic                          express_east_out_receiver_alive,
    input  logic                          express_east_in_valid,
    input  logic                          express_east_in_vc,
    input  logic [DATA_WIDTH-1:0]         express_east_in_data,
    input  logic [SIDE_WIDTH-1:0]         express_east_in_side,
    input  logic [ADV_WIDTH-1:0]          express_east_in_adv,
    input  logic                          express_east_in_alive,
    output logic [VC_COUNT-1:0]           express_east_in_credit,
    output logic                          express_east_in_receiver_alive,

    // EXPRESS WEST
    output logic                          express_west_out_valid,
    output logic                          express_west_out_vc,
    output logic [DATA_WIDTH-1:0]         express_west_out_data,
    output logic [SIDE_WIDTH-1:0]         express_west_out_side,
    output logic [ADV_WIDTH-1:0]          express_west_out_adv,
    output logic                          express_west_out_alive,
    input  logic [VC_COUNT-1:0]           express_west_out_credit,
    input  logic                          express_west_out_receiver_alive,
    input  logic                          express_west_in_valid,
    input  logic                          express_west_in_vc,
    input  logic [DATA_WIDTH-1:0]         express_west_in_data,
    input  logic [SIDE_WIDTH-1:0]         express_west_in_side,
    input  logic [ADV_WIDTH-1:0]          express_west_in_adv,
    input  logic                          express_west_in_alive,
    output logic [VC_COUNT-1:0]           express_west_in_credit,
    output logic                          express_west_in_receiver_alive,

    // LOCAL PORT
    input  logic                          local_in_valid,
    output logic                          local_in_ready,
    input  logic [DATA_WIDTH-1:0]         local_in_data,
    input  logic [SIDE_WIDTH-1:0]         local_in_side,
    output logic                          local_out_valid,
    input  logic                          local_out_ready,
    output logic [DATA_WIDTH-1:0]         local_out_data,
    output logic [SIDE_WIDTH-1:0]         local_out_side
);

  // RESET COPIES
  localparam int RESET_INPUT     = 0;    // five input ports
  localparam int RESET_OUTPUT    = 5;    // four link outputs
  localparam int RESET_LOCAL     = 9;
  localparam int RESET_ROUTE     = 10;
  localparam int RESET_ALLOCATOR = 11;
  localparam int RESET_COPIES    = 12;

  assign scan_out = '0;

  // LINK BUNDLES BY PORT NUMBER
  logic [LINK_COUNT-1:0]                  link_in_valid;
  logic [LINK_COUNT-1:0]                  link_in_vc;
  logic [LINK_COUNT-1:0][DATA_WIDTH-1:0]  link_in_data;
  logic [LINK_COUNT-1:0][SIDE_WIDTH-1:0]  link_in_side;
  logic [LINK_COUNT-1:0][ADV_WIDTH-1:0]   link_in_adv;
  logic [LINK_COUNT-1:0]                  link_in_alive;
  logic [LINK_COUNT-1:0][VC_COUNT-1:0]    link_in_credit;
  logic [LINK_COUNT-1:0]                  link_out_valid;
  logic [LINK_COUNT-1:0]                  link_out_vc;
  logic [LINK_COUNT-1:0][DATA_WIDTH-1:0]  link_out_data;
  logic [LINK_COUNT-1:0][SIDE_WIDTH-1:0]  link_out_side;
  logic [LINK_COUNT-1:0][VC_COUNT-1:0]    link_out_credit;
  logic [LINK_COUNT-1:0]                  link_out_receiver_alive;
  logic [LINK_COUNT-1:0]                  adv_valid;
  logic [ADV_WIDTH-2:0]                   adv_entry;
  logic                                   alive;
  logic [LINK_COUNT-1:0]                  link_alive;

  assign link_in_valid = {express_west_in_valid, express_east_in_valid, ring_west_in_valid, ring_east_in_valid};
  assign link_in_vc = {express_west_in_vc, express_east_in_vc, ring_west_in_vc, ring_east_in_vc};
  assign link_in_data = {express_west_in_data, express_east_in_data, ring_west_in_data, ring_east_in_data};
  assign link_in_side = {express_west_in_side, express_east_in_side, ring_west_in_side, ring_east_in_side};
  assign link_in_adv = {express_west_in_adv, express_east_in_adv, ring_west_in_adv, ring_east_in_adv};
  assign link_in_alive = {express_west_in_alive, express_east_in_alive, ring_west_in_alive, ring_east_in_alive};
  assign link_out_credit = {express_west_out_credit, express_east_out_credit, ring_west_out_credit, ring_east_out_credit};
  assign link_out_receiver_alive = {express_west_out_receiver_alive, express_east_out_receiver_alive,
                                    ring_west_out_receiver_alive, ring_east_out_receiver_alive};

  assign ring_east_out_valid = link_out_valid[PORT_RING_EAST];
  assign ring_east_out_vc = link_out_vc[PORT_RING_EAST];
  assign ring_east_out_data = link_out_data[PORT_RING_EAST];
  assign ring_east_out_side = link_out_side[PORT_RING_EAST];
  assign ring_east_out_adv = {adv_valid[PORT_RING_EAST], adv_entry};
  assign ring_east_out_alive = link_alive[PORT_RING_EAST];
  assign ring_east_in_credit = link_in_credit[PORT_RING_EAST];
  assign ring_east_in_receiver_alive = link_alive[PORT_RING_EAST];

  assign ring_west_out_valid = link_out_valid[PORT_RING_WEST];
  assign ring_west_out_vc = link_out_vc[PORT_RING_WEST];
  assign ring_west_out_data = link_out_data[PORT_RING_WEST];
  assign ring_west_out_side = link_out_side[PORT_RING_WEST];
  assign ring_west_out_adv = {adv_valid[PORT_RING_WEST], adv_entry};
  assign ring_west_out_alive = link_alive[PORT_RING_WEST];
  assign ring_west_in_credit = link_in_credit[PORT_RING_WEST];
  assign ring_west_in_receiver_alive = link_alive[PORT_RING_WEST];

  assign express_east_out_valid = link_out_valid[PORT_EXPRESS_EAST];
  assign express_east_out_vc = link_out_vc[PORT_EXPRESS_EAST];
  assign express_east_out_data = link_out_data[PORT_EXPRESS_EAST];
  assign express_east_out_side = link_out_side[PORT_EXPRESS_EAST];
  assign express_east_out_adv = {adv_valid[PORT_EXPRESS_EAST], adv_entry};
  assign express_east_out_alive = link_alive[PORT_EXPRESS_EAST];
  assign express_east_in_credit = link_in_credit[PORT_EXPRESS_EAST];
  assign express_east_in_receiver_alive = link_alive[PORT_EXPRESS_EAST];

  assign express_west_out_valid = link_out_valid[PORT_EXPRESS_WEST];
  assign express_west_out_vc = link_out_vc[PORT_EXPRESS_WEST];
  assign express_west_out_data = link_out_data[PORT_EXPRESS_WEST];
  assign express_west_out_side = link_out_side[PORT_EXPRESS_WEST];
  assign express_west_out_adv = {adv_valid[PORT_EXPRESS_WEST], adv_entry};
  assign express_west_out_alive = link_alive[PORT_EXPRESS_WEST];
  assign express_west_in_credit = link_in_credit[PORT_EXPRESS_WEST];
  assign express_west_in_receiver_alive = link_alive[PORT_EXPRESS_WEST];

  // TILE CONTROL
  logic [RESET_COPIES-1:0]             unit_reset_n;
  logic [ID_WIDTH-1:0]                 self_id;
  logic [LINK_COUNT-1:0][ID_WIDTH-1:0] far_id;
  logic [LINK_COUNT-1:0]               dead;
  logic                                inject_enabled;
  logic                                relearning;
  logic                                clear;
  logic                                routes_stable;
  logic                                datapath_empty;
  logic                                credits_home;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0] flit_dropped;
  logic [PORT_COUNT-1:0][FLIT_WIDTH-1:0] crossbar_out;
  logic [PORT_COUNT-1:0]               flit_sent;
  logic [PORT_COUNT-1:0]               output_wanted;

  always_comb begin
    for (int o = 0; o < PORT_COUNT; o++) begin
      flit_sent[o] = crossbar_out[o][FLIT_WIDTH-1];
    end
  end

  tile_control #(
      .RESET_COPIES(RESET_COPIES)
  ) u_control (
      .clk           (clk),
      .rst_n         (rst_n),
      .tile_index    (tile_index),
      .segment_base  (segment_base),
      .ring_last_id  (ring_last_id),
      .dead_mask     (dead_mask),
      .inject_enable (inject_enable),
      .relearn       (relearn),
      .self_id       (self_id),
      .far_id        (far_id),
      .dead          (dead),
      .inject_enabled(inject_enabled),
      .relearning    (relearning),
      .clear         (clear),
      .unit_reset_n  (unit_reset_n),
      .alive         (alive),
      .link_alive    (link_alive),
      .datapath_empty(datapath_empty),
      .credits_home  (credits_home),
      .flit_sent     (flit_sent),
      .flit_dropped  (flit_dropped),
      .status_idle   (status_idle),
      .event_flit    (event_flit),
      .event_drop    (event_drop)
  );

  assign status_routes_stable = routes_stable;

  // A link input arms and pays credits only once the table is frozen, so no flit enters
  // on routes that may still change.
  logic tables_frozen;

  assign tables_frozen = routes_stable & ~relearning;

  // ROUTE UNIT
  logic [PORT_COUNT-1:0][ID_WIDTH-1:0]   lookup_dest;
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] lookup_route;

  route_unit u_route (
      .clk          (clk),
      .reset_n      (unit_reset_n[RESET_ROUTE]),
      .clear        (clear),
      .self_id      (self_id),
      .dead         (dead),
      .relearn      (relearning),
      .adv_in       (link_in_adv),
      .sender_alive (link_in_alive),
      .adv_valid    (adv_valid),
      .adv_entry    (adv_entry),
      .lookup_dest  (lookup_dest),
      .lookup_route (lookup_route),
      .routes_stable(routes_stable)
  );

  // LOCAL PORT
  logic                  inject_valid;
  logic [DATA_WIDTH-1:0] inject_data;
  logic [SIDE_WIDTH-1:0] inject_side;
  logic                  inject_taken;
  logic                  eject_room;
  logic                  local_empty;

  local_port u_local (
      .clk            (clk),
      .reset_n        (unit_reset_n[RESET_LOCAL]),
      .scan_en        (scan_en),
      .tile_ready     (alive & routes_stable & inject_enabled),
      .local_in_valid (local_in_valid),
      .local_in_ready (local_in_ready),
      .local_in_data  (local_in_data),
      .local_in_side  (local_in_side),
      .local_out_valid(local_out_valid),
      .local_out_ready(local_out_ready),
      .local_out_data (local_out_data),
      .local_out_side (local_out_side),
      .inject_valid   (inject_valid),
      .inject_data    (inject_data),
      .inject_side    (inject_side),
      .inject_taken   (inject_taken),
      .eject_flit     (crossbar_out[PORT_LOCAL]),
      .eject_wanted   (output_wanted[PORT_LOCAL]),
      .eject_room     (eject_room),
      .empty          (local_empty)
  );

  // INPUT PORTS
  logic [PORT_COUNT-1:0]                               input_empty;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0][PORT_COUNT-1:0] head_route;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0][LINK_COUNT-1:0] head_link_vc;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0]                 vc_pick;
  logic [PORT_COUNT-1:0][VC_COUNT-1:0]                 vc_grant;
  logic [PORT_COUNT-1:0][FLIT_WIDTH-1:0]               head_flit;
  logic [LINK_COUNT-1:0]                               link_accept;

  for (genvar p = 0; p < LINK_COUNT; p++) begin : g_link_input
    input_port #(
        .LOCAL(1'b0)
    ) u_input (
        .clk          (clk),
        .reset_n      (unit_reset_n[RESET_INPUT+p]),
        .scan_en      (scan_en),
        .alive        (link_alive[p]),
        .dead         (dead[p]),
        .routes_stable(tables_frozen),
        .far_id       (far_id),
        .in_valid     (link_in_valid[p]),
        .in_vc        (link_in_vc[p]),
        .in_data      (link_in_data[p]),
        .in_side      (link_in_side[p]),
        .in_alive     (link_in_alive[p]),
        .in_accept    (link_accept[p]),
        .credit_out   (link_in_credit[p]),
        .dropped      (flit_dropped[p]),
        .lookup_dest  (lookup_dest[p]),
        .lookup_route (lookup_route[p]),
        .head_route   (head_route[p]),
        .head_link_vc (head_link_vc[p]),
        .vc_pick      (vc_pick[p]),
        .vc_grant     (vc_grant[p]),
        .head_flit    (head_flit[p]),
        .empty        (input_empty[p])
    );
  end

  logic [VC_COUNT-1:0] local_credit;

  input_port #(
      .LOCAL(1'b1)
  ) u_local_input (
      .clk          (clk),
      .reset_n      (unit_reset_n[RESET_INPUT+PORT_LOCAL]),
      .scan_en      (scan_en),
      .alive        (alive),
      .dead         (1'b0),
      .routes_stable(routes_stable),
      .far_id       (far_id),
      .in_valid     (inject_valid),
      .in_vc        (1'b0),
      .in_data      (inject_data),
      .in_side      (inject_side),
      .in_alive     (1'b1),
      .in_accept    (inject_taken),
      .credit_out   (local_credit),
      .dropped      (flit_dropped[PORT_LOCAL]),
      .lookup_dest  (lookup_dest[PORT_LOCAL]),
      .lookup_route (lookup_route[PORT_LOCAL]),
      .head_route   (head_route[PORT_LOCAL]),
      .head_link_vc (head_link_vc[PORT_LOCAL]),
      .vc_pick      (vc_pick[PORT_LOCAL]),
      .vc_grant     (vc_grant[PORT_LOCAL]),
      .head_flit    (head_flit[PORT_LOCAL]),
      .empty        (input_empty[PORT_LOCAL])
  );

  // SWITCH ALLOCATION AND CROSSBAR
  logic [PORT_COUNT-1:0][VC_COUNT-1:0]   output_ready;
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] output_grant;
  logic [LINK_COUNT-1:0][VC_COUNT-1:0]   link_ready;

  assign output_ready = {{VC_COUNT{eject_room}}, link_ready};

  switch_allocator u_allocator (
      .clk         (clk),
      .reset_n     (unit_reset_n[RESET_ALLOCATOR]),
      .head_route   (head_route),
      .head_link_vc (head_link_vc),
      .output_ready (output_ready),
      .vc_pick      (vc_pick),
      .vc_grant     (vc_grant),
      .output_grant (output_grant),
      .output_wanted(output_wanted)
  );

  crossbar u_crossbar (
      .flit_in (head_flit),
      .select  (output_grant),
      .flit_out(crossbar_out)
  );

  // OUTPUT PORTS
  logic [LINK_COUNT-1:0] link_home;

  for (genvar p = 0; p < LINK_COUNT; p++) begin : g_link_output
    output_port u_output (
        .clk           (clk),
        .reset_n       (unit_reset_n[RESET_OUTPUT+p]),
        .scan_en       (scan_en),
        .alive         (link_alive[p]),
        .dead          (dead[p]),
        .flit_in       (crossbar_out[p]),
        .flit_wanted   (output_wanted[p]),
        .credit_in     (link_out_credit[p]),
        .receiver_alive(link_out_receiver_alive[p]),
        .out_valid     (link_out_valid[p]),
        .out_vc        (link_out_vc[p]),
        .out_data      (link_out_data[p]),
        .out_side      (link_out_side[p]),
        .ready         (link_ready[p]),
        .credits_home  (link_home[p])
    );
  end

  // STATUS
  assign datapath_empty = (&input_empty) & local_empty & ~|link_out_valid;
  assign credits_home = &link_home;

endmodule
