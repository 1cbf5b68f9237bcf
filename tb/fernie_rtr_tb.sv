module fernie_rtr_tb;
  import fernie_pkg::*;
  import fernie_rtr_ref::*;

  // The segment under test holds routers 0 to 7 (segment A). Routers 8 to 15 are segment B,
  // routers 16 to 23 segment C, and 24 to 31 and 32 to 39 segments D and E, built from
  // behavioural routers. A run closes a ring of 8, 16, 24, 32 or 40 routers, and the bench routers
  // beyond its ring stay in reset.
  localparam int                  MAX_ROUTERS  = 40;
  localparam int                  FIRST_NODE   = TILE_COUNT;
  localparam int                  NODE_COUNT   = MAX_ROUTERS - TILE_COUNT;
  localparam int                  SEGMENT_SLOTS = MAX_ROUTERS / TILE_COUNT;   // segment A is slot 0

  // Arrays by ring place have a power-of-two size. With 24 entries the simulator guards each
  // indexed access through a copy, and a queue taken from an element through such a copy lost
  // the flits that a core had just queued.
  localparam int                  ROUTER_SLOTS = 64;
  localparam int                  APB_TIMEOUT  = 4000;       // pclk cycles
  localparam int                  APB_BOUND    = 16;         // wait states of an access in normal operation
  localparam int                  STABLE_TIMEOUT = 40000;    // clk cycles
  localparam int                  SETTLE_CYCLES = 16;        // outputs before the first resets act are not judged
  localparam int                  CARRY_FLITS   = 65560;     // events that take a counter past its lower 16 bits
  localparam int                  CARRY_TIMEOUT = 80000;     // clk cycles

  localparam int GEN_OFF     = 0;
  localparam int GEN_FIXED   = 1;
  localparam int GEN_RANDOM  = 2;
  localparam int GEN_PATTERN = 3;
  localparam int GEN_DRAIN   = 4;

  // Sequences of the drain run. With tables that thaw when injection is disabled, the first two
  // send flits for router 8 round through segment C and back, the third drops flits on the way
  // and the fourth loses flits in segment B.
  localparam int DRAIN_SEEDS [4] = '{588, 135, 120, 403};
  localparam int DRAIN_IDLE_BOUND = 12000;   // clk cycles from the end of the neighbour's reset

  // Sequences of the overlap run, the first with the east neighbour reset first and the second
  // with the west one. Tables that freeze while the neighbour segment is down keep their routes
  // to it through the other neighbour, and its flits circle through segment A.
  localparam int OVERLAP_SEEDS [2] = '{317, 842};
  localparam int OVERLAP_HOLD = STABLE_CYCLES + 2000;         // clk cycles from the fetch, plus 100 to 2000, to the neighbour's release
  localparam int OVERLAP_DELIVERY_BOUND = 12000;              // clk cycles from the neighbour's release
  localparam int OVERLAP_IDLE_BOUND = 1000;                   // clk cycles from the last delivery

  // Sequences of the far run, the first with A's west neighbour X reset while the segment beyond
  // it is down, the second mirrored. Tables that freeze while X still waits take their routes to
  // the absent segment from A's other, frozen neighbour, and its flits circle through A.
  localparam int FAR_SEEDS [2] = '{205, 611};
  localparam int FAR_DELIVERY_BOUND = 12000;                  // clk cycles from the far segment's release
  localparam int FAR_IDLE_BOUND = 1000;                       // clk cycles from the last delivery
  localparam int FAR_SWEEP_CYCLES = 12;                       // clk cycles of each forced wait distance

  // Sequences of the change run, the first with segment A's reset early after the other segments'
  // FAULT_MAP writes and the second late. A segment that holds no flit must take its FAULT_MAP
  // write once its tiles have left their quiet window. The bound adds the integration notes'
  // estimate of stable routes after a fault-map write (8,200 cycles), which covers A's own relearn
  // and freeze after its reset, so a write refused after it is refused for good. Neighbours that
  // relearn pay A no credit, so a guard that waits for those credits never takes the write.
  localparam int CHANGE_SEEDS [2] = '{258, 673};
  localparam int CHANGE_RETRY_CYCLES = 500;                   // clk cycles from one FAULT_MAP write to the next
  localparam int CHANGE_TAKE_BOUND = QUIET_CYCLES + 8200;     // clk cycles from STATUS reading CLK_RESET 0

  // The link flags and the wait pass a register each, and local_in_ready follows inject_enable
  // two cycles later, so the wait can end a few cycles after STABLE_CYCLES from a link's rise.
  localparam int LINK_WAIT_DELAY = 8;                         // clk cycles from an edge alive rise

  // Segment A's wait is judged with a margin on STABLE_CYCLES, under up to four maps that its clk
  // side may hold, and from RESET_SETTLE cycles after rst_n rises.
  localparam int WAIT_MARGIN = 16;
  localparam int MAP_VARIANTS = 4;
  localparam int RESET_SETTLE = 10;

  // rst_n pulses of the pulse run, each with its phase after a rising clk edge
  localparam int PULSE_COUNT = 6;
  localparam int PULSE_WIDTHS_PS [PULSE_COUNT]  = '{150, 190, 260, 340, 430, 520};
  localparam int PULSE_OFFSETS_PS [PULSE_COUNT] = '{560, 60, 300, 700, 120, 440};

  typedef struct {
    logic [DATA_WIDTH-1:0] data;
    logic [SIDE_WIDTH-1:0] side;
  } flit_t;

  typedef struct {
    int                      source;            // the router that injected it
    logic [ID_WIDTH-1:0]     src;
    logic [ID_WIDTH-1:0]     dest;
    logic [DATA_WIDTH-1:0]   data;
    logic [SIDE_WIDTH-1:0]   side;
    int unsigned             flow_index;
    bit                      expect_drop;
    bit                      may_lose;
    logic [ROUTER_SLOTS-1:0] visited;           // by ring place
    int                      outside_hops;
    longint                  injected_at;
    int                      at;                // the router where it was last seen arriving
    int                      heading;           // the router that it left toward, -1 once it arrives
  } record_t;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic segment_rst_n [SEGMENT_SLOTS];          // behavioural segments by slot
  logic rst_n_request = 1'b0;                  // the run's wishes, applied by module processes below
  logic presetn_request = 1'b0;
  logic segment_request [SEGMENT_SLOTS] = '{default: 1'b0};
  logic rst_n_seen = 1'b0;
  logic presetn_seen = 1'b0;
  int   short_pulse_requests = 0;
  int   short_pulses_done = 0;
  int   pulse_requests = 0;                    // rst_n pulses shorter than a clk period
  int   pulses_done = 0;
  int   pulse_offset_ps;                       // from a rising clk edge to the fall of rst_n
  int   pulse_width_ps;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  // pclk starts with an odd offset so that the two clocks keep no fixed phase.
  initial begin
    #(1.37ns);
    forever #(5ns) pclk = ~pclk;
  end

  // scan_clk stops low on request, so that scan mode can be entered with both trees still.
  logic scan_clk_stop = 1'b0;
  logic scan_mode_request = 1'b0;

  initial forever begin
    #(5ns);
    if (!scan_clk_stop || scan_clk)
      scan_clk = ~scan_clk;
  end

  // APB
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;

  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [3:0]  strobe;
    int          release_first;                 // RELEASE_NONE, RELEASE_PRESETN or RELEASE_RST_N
  } apb_request_t;

  localparam int RELEASE_NONE    = 0;
  localparam int RELEASE_PRESETN = 1;
  localparam int RELEASE_RST_N   = 2;

  apb_request_t apb_request;
  int          apb_requests = 0;
  int          apb_served = 0;
  logic [31:0] apb_result_data;
  logic        apb_result_error;
  int          apb_result_waits;
  logic        apb_stuck = 1'b0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // LINK FABRIC
  link_forward_t dut_forward [TILE_COUNT][LINK_COUNT];      // DUT outputs, per tile and out port
  link_reverse_t dut_reverse [TILE_COUNT][LINK_COUNT];      // DUT reverse outputs, per tile and in port
  link_forward_t pin_forward [TILE_COUNT][LINK_COUNT];      // DUT forward inputs, changed at falling edges
  link_reverse_t pin_reverse [TILE_COUNT][LINK_COUNT];
  wire link_forward_t forward_source [ROUTER_SLOTS][LINK_COUNT];  // by sender and its out port
  wire link_reverse_t reverse_source [ROUTER_SLOTS][LINK_COUNT];  // by receiver and its in port
  link_forward_t      forward_sink [ROUTER_SLOTS][LINK_COUNT];    // by receiver and its in port
  link_reverse_t      reverse_sink [ROUTER_SLOTS][LINK_COUNT];    // by sender and its out port
  link_forward_t      stage_forward [ROUTER_SLOTS][LINK_COUNT];   // by sender and its out port
  link_reverse_t      stage_reverse [ROUTER_SLOTS][LINK_COUNT];

  // RING SIZE OF THE RUN
  int                  ring_routers = 16;
  logic [ID_WIDTH-1:0] ring_last = 6'd15;

`define FERNIE_EDGE_PORT(name, tile, port) \
  logic                  name``_out_valid; \
  logic                  name``_out_vc; \
  logic [DATA_WIDTH-1:0] name``_out_data; \
  logic [SIDE_WIDTH-1:0] name``_out_side; \
  logic [ADV_WIDTH-1:0]  name``_out_adv; \
  logic                  name``_out_alive; \
  logic [VC_COUNT-1:0]   name``_out_credit; \
  logic                  name``_out_receiver_alive; \
  logic                  name``_in_valid; \
  logic                  name``_in_vc; \
  logic [DATA_WIDTH-1:0] name``_in_data; \
  logic [SIDE_WIDTH-1:0] name``_in_side; \
  logic [ADV_WIDTH-1:0]  name``_in_adv; \
  logic                  name``_in_alive; \
  logic [VC_COUNT-1:0]   name``_in_credit; \
  logic                  name``_in_receiver_alive; \
  assign dut_forward[tile][port] = {name``_out_valid, name``_out_vc, name``_out_data, name``_out_side, \
                                    name``_out_adv, name``_out_alive}; \
  assign dut_reverse[tile][port] = {name``_in_credit, name``_in_receiver_alive}; \
  assign {name``_in_valid, name``_in_vc, name``_in_data, name``_in_side, name``_in_adv, name``_in_alive} = \
         pin_forward[tile][port]; \
  assign {name``_out_credit, name``_out_receiver_alive} = pin_reverse[tile][port];

  `FERNIE_EDGE_PORT(west_ring, 0, PORT_RING_WEST)
  `FERNIE_EDGE_PORT(west_express0, 0, PORT_EXPRESS_WEST)
  `FERNIE_EDGE_PORT(west_express1, 1, PORT_EXPRESS_WEST)
  `FERNIE_EDGE_PORT(east_ring, 7, PORT_RING_EAST)
  `FERNIE_EDGE_PORT(east_express6, 6, PORT_EXPRESS_EAST)
  `FERNIE_EDGE_PORT(east_express7, 7, PORT_EXPRESS_EAST)

  // LOCAL PORTS
  logic                  pin_in_valid [TILE_COUNT];
  logic [DATA_WIDTH-1:0] pin_in_data [TILE_COUNT];
  logic [SIDE_WIDTH-1:0] pin_in_side [TILE_COUNT];
  logic                  pin_out_ready [TILE_COUNT];
  logic                  tile_in_ready [TILE_COUNT];
  logic                  tile_out_valid [TILE_COUNT];
  logic [DATA_WIDTH-1:0] tile_out_data [TILE_COUNT];
  logic [SIDE_WIDTH-1:0] tile_out_side [TILE_COUNT];

`define FERNIE_LOCAL_PORT(k) \
  logic                  local``k``_in_valid; \
  logic                  local``k``_in_ready; \
  logic [DATA_WIDTH-1:0] local``k``_in_data; \
  logic [SIDE_WIDTH-1:0] local``k``_in_side; \
  logic                  local``k``_out_valid; \
  logic                  local``k``_out_ready; \
  logic [DATA_WIDTH-1:0] local``k``_out_data; \
  logic [SIDE_WIDTH-1:0] local``k``_out_side; \
  assign local``k``_in_valid = pin_in_valid[k]; \
  assign local``k``_in_data = pin_in_data[k]; \
  assign local``k``_in_side = pin_in_side[k]; \
  assign local``k``_out_ready = pin_out_ready[k]; \
  assign tile_in_ready[k] = local``k``_in_ready; \
  assign tile_out_valid[k] = local``k``_out_valid; \
  assign tile_out_data[k] = local``k``_out_data; \
  assign tile_out_side[k] = local``k``_out_side;

  `FERNIE_LOCAL_PORT(0)
  `FERNIE_LOCAL_PORT(1)
  `FERNIE_LOCAL_PORT(2)
  `FERNIE_LOCAL_PORT(3)
  `FERNIE_LOCAL_PORT(4)
  `FERNIE_LOCAL_PORT(5)
  `FERNIE_LOCAL_PORT(6)
  `FERNIE_LOCAL_PORT(7)

  // WAIT PORTS
  logic [2:0] east_wait_out;
  logic [2:0] east_wait_in = '0;
  logic [2:0] west_wait_out;
  logic [2:0] west_wait_in = '0;

  fernie_rtr dut (.*);

  // SEGMENTS B TO E
  logic [ID_WIDTH-1:0]                          node_id [NODE_COUNT];
  logic [LINK_COUNT-1:0]                        node_dead_mask [NODE_COUNT];
  logic                                         node_rst_n [NODE_COUNT];
  logic                                         node_held [NODE_COUNT];
  logic                                         node_defective [NODE_COUNT];
  logic                                         node_enable [NODE_COUNT];
  logic                                         node_relearn [NODE_COUNT];
  longint                                       node_hold_until [NODE_COUNT];   // slow receiver up to this cycle
  logic                                         node_release [NODE_COUNT];
  logic [LINK_COUNT-1:0]                        node_mask_pin [NODE_COUNT];
  logic                                         node_enable_pin [NODE_COUNT];
  logic                                         node_relearn_pin [NODE_COUNT];
  logic                                         node_hold_pin [NODE_COUNT];
  logic                                         node_defective_pin [NODE_COUNT];
  link_forward_t [LINK_COUNT-1:0]               node_out_forward [NODE_COUNT];
  link_reverse_t [LINK_COUNT-1:0]               node_out_reverse [NODE_COUNT];
  link_forward_t [LINK_COUNT-1:0]               node_in_forward [NODE_COUNT];
  link_reverse_t [LINK_COUNT-1:0]               node_in_reverse [NODE_COUNT];
  logic                                         node_inject_ready [NODE_COUNT];
  logic                                         node_eject_valid [NODE_COUNT];
  logic [DATA_WIDTH-1:0]                        node_eject_data [NODE_COUNT];
  logic [SIDE_WIDTH-1:0]                        node_eject_side [NODE_COUNT];
  logic [PORT_COUNT-1:0][1:0]                   node_event_kind [NODE_COUNT];
  logic [PORT_COUNT-1:0]                        node_event_vc [NODE_COUNT];
  logic [PORT_COUNT-1:0][DATA_WIDTH-1:0]        node_event_data [NODE_COUNT];
  logic [PORT_COUNT-1:0][SIDE_WIDTH-1:0]        node_event_side [NODE_COUNT];
  logic                                         node_alive [NODE_COUNT];
  logic                                         node_stable [NODE_COUNT];
  logic                                         node_idle [NODE_COUNT];
  int                                           node_errors [NODE_COUNT];

  // CORES
  flit_t                 send_queue [ROUTER_SLOTS][$];
  flit_t                 head [ROUTER_SLOTS];
  logic                  head_pending [ROUTER_SLOTS];
  logic                  offer_valid [ROUTER_SLOTS];
  logic [DATA_WIDTH-1:0] offer_data [ROUTER_SLOTS];
  logic [SIDE_WIDTH-1:0] offer_side [ROUTER_SLOTS];
  logic                  out_ready_q [TILE_COUNT];
  logic                  core_ready [ROUTER_SLOTS];

  for (genvar node = 0; node < NODE_COUNT; node++) begin : segment_b
    assign node_id[node] = ID_WIDTH'(FIRST_NODE + node);
    assign core_ready[FIRST_NODE + node] = node_inject_ready[node];

    fernie_rtr_node u_node (
      .clk           (clk),
      .rst_n         (node_rst_n[node]),
      .self_id       (node_id[node]),
      .ring_last_id  (ring_last),
      .dead_mask     (node_mask_pin[node]),
      .inject_enable (node_enable_pin[node]),
      .relearn       (node_relearn_pin[node]),
      .credit_hold   (node_hold_pin[node]),
      .defective     (node_defective_pin[node]),
      .out_forward   (node_out_forward[node]),
      .out_reverse   (node_out_reverse[node]),
      .in_forward    (node_in_forward[node]),
      .in_reverse    (node_in_reverse[node]),
      .inject_valid  (offer_valid[FIRST_NODE + node]),
      .inject_data   (offer_data[FIRST_NODE + node]),
      .inject_side   (offer_side[FIRST_NODE + node]),
      .inject_ready  (node_inject_ready[node]),
      .eject_valid   (node_eject_valid[node]),
      .eject_data    (node_eject_data[node]),
      .eject_side    (node_eject_side[node]),
      .event_kind    (node_event_kind[node]),
      .event_vc      (node_event_vc[node]),
      .event_data    (node_event_data[node]),
      .event_side    (node_event_side[node]),
      .alive         (node_alive[node]),
      .routes_stable (node_stable[node]),
      .idle          (node_idle[node]),
      .error_count   (node_errors[node])
    );
  end

  for (genvar tile = 0; tile < TILE_COUNT; tile++) begin : tile_cores
    assign core_ready[tile] = tile_in_ready[tile];
  end

  // SEGMENT WAIT OF THE BEHAVIOURAL SEGMENTS
  // Each behavioural segment keeps the segment links wait of the interface specification, which
  // holds its routers' relearn input high and their inject_enable low. Slot 0 of the wait arrays is
  // segment A's own pair of outputs.
  logic                                  segment_relearn_pin [SEGMENT_SLOTS];
  logic [TILE_COUNT-1:0]                 segment_marked_pin [SEGMENT_SLOTS];
  logic [2:0]                            segment_east_in [SEGMENT_SLOTS];
  logic [2:0]                            segment_west_in [SEGMENT_SLOTS];
  wire  [2:0]                            segment_east_wait [SEGMENT_SLOTS];
  wire  [2:0]                            segment_west_wait [SEGMENT_SLOTS];
  wire                                   segment_waiting [SEGMENT_SLOTS];
  int                                    wait_forced_east = -1;   // a value driven on east_wait_in in place of segment B's
  int                                    wait_forced_west = -1;

  assign segment_east_wait[0] = east_wait_out;
  assign segment_west_wait[0] = west_wait_out;
  assign segment_waiting[0] = 1'b0;

  for (genvar segment = 1; segment < SEGMENT_SLOTS; segment++) begin : segment_waits
    localparam int FIRST = segment * TILE_COUNT - FIRST_NODE;
    logic [TILE_COUNT-1:0][LINK_COUNT-1:0] dead_mask;
    logic [TILE_COUNT-1:0][LINK_COUNT-1:0] link_alive;
    logic [TILE_COUNT-1:0]                 stable;

    for (genvar router = 0; router < TILE_COUNT; router++) begin : routers
      assign dead_mask[router] = node_mask_pin[FIRST + router];
      assign stable[router] = node_stable[FIRST + router];
      for (genvar port = 0; port < LINK_COUNT; port++) begin : ports
        assign link_alive[router][port] = node_in_forward[FIRST + router][port].alive;
      end
    end

    fernie_rtr_segment u_segment (
      .clk           (clk),
      .rst_n         (segment_rst_n[segment]),
      .relearn       (segment_relearn_pin[segment]),
      .marked        (segment_marked_pin[segment]),
      .dead_mask     (dead_mask),
      .link_alive    (link_alive),
      .routes_stable (stable),
      .east_wait_in  (segment_east_in[segment]),
      .west_wait_in  (segment_west_in[segment]),
      .east_wait_out (segment_east_wait[segment]),
      .west_wait_out (segment_west_wait[segment]),
      .waiting       (segment_waiting[segment])
    );
  end

  function automatic logic in_segment_a(input int router);
    return router >= 0 && router < TILE_COUNT;
  endfunction

  // A link port of a tile that faces another segment, or the segment's own other edge in a ring of 8.
  function automatic logic edge_port(input int tile, input int port);
    return tile + port_step(port) < 0 || tile + port_step(port) >= TILE_COUNT;
  endfunction

  function automatic int place_step(input int router, input int step);
    return (router + step + 2 * ring_routers) % ring_routers;
  endfunction

  function automatic logic link_staged(input int router, input int port);
    return (port == PORT_EXPRESS_EAST || port == PORT_EXPRESS_WEST)
           && !in_segment_a(place_step(router, port_step(port) / 2));
  endfunction

  function automatic logic segment_running(input int router);
    return segment_rst_n[router / TILE_COUNT];
  endfunction

  for (genvar router = 0; router < MAX_ROUTERS; router++) begin : links
    for (genvar port = 0; port < LINK_COUNT; port++) begin : ports
      if (router < TILE_COUNT) begin : segment_a_source
        assign forward_source[router][port] = dut_forward[router][port];
        assign reverse_source[router][port] = dut_reverse[router][port];
      end else begin : segment_b_source
        assign forward_source[router][port] = node_out_forward[router - FIRST_NODE][port];
        assign reverse_source[router][port] = node_in_reverse[router - FIRST_NODE][port];
      end
    end
  end

  // Links are wired by ring place at run time, so that rings of one, two and three segments share
  // the bench. An express link passing over a bench router gets the retiming stage of that router's
  // segment, reset with it. Every link source is a flop, so the wiring is worked out at the falling
  // edge, together with the design's inputs, and holds until the next.
  always @(posedge clk)
    for (int router = 0; router < MAX_ROUTERS; router++)
      for (int port = 0; port < LINK_COUNT; port++)
        if (!segment_running(place_step(router, port_step(port) / 2))) begin
          stage_forward[router][port] <= '0;
          stage_reverse[router][port] <= '0;
        end else begin
          stage_forward[router][port] <= forward_source[router][port];
          stage_reverse[router][port] <= reverse_source[place_step(router, port_step(port))][partner_port(port)];
        end

  for (genvar node = 0; node < NODE_COUNT; node++) begin : node_inputs
    for (genvar port = 0; port < LINK_COUNT; port++) begin : ports
      assign node_in_forward[node][port] = forward_sink[FIRST_NODE + node][port];
      assign node_out_reverse[node][port] = reverse_sink[FIRST_NODE + node][port];
    end
  end

  // DUT INPUTS
  // Every input of the design changes at a falling edge, half a cycle after the bench's own flops,
  // so that no clock gate inside the design can see a bench change in the cycle that made it.
  always @(negedge clk) begin
    for (int router = 0; router < MAX_ROUTERS; router++)
      for (int port = 0; port < LINK_COUNT; port++) begin
        automatic int far_router = place_step(router, port_step(port));
        automatic int far_port = partner_port(port);
        if (router >= ring_routers || in_segment_a(router) && !edge_port(router, port)) begin
          forward_sink[router][port] = '0;
          reverse_sink[router][port] = '0;
        end else if (link_staged(router, port)) begin
          forward_sink[router][port] = stage_forward[far_router][far_port];
          reverse_sink[router][port] = stage_reverse[router][port];
        end else begin
          forward_sink[router][port] = forward_source[far_router][far_port];
          reverse_sink[router][port] = reverse_source[far_router][far_port];
        end
      end
    // Segment A abuts segment B to its east and the last segment of the ring to its west, and
    // itself in a ring of 8.
    for (int segment = 0; segment < SEGMENT_SLOTS; segment++) begin
      automatic int count = ring_routers / TILE_COUNT;
      automatic int east = (segment + 1) % count;
      automatic int west = (segment + count - 1) % count;
      if (segment >= count) begin
        segment_east_in[segment] <= '0;
        segment_west_in[segment] <= '0;
      end else if (segment == 0) begin
        east_wait_in <= wait_forced_east >= 0 ? 3'(wait_forced_east) : segment_west_wait[east];
        west_wait_in <= wait_forced_west >= 0 ? 3'(wait_forced_west) : segment_east_wait[west];
      end else begin
        segment_east_in[segment] <= segment_west_wait[east];
        segment_west_in[segment] <= segment_east_wait[west];
      end
    end
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      for (int port = 0; port < LINK_COUNT; port++) begin
        pin_forward[tile][port] <= forward_sink[tile][port];
        pin_reverse[tile][port] <= reverse_sink[tile][port];
      end
      pin_in_valid[tile] <= offer_valid[tile];
      pin_in_data[tile] <= offer_data[tile];
      pin_in_side[tile] <= offer_side[tile];
      pin_out_ready[tile] <= out_ready_q[tile];
    end
  end

  // RESET AND CONTROL PINS
  // A write from class code does not always wake the combinational logic that reads it in this
  // simulator, so the run only posts requests and these module processes drive every pin.
  always @(negedge clk) begin
    if (rst_n_request != rst_n_seen) begin
      rst_n = rst_n_request;
      rst_n_seen = rst_n_request;
    end
    if (presetn_request != presetn_seen) begin
      presetn = presetn_request;
      presetn_seen = presetn_request;
    end
    segment_rst_n[0] = 1'b1;
    for (int segment = 1; segment < SEGMENT_SLOTS; segment++) begin
      segment_rst_n[segment] = segment_request[segment] && segment * TILE_COUNT < ring_routers;
      segment_relearn_pin[segment] = node_relearn[segment * TILE_COUNT - FIRST_NODE];
      for (int router = 0; router < TILE_COUNT; router++)
        segment_marked_pin[segment][router] = dead_set[segment * TILE_COUNT + router];
    end
    // scan_mode moves only while clk, pclk and scan_clk are low, so neither tree sees an edge
    if (scan_mode_request != scan_mode && !pclk && !scan_clk)
      scan_mode = scan_mode_request;
    for (int node = 0; node < NODE_COUNT; node++) begin
      node_rst_n[node] = segment_request[(FIRST_NODE + node) / TILE_COUNT] && node_release[node]
                         && !node_held[node] && FIRST_NODE + node < ring_routers;
      node_mask_pin[node] = node_dead_mask[node];
      node_enable_pin[node] = node_enable[node] && !segment_waiting[(FIRST_NODE + node) / TILE_COUNT];
      node_relearn_pin[node] = node_relearn[node] || segment_waiting[(FIRST_NODE + node) / TILE_COUNT];
      node_hold_pin[node] = cycle < node_hold_until[node];
      node_defective_pin[node] = node_defective[node];
    end
  end

  // A 1 ns rst_n pulse that spans a rising edge of clk.
  initial forever begin
    @(negedge clk);
    if (short_pulse_requests != short_pulses_done) begin
      @(posedge clk);
      #(period_ns * 0.8 * 1ns);
      rst_n = 1'b0;
      #(1ns);
      rst_n = 1'b1;
      short_pulses_done++;
    end
  end

  // A pulse of pulse_width_ps that starts pulse_offset_ps after a rising edge of clk. Its width
  // and phase are free, so it need not span an edge.
  initial forever begin
    @(negedge clk);
    if (pulse_requests != pulses_done) begin
      @(posedge clk);
      #(pulse_offset_ps * 1ps);
      rst_n = 1'b0;
      #(pulse_width_ps * 1ps);
      rst_n = 1'b1;
      pulses_done++;
    end
  end

  // A clk reset that meets a handshake: rst_n falls cut_offset_ps after the setup cycle of the
  // next APB access begins, or after presetn rises when cut_after_presetn is set, and stays low
  // for cut_width_ps.
  int   cut_requests = 0;
  int   cuts_done = 0;
  int   cut_offset_ps;
  int   cut_width_ps;
  logic cut_after_presetn = 1'b0;
  event apb_setup_started;

  initial forever begin
    @(negedge clk);
    if (cut_requests != cuts_done) begin
      if (cut_after_presetn)
        @(posedge presetn);
      else
        @(apb_setup_started);
      #(cut_offset_ps * 1ps);
      rst_n = 1'b0;
      #(cut_width_ps * 1ps);
      rst_n = 1'b1;
      cuts_done++;
    end
  end

  // APB master. Each request is served from the next falling pclk edge; a requested reset
  // release happens at that edge, so that the setup cycle is the first cycle after it.
  initial forever begin
    @(negedge pclk);
    if (apb_requests != apb_served) begin
      if (apb_request.release_first == RELEASE_PRESETN)
        presetn = 1'b1;
      if (apb_request.release_first == RELEASE_RST_N)
        rst_n = 1'b1;
      -> apb_setup_started;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request.write;
      apb_paddr = apb_request.addr;
      apb_pwdata = apb_request.write ? apb_request.wdata : $urandom;
      apb_pstrb = apb_request.write ? apb_request.strobe : 4'b0000;
      apb_pprot = 3'($urandom);
      @(negedge pclk);
      apb_penable = 1'b1;
      apb_result_waits = -1;
      do begin
        @(negedge pclk);
        apb_result_waits++;
        if (apb_result_waits > APB_TIMEOUT)
          apb_stuck = 1'b1;
      end while (!apb_sampled_done && !apb_stuck);
      apb_result_data = apb_sampled_data;
      apb_result_error = apb_sampled_error;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_served++;
    end
  end

  int tile_far_router [TILE_COUNT][LINK_COUNT];

  // BENCH STATE
  string           test_name;
  string           run_label;                   // the test, and the second test of a chain
  longint          cycle;
  int              errors;
  bit              finished;
  register_model   regs;
  router_set_t     dead_set;
  link_set_t       cut_set;                     // live links that one segment's fault map masks
  distance_table_t distance;
  logic [FAULT_MAP_WIDTH-1:0] dut_map;
  logic            dut_enabled;                 // the clk side's INJECT_ENABLE as the bench knows it
  longint          dut_enable_changed_at;
  logic            adv_check;                   // the design's tables are frozen and converged
  logic            mask_check;                  // the design's dead masks equal dut_map
  logic            cut_check;                   // cut_set has held since the routes were last stable
  logic [ID_WIDTH-1:0] segment_a_base;          // router id of tile 0, as SEGMENT_BASE
  logic            loss_window;
  router_set_t     lossy_routers;               // a flit sent toward these routers may be lost
  longint          drop_anywhere;               // flits of reachable destinations dropped on the way
  logic            alive_watch;                 // the edge alive outputs are held to the reset rule
  longint          rst_fall_cycle;
  longint          rst_rise_cycle;
  logic            apb_bound_check;
  longint          link_rise_at [TILE_COUNT][LINK_COUNT];   // last rise of each edge link of segment A
  logic            link_up_before [TILE_COUNT][LINK_COUNT];
  logic [TILE_COUNT-1:0][LINK_COUNT-1:0] ever_unmasked;

  record_t         outstanding [int unsigned];
  int unsigned     next_number;
  int unsigned     flow_next [ROUTER_SLOTS * ROUTER_COUNT * ROUTER_COUNT];
  longint          flow_last [ROUTER_SLOTS * ROUTER_COUNT * ROUTER_COUNT];
  longint          pending_deliveries;
  longint          injected_count [ROUTER_SLOTS];
  longint          delivered_count [ROUTER_SLOTS];
  longint          departures [ROUTER_SLOTS][LINK_COUNT];
  longint          lost_count;
  longint          delivered_total;
  longint          dropped_count;
  longint          first_delivery_latency [ROUTER_SLOTS];

  longint          expected_local [TILE_COUNT];
  longint          expected_drop [TILE_COUNT];
  longint          expected_link_sum;
  longint          link_sum_bound;
  longint          tile_link_floor [TILE_COUNT];
  longint          edge_exits [TILE_COUNT][LINK_COUNT];
  longint          edge_out_vc [TILE_COUNT][LINK_COUNT][VC_COUNT];   // flits at the edge pins, by tile port and VC
  longint          edge_in_vc [TILE_COUNT][LINK_COUNT][VC_COUNT];
  longint          edge_credit_out [TILE_COUNT][LINK_COUNT][VC_COUNT];  // credits paid by a tile on its input
  longint          edge_credit_in [TILE_COUNT][LINK_COUNT][VC_COUNT];   // credits returned to a tile's output
  bit              counters_exact;

  longint          adv_last_cycle [TILE_COUNT][LINK_COUNT];
  logic [ID_WIDTH-1:0] adv_last_index [TILE_COUNT][LINK_COUNT];

  int              gen_mode [ROUTER_SLOTS];
  int              gen_rate [ROUTER_SLOTS];           // permille of cycles that make a flit
  logic [ID_WIDTH-1:0] gen_dest [ROUTER_SLOTS];
  int              gen_queue_limit [ROUTER_SLOTS];
  logic            gen_invert [ROUTER_SLOTS];
  logic            gen_mixed_src [ROUTER_SLOTS];      // fixed streams alternate src between the own id and its pair
  logic            gen_pair_next [ROUTER_SLOTS];
  int              gen_far_permille;                 // random traffic: share of destinations beyond the ring
  int              offer_permille;                   // cycles in which a core offers its head flit
  int              out_ready_permille;               // cycles in which a core of segment A takes a flit
  int              pattern_offset [20];              // virus destinations by cycle, 0 for no flit
  logic            map_written;                      // set by a FAULT_MAP write that runs beside the run
  logic [31:0]     last_status;

  // WAIT STATE OF SEGMENT A AS THE BENCH KNOWS IT
  logic            wait_sure;                   // segment A waits for certain
  logic            wait_frozen;                 // its wait has ended since the last reset or relearn state
  logic            wait_lost;                   // an output was wrong, and the state is unknown until a reset or relearn
  logic            relearn_known;               // a guarded write was taken and no CONTROL write has started since
  logic            relearn_maybe;               // a guarded write has started and no CONTROL write has completed since
  logic            config_write_busy;           // a write of CONTROL, FAULT_MAP, SEGMENT_BASE or RING_LAST_ID
  longint          config_write_done_at;
  logic            map_write_busy;
  longint          map_write_done_at;
  logic            map_fetched;                 // the clk side holds wait_map, not the reset value
  logic [FAULT_MAP_WIDTH-1:0] wait_map;         // the clk side's FAULT_MAP
  logic [FAULT_MAP_WIDTH-1:0] map_before;
  logic [FAULT_MAP_WIDTH-1:0] map_candidate;
  longint          wait_event_at;               // last cycle that restarts segment A's settling as the bench sees it
  longint          wait_heard_last;             // last cycle in which a wait input read 1 to 7
  longint          wait_checked_reset;          // cycles of each kind checked exactly
  longint          wait_checked_frozen;
  longint          wait_checked_down;
  longint          wait_checked_passed [8];     // by the value heard, 0 to 7

  // APB SAMPLES
  logic        apb_busy;
  logic        apb_sampled_done;
  logic [31:0] apb_sampled_data;
  logic        apb_sampled_error;

  always @(posedge pclk) begin
    apb_sampled_done <= apb_psel && apb_penable && apb_pready;
    apb_sampled_data <= apb_prdata;
    apb_sampled_error <= apb_pslverr;
  end

  // Holds one core's local_out_ready at 0 while the other cores follow out_ready_permille.
  int held_ready_core = -1;
  logic [TILE_COUNT-1:0] held_ready_mask = '0;


  class bench_control;

    // REPORTING
    function automatic void fail(input string text);
      $display("BENCH ERROR %0t cycle %0d: %s", $time, cycle, text);
      errors++;
    endfunction

    task automatic finish_run();
      int total = errors;
      if (finished)
        return;
      finished = 1'b1;
      for (int node = 0; node < NODE_COUNT; node++)
        total += node_errors[node];
      $display("run %s: %0d cycles, %0d flits injected, %0d delivered, %0d dropped, %0d lost, %0d errors",
               run_label, cycle, sum_of(injected_count), delivered_total, dropped_count, lost_count, total);
      if (total == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish(0);
    endtask

    task automatic fatal(input string text);
      fail(text);
      finish_run();
    endtask

    function automatic longint sum_of(input longint values [ROUTER_SLOTS]);
      longint total = 0;
      foreach (values[index])
        total += values[index];
      return total;
    endfunction

    // REFERENCE STATE
    function automatic void apply_dead_set(input router_set_t dead);
      dead_set = dead;
      all_distances_cut(dead, cut_set, ring_last, distance);
      for (int node = 0; node < NODE_COUNT; node++) begin
        node_dead_mask[node] = link_dead_mask(ID_WIDTH'(FIRST_NODE + node), dead, ring_last);
        node_held[node] = dead[FIRST_NODE + node] && !node_defective[node];
      end
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int port = 0; port < LINK_COUNT; port++)
          if (!dead[tile] && !dead[far_id(ID_WIDTH'(tile), port, ring_last)])
            ever_unmasked[tile][port] = 1'b1;
    endfunction

    // Fault maps that disagree at an edge. a_marks are routers of segment B that segment A's map
    // marks and B runs, b_marks routers of segment A that B masks and A runs. Each such mark
    // takes the link between the two ends out of use, and nothing else.
    function automatic void cut_link(input int router, input int port);
      int far_router = int'(far_id(ID_WIDTH'(router), port, ring_last));
      cut_set[router][port] = 1'b1;
      cut_set[far_router][partner_port(port)] = 1'b1;
    endfunction

    function automatic void apply_views(input router_set_t dead, input router_set_t a_marks,
                                        input router_set_t b_marks);
      cut_set = '0;
      cut_check = 1'b0;
      for (int router = 0; router < ring_routers; router++)
        for (int port = 0; port < LINK_COUNT; port++) begin
          automatic int far_router = int'(far_id(ID_WIDTH'(router), port, ring_last));
          if (in_segment_a(router) && !in_segment_a(far_router) && a_marks[far_router]
              || !in_segment_a(router) && in_segment_a(far_router) && b_marks[far_router])
            cut_link(router, port);
        end
      apply_dead_set(dead);
      for (int node = 0; node < NODE_COUNT; node++)
        for (int port = 0; port < LINK_COUNT; port++)
          if (b_marks[far_id(ID_WIDTH'(FIRST_NODE + node), port, ring_last)])
            node_dead_mask[node][port] = 1'b1;
    endfunction

    function automatic int hops(input int from, input int to);
      return int'(distance[from][to]);
    endfunction

    // Bench routers are numbered by place in the ring: 0 to 7 are the tiles of segment A and
    // 8 to 15 segment B. Flits carry router ids, which differ from the places once SEGMENT_BASE
    // moves segment A.
    function automatic logic [ID_WIDTH-1:0] id_of(input int router);
      if (in_segment_a(router))
        return ID_WIDTH'(segment_a_base + ID_WIDTH'(router));
      return ID_WIDTH'(router);
    endfunction

    function automatic int router_of(input logic [ID_WIDTH-1:0] id);
      logic [ID_WIDTH-1:0] offset = ID_WIDTH'(id - segment_a_base);
      if (offset < ID_WIDTH'(TILE_COUNT))
        return int'(offset);
      if (id >= ID_WIDTH'(TILE_COUNT) && int'(id) < ring_routers)
        return int'(id);
      return -1;
    endfunction

    function automatic int hops_to(input int from, input logic [ID_WIDTH-1:0] dest);
      int to = router_of(dest);
      if (from < 0 || to < 0)
        return HOPS_UNREACHABLE;
      return hops(from, to);
    endfunction

    // Order holds per VC, which src and dest select. A run may put another router's id in src, so a
    // flow is keyed by the injecting router as well.
    function automatic int flow_key(input int source, input logic [ID_WIDTH-1:0] src,
                                    input logic [ID_WIDTH-1:0] dest);
      return (source * ROUTER_COUNT + int'(src)) * ROUTER_COUNT + int'(dest);
    endfunction

    // Start a new counter epoch after a reset of the design's clk side.
    function automatic void restart_counters();
      counters_exact = 1'b0;
      expected_link_sum = 0;
      link_sum_bound = 0;
      foreach (outstanding[number])
        if (!outstanding[number].expect_drop)
          link_sum_bound += hops_to(outstanding[number].source, outstanding[number].dest);
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        expected_local[tile] = 0;
        expected_drop[tile] = 0;
        tile_link_floor[tile] = 0;
        for (int port = 0; port < LINK_COUNT; port++)
          edge_exits[tile][port] = 0;
      end
    endfunction

    function automatic void open_loss_window();
      loss_window = 1'b1;
      foreach (outstanding[number])
        allow_loss(number);
    endfunction

    function automatic void allow_loss(input int unsigned number);
      if (outstanding[number].may_lose)
        return;
      outstanding[number].may_lose = 1'b1;
      if (!outstanding[number].expect_drop)
        pending_deliveries--;
    endfunction

    // A reset of bench routers loses the flits buffered in them, in their stages and on the way to
    // them, and those that their neighbours send before they see alive fall.
    function automatic void start_losses(input router_set_t routers);
      lossy_routers = routers;
      foreach (outstanding[number])
        if (routers[outstanding[number].at]
            || outstanding[number].heading >= 0 && routers[outstanding[number].heading])
          allow_loss(number);
    endfunction

    function automatic void note_heading(input int unsigned number, input int to);
      outstanding[number].heading = to;
      if (lossy_routers[to])
        allow_loss(number);
    endfunction

    function automatic void note_arrival(input int unsigned number, input int router);
      outstanding[number].at = router;
      outstanding[number].heading = -1;
    endfunction

    // A flit on a link output of a bench router. Only its place is noted, the hop is judged on
    // arrival.
    function automatic void note_node_departure(input int router, input int port, input logic [DATA_WIDTH-1:0] data);
      int unsigned number;
      if (payload_number(data, number) && outstanding.exists(number))
        note_heading(number, int'(far_id(ID_WIDTH'(router), port, ring_last)));
    endfunction

    // SCOREBOARD
    function automatic logic find_record(input logic [DATA_WIDTH-1:0] data, input string where,
                                         output int unsigned number);
      if (!payload_number(data, number)) begin
        fail($sformatf("unrecognised flit %h at %s", data, where));
        return 1'b0;
      end
      if (!outstanding.exists(number)) begin
        fail($sformatf("flit %0d at %s is not outstanding (delivered twice, dropped or never injected)",
                       number, where));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function automatic void note_inject(input int core, input flit_t flit);
      record_t record;
      int unsigned number;
      void'(payload_number(flit.data, number));
      record.source = core;
      record.src = flit.side[SIDE_SRC_LSB +: ID_WIDTH];
      record.dest = flit.side[SIDE_DEST_LSB +: ID_WIDTH];
      record.data = flit.data;
      record.side = flit.side;
      record.flow_index = flow_next[flow_key(core, record.src, record.dest)];
      flow_next[flow_key(core, record.src, record.dest)]++;
      record.expect_drop = hops_to(core, record.dest) == HOPS_UNREACHABLE;
      record.may_lose = loss_window;
      record.visited = '0;
      record.visited[core] = 1'b1;
      record.outside_hops = 0;
      record.injected_at = cycle;
      record.at = core;
      record.heading = -1;
      outstanding[number] = record;
      injected_count[core]++;
      if (!record.expect_drop && !record.may_lose)
        pending_deliveries++;
      if (!record.expect_drop)
        link_sum_bound += hops_to(core, record.dest);
      if (in_segment_a(core)) begin
        if (record.expect_drop)
          expected_drop[core]++;
        else if (router_of(record.dest) != core)
          tile_link_floor[core]++;
      end
    endfunction

    // A hop from router `from` (out port `port`) to router `to`; the dateline VC and minimal
    // progress are checked on every hop the bench can see.
    function automatic void check_hop(input int unsigned number, input int from, input int port, input int to,
                                      input logic vc, input string where);
      record_t record = outstanding[number];
      logic expected_vc = output_vc(id_of(from), port, record.src, record.dest, ring_last);
      if (record.expect_drop)
        fail($sformatf("flit %0d to unreachable %0d left its source, seen at %s", number, record.dest, where));
      if (vc != expected_vc)
        fail($sformatf("flit %0d (%0d to %0d) on VC %0d at %s, dateline rule gives %0d", number, record.src,
                       record.dest, vc, where, expected_vc));
      if (hops_to(from, record.dest) != hops_to(to, record.dest) + 1)
        fail($sformatf("flit %0d (%0d to %0d) took a hop %0d to %0d that is not on a minimal route (%0d then %0d hops)",
                       number, record.src, record.dest, from, to, hops_to(from, record.dest), hops_to(to, record.dest)));
      if (!in_segment_a(from))
        outstanding[number].outside_hops++;
    endfunction

    function automatic void visit(input int unsigned number, input int router, input string where);
      if (outstanding[number].visited[router])
        fail($sformatf("flit %0d visits router %0d twice, seen at %s", number, router, where));
      outstanding[number].visited[router] = 1'b1;
    endfunction

    function automatic void note_node_arrival(input int node, input int port, input logic vc,
                                              input logic [DATA_WIDTH-1:0] data);
      int unsigned number;
      int router = FIRST_NODE + node;
      int from = int'(far_id(ID_WIDTH'(router), port, ring_last));
      string where = $sformatf("router %0d port %0d", router, port);
      if (!find_record(data, where, number))
        return;
      check_hop(number, from, partner_port(port), router, vc, where);
      visit(number, router, where);
      note_arrival(number, router);
    endfunction

    function automatic void note_exit(input int tile, input int port, input link_forward_t flit);
      int unsigned number;
      int to = int'(far_id(ID_WIDTH'(tile), port, ring_last));
      string where = $sformatf("segment edge, tile %0d port %0d", tile, port);
      edge_exits[tile][port]++;
      edge_out_vc[tile][port][flit.vc]++;
      departures[tile][port]++;
      if (!find_record(flit.data, where, number))
        return;
      check_hop(number, tile, port, to, flit.vc, where);
      outstanding[number].visited[tile] = 1'b1;
      note_heading(number, to);
    endfunction

    function automatic void note_entry(input int from, input int port, input link_forward_t flit);
      int unsigned number;
      int tile = int'(far_id(ID_WIDTH'(from), port, ring_last));
      string where = $sformatf("segment edge into tile %0d from router %0d", tile, from);
      edge_in_vc[tile][partner_port(port)][flit.vc]++;
      if (!find_record(flit.data, where, number))
        return;
      check_hop(number, from, port, tile, flit.vc, where);
      visit(number, tile, where);
      note_arrival(number, tile);
      if (router_of(outstanding[number].dest) != tile)
        tile_link_floor[tile]++;
    endfunction

    function automatic void note_lost(input int router, input logic [DATA_WIDTH-1:0] data, input string why);
      int unsigned number;
      if (!find_record(data, $sformatf("router %0d (%s)", router, why), number))
        return;
      if (!outstanding[number].may_lose)
        fail($sformatf("flit %0d (%0d to %0d) lost at router %0d (%s) outside a reset", number,
                       outstanding[number].src, outstanding[number].dest, router, why));
      lost_count++;
      outstanding.delete(number);
    endfunction

    function automatic void note_node_drop(input int router, input logic [DATA_WIDTH-1:0] data);
      int unsigned number;
      if (!find_record(data, $sformatf("router %0d drop", router), number))
        return;
      if (!outstanding[number].expect_drop)
        fail($sformatf("flit %0d (%0d to %0d) dropped at router %0d, but its destination is reachable", number,
                       outstanding[number].src, outstanding[number].dest, router));
      else if (router != outstanding[number].source)
        fail($sformatf("flit %0d dropped at router %0d, not at its source %0d", number, router,
                       outstanding[number].src));
      dropped_count++;
      outstanding.delete(number);
    endfunction

    function automatic void note_delivery(input int core, input logic [DATA_WIDTH-1:0] data,
                                          input logic [SIDE_WIDTH-1:0] side);
      int unsigned number;
      record_t record;
      int key;
      string where = $sformatf("core %0d", core);
      if (!find_record(data, where, number))
        return;
      record = outstanding[number];
      key = flow_key(record.source, record.src, record.dest);
      if (router_of(record.dest) != core)
        fail($sformatf("flit %0d for %0d delivered to core %0d", number, record.dest, core));
      if (data != record.data || side != record.side)
        fail($sformatf("flit %0d corrupted: side %h data %h, sent side %h data %h", number, side, data,
                       record.side, record.data));
      if (record.expect_drop)
        fail($sformatf("flit %0d to unreachable %0d delivered", number, record.dest));
      if (longint'(record.flow_index) <= flow_last[key])
        fail($sformatf("flit %0d from router %0d to %0d out of order (number %0d in the flow after %0d)", number,
                       record.source, record.dest, record.flow_index, flow_last[key]));
      flow_last[key] = record.flow_index;
      if (!record.may_lose)
        pending_deliveries--;
      delivered_count[core]++;
      delivered_total++;
      if (first_delivery_latency[core] < 0)
        first_delivery_latency[core] = cycle - record.injected_at;
      if (in_segment_a(core))
        expected_local[core]++;
      expected_link_sum += hops_to(record.source, record.dest) - record.outside_hops;
      outstanding.delete(number);
    endfunction

    // CORES AND MONITORS
    // src is the core's own id unless the caller names another, which the router carries unchecked.
    function automatic flit_t make_flit(input int core, input logic [ID_WIDTH-1:0] dest, input logic invert,
                                        input int src = -1);
      flit_t flit;
      logic [63:0] fill = invert || gen_mode[core] == GEN_PATTERN ? 64'h3C5A_96F0_0FA5_C369
                                                                  : {$urandom, $urandom};
      flit.data = make_payload(next_number++, fill, invert);
      flit.side = make_side(src < 0 ? id_of(core) : ID_WIDTH'(src), dest, 4'($urandom));
      return flit;
    endfunction

    function automatic logic [ID_WIDTH-1:0] random_destination(input int core);
      if (int'($urandom_range(999)) < gen_far_permille)
        return ID_WIDTH'($urandom_range(ROUTER_COUNT - 1, ring_routers));
      return id_of($urandom_range(ring_routers - 1));
    endfunction

    function automatic void generate_flits(input int core);
      logic [ID_WIDTH-1:0] dest;
      int offset;
      if (gen_mode[core] == GEN_OFF || send_queue[core].size() >= gen_queue_limit[core])
        return;
      case (gen_mode[core])
        GEN_FIXED: begin
          if (int'($urandom_range(999)) >= gen_rate[core])
            return;
          dest = gen_dest[core];
        end
        GEN_RANDOM: begin
          if (int'($urandom_range(999)) >= gen_rate[core])
            return;
          dest = random_destination(core);
        end
        GEN_DRAIN: begin
          if (sequence_random(0, 99) < 85)
            dest = id_of(sequence_random(TILE_COUNT, 2 * TILE_COUNT - 1));
          else
            dest = id_of(sequence_random(0, ring_routers - 1));
        end
        default: begin
          offset = pattern_offset[cycle % 20];
          if (offset == 0)
            return;
          dest = ring_step(ID_WIDTH'(core), offset, ring_last);
        end
      endcase
      // A src of the pair id flips src[0], which moves a flow that does not wrap to the other VC.
      if (gen_mode[core] == GEN_FIXED && gen_mixed_src[core]) begin
        send_queue[core].push_back(make_flit(core, dest, 1'b0, gen_pair_next[core] ? int'(id_of(core) ^ 1'b1) : -1));
        gen_pair_next[core] = !gen_pair_next[core];
        return;
      end
      send_queue[core].push_back(make_flit(core, dest, gen_invert[core]));
      if (gen_mode[core] == GEN_PATTERN)
        gen_invert[core] = !gen_invert[core];
    endfunction


    function automatic void check_edge_outputs(input int tile, input int port, input int far_router,
                                               input link_forward_t leaving);
      link_reverse_t returning = dut_reverse[tile][port];
      logic masked = dut_map_dead(tile) || dut_map_dead(far_router);
      if (segment_a_in_reset() && (leaving.alive || returning.receiver_alive || leaving.adv[12]))
        fail($sformatf("tile %0d port %0d shows alive or an advertisement while the segment is in reset (rst_n fell at cycle %0d, rose at %0d)", tile, port, rst_fall_cycle, rst_rise_cycle));
      if (segment_a_relearning() && (leaving.valid || returning.credit != '0))
        fail($sformatf("tile %0d port %0d sends a flit or a credit before its routes can be stable after a reset", tile,
                       port));
      if (mask_check && masked && (leaving.valid || leaving.adv[12] || returning.credit != '0))
        fail($sformatf("tile %0d sends or pays credits on port %0d toward a router marked dead", tile, port));
      if (mask_check && masked && (leaving.alive || returning.receiver_alive))
        fail($sformatf("tile %0d drives alive on port %0d toward or from a router marked dead", tile, port));
      if (cut_check && cut_set[tile][port] && (leaving.valid || returning.credit != '0))
        fail($sformatf("tile %0d sends or pays credits on port %0d, whose far router's map cuts the link", tile,
                       port));
      if (!leaving.adv[12])
        return;
      if (adv_check) begin
        automatic logic [ID_WIDTH-1:0] index = leaving.adv[11:6];
        automatic logic [HOPS_WIDTH-1:0] expected = HOPS_WIDTH'(hops_to(tile, index));
        if (leaving.adv[5:0] != expected)
          fail($sformatf("tile %0d advertises %0d hops to %0d on port %0d, the reference gives %0d", tile,
                         leaving.adv[5:0], index, port, expected));
        if (adv_last_cycle[tile][port] >= 0
            && (cycle - adv_last_cycle[tile][port] != ADV_PERIOD || index != adv_last_index[tile][port] + 1'b1))
          fail($sformatf("tile %0d port %0d advertisement of index %0d after index %0d, %0d cycles apart", tile,
                         port, index, adv_last_index[tile][port], cycle - adv_last_cycle[tile][port]));
      end
      adv_last_cycle[tile][port] = cycle;
      adv_last_index[tile][port] = leaving.adv[11:6];
    endfunction

    function automatic logic dut_map_dead(input int router);
      for (int tile = 0; tile < TILE_COUNT; tile++)
        if (router == tile)
          return dut_map[tile];
      if (router == ring_routers - 2)
        return dut_map[FAULT_WEST_FAR];
      if (router == ring_routers - 1)
        return dut_map[FAULT_WEST_NEAR];
      if (router == TILE_COUNT)
        return dut_map[FAULT_EAST_NEAR];
      if (router == TILE_COUNT + 1)
        return dut_map[FAULT_EAST_FAR];
      return 1'b0;
    endfunction

    // The tiles' internal reset starts within 4 cycles after rst_n falls and lasts at least until
    // rst_n rises. After it, no tile takes or sends a flit or pays a credit before its routes have
    // been stable for STABLE_CYCLES.
    function automatic logic segment_a_in_reset();
      return cycle - rst_fall_cycle >= 5 && (!rst_n || cycle - rst_rise_cycle < 2);
    endfunction

    function automatic logic segment_a_relearning();
      return cycle - rst_fall_cycle >= 5 && (!rst_n || cycle - rst_rise_cycle < STABLE_CYCLES);
    endfunction

    function automatic string state_name(input logic in_reset, input logic dead);
      if (in_reset)
        return "in reset";
      if (dead)
        return "marked dead";
      return "disabled";
    endfunction

    // A tile takes no flit in reset, while it is marked dead or while injection is disabled. The
    // margins cover the reset pipeline and the configuration handshake.
    function automatic void check_local_ports();
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        logic in_reset = segment_a_relearning();
        logic disabled = !dut_enabled && cycle - dut_enable_changed_at > 8;
        logic dead = mask_check && dut_map[tile];
        if (tile_in_ready[tile] && (in_reset || disabled || dead))
          fail($sformatf("local%0d_in_ready is 1 while the tile is %s", tile, state_name(in_reset, dead)));
        if (tile_out_valid[tile] && (in_reset || dead))
          fail($sformatf("local%0d_out_valid is 1 while the tile is %s", tile, state_name(in_reset, dead)));
      end
    endfunction

    // EDGE LINKS COMING UP
    // An edge link of segment A is up while the alive at its input is 1, its far router is marked
    // dead in segment A's map or its tile is.
    function automatic void note_edge_links();
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int port = 0; port < LINK_COUNT; port++) begin
          automatic logic up = pin_forward[tile][port].alive || dut_map[tile]
                               || dut_map_dead(tile_far_router[tile][port]);
          if (!edge_port(tile, port))
            continue;
          if (up && !link_up_before[tile][port])
            link_rise_at[tile][port] = cycle;
          link_up_before[tile][port] = up;
        end
    endfunction

    function automatic longint last_link_rise();
      longint last = -1;
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int port = 0; port < LINK_COUNT; port++)
          if (edge_port(tile, port) && link_rise_at[tile][port] > last)
            last = link_rise_at[tile][port];
      return last;
    endfunction

    // Outside the relearn state segment A freezes only once no link has come up for STABLE_CYCLES.
    task automatic wait_links_settled();
      while (cycle < last_link_rise() + STABLE_CYCLES + LINK_WAIT_DELAY)
        wait_clk(1);
    endtask

    task automatic expect_refrozen(input string where);
      logic [31:0] status;
      read_status(status);
      if (!status[STATUS_ROUTES_STABLE])
        fail($sformatf("%s: STATUS %h, segment A still waits %0d cycles after an edge link last came up",
                       where, status, cycle - last_link_rise()));
    endtask


    // One access. release_first asks for a reset release in the cycle before the setup cycle.
    task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output logic error,
                              output int wait_states, input int release_first = RELEASE_NONE);
      int ticket;
      logic configures = write && (register_model::is_guarded(addr)
                                   || register_model::word_address(addr) == ADDR_CONTROL);
      while (apb_busy)
        @(negedge pclk);
      apb_busy = 1'b1;
      if (configures)
        begin_config_write(addr, wdata, strobe);
      apb_request = '{write: write, addr: addr, wdata: wdata, strobe: strobe, release_first: release_first};
      ticket = apb_requests + 1;
      apb_requests = ticket;
      while (apb_served != ticket) begin
        @(negedge clk);
        if (apb_stuck)
          fatal($sformatf("APB access to %h has no PREADY after %0d cycles", addr, APB_TIMEOUT));
      end
      rdata = apb_result_data;
      error = apb_result_error;
      wait_states = apb_result_waits;
      apb_busy = 1'b0;
      if (configures)
        end_config_write(addr, strobe, error);
      if (release_first == RELEASE_PRESETN)
        presetn_request = 1'b1;
      if (release_first == RELEASE_RST_N)
        rst_n_request = 1'b1;
      if (apb_bound_check && wait_states > APB_BOUND)
        fail($sformatf("APB access to %h took %0d wait states", addr, wait_states));
    endtask

    // A guarded write sets the relearn state, which a CONTROL write of byte lane 0 clears. Until the
    // write completes, the clk side may hold the old or the new map.
    function automatic void begin_config_write(input logic [11:0] addr, input logic [31:0] wdata,
                                               input logic [3:0] strobe);
      config_write_busy = 1'b1;
      if (register_model::is_guarded(addr)) begin
        relearn_maybe = 1'b1;
        wait_frozen = 1'b0;
        wait_lost = 1'b0;
      end
      if (register_model::word_address(addr) == ADDR_CONTROL && strobe[0])
        relearn_known = 1'b0;
      if (register_model::word_address(addr) == ADDR_FAULT_MAP) begin
        map_write_busy = 1'b1;
        map_before = wait_map;
        map_candidate = FAULT_MAP_WIDTH'(register_model::merge(32'(wait_map), wdata, strobe));
      end
    endfunction

    function automatic void end_config_write(input logic [11:0] addr, input logic [3:0] strobe, input logic error);
      config_write_busy = 1'b0;
      config_write_done_at = cycle;
      if (register_model::word_address(addr) == ADDR_FAULT_MAP) begin
        map_write_busy = 1'b0;
        map_write_done_at = cycle;
        if (!error)
          wait_map = map_candidate;
      end
      if (!error && register_model::is_guarded(addr))
        relearn_known = 1'b1;
      if (!error && register_model::word_address(addr) == ADDR_CONTROL && strobe[0])
        relearn_maybe = 1'b0;
    endfunction

    // A STATUS read that starts after the clk side is back shows the fetched map, and ROUTES_STABLE
    // outside the relearn state shows that segment A's wait has ended.
    function automatic void note_status(input logic [31:0] status, input longint start, input logic sure_before);
      if (start < rst_rise_cycle + RESET_SETTLE || rst_fall_cycle > rst_rise_cycle || status[STATUS_CLK_RESET])
        return;
      map_fetched = 1'b1;
      if (!status[STATUS_ROUTES_STABLE] || relearn_maybe || config_write_busy || start <= config_write_done_at)
        return;
      if (sure_before && wait_sure)
        fail($sformatf("STATUS %h reads ROUTES_STABLE at cycle %0d while segment A must still wait (a wait distance last heard at cycle %0d)",
                       status, cycle, wait_heard_last));
      wait_frozen = 1'b1;
      wait_sure = 1'b0;
    endfunction

    task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output logic error);
      int wait_states;
      apb_access(1'b0, addr, '0, '0, data, error, wait_states);
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                             output logic error);
      logic [31:0] unused;
      int wait_states;
      apb_access(1'b1, addr, data, strobe, unused, error, wait_states);
    endtask

    task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                input logic expect_error, input string why);
      logic error;
      // An enabling write takes effect on the clk side before it completes.
      if (addr[11:2] == ADDR_CONTROL[11:2] && strobe[0] && data[0]) begin
        dut_enabled = 1'b1;
        dut_enable_changed_at = cycle;
      end
      if (!expect_error && register_model::is_guarded(addr))
        adv_check = 1'b0;
      apb_write(addr, data, strobe, error);
      if (error != expect_error)
        fail($sformatf("write of %h to %h (%s): PSLVERR %0d, expected %0d", data, addr, why, error, expect_error));
      if (!expect_error && register_model::is_guarded(addr))
        begin_relearn();
      if (!expect_error)
        void'(regs.write(addr, data, strobe, 1'b0, 1'b0, 1'b1));
      if (!expect_error && addr[11:2] == ADDR_CONTROL[11:2] && regs.control != dut_enabled) begin
        dut_enabled = regs.control;
        dut_enable_changed_at = cycle;
      end
    endtask

    task automatic read_expect(input logic [11:0] addr, input string why);
      logic [31:0] data;
      logic [31:0] expected;
      logic error;
      logic expect_error = regs.read(addr, expected);
      apb_read(addr, data, error);
      if (error != expect_error || (!error && data != expected))
        fail($sformatf("read of %h (%s): %h PSLVERR %0d, expected %h PSLVERR %0d", addr, why, data, error,
                       expected, expect_error));
    endtask

    task automatic read_status(output logic [31:0] status);
      logic error;
      longint start = cycle;
      logic sure_before = wait_sure;
      apb_read(ADDR_STATUS, status, error);
      last_status = status;
      if (error)
        fail("STATUS read ended with PSLVERR");
      else
        note_status(status, start, sure_before);
    endtask

    task automatic read_counter(input int tile, input int counter, output logic [31:0] value);
      logic error;
      apb_read(counter_address(tile, counter), value, error);
      if (error)
        fail($sformatf("COUNTER %0d %0d read ended with PSLVERR", tile, counter));
    endtask

    // WAITS
    task automatic wait_clk(input int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic wait_pclk(input int count);
      repeat (count) @(negedge pclk);
    endtask

    // Every behavioural segment reads ROUTES_STABLE 1: stable routes and no wait outside the relearn state.
    function automatic logic segment_b_stable();
      for (int node = 0; FIRST_NODE + node < ring_routers; node++)
        if (!node_held[node] && !node_defective[node] && !node_stable[node])
          return 1'b0;
      for (int segment = 1; segment * TILE_COUNT < ring_routers; segment++)
        if (segment_waiting[segment] && !node_relearn[segment * TILE_COUNT - FIRST_NODE])
          return 1'b0;
      return 1'b1;
    endfunction

    function automatic logic segment_b_idle();
      for (int node = 0; FIRST_NODE + node < ring_routers; node++)
        if (!node_held[node] && !node_defective[node] && !node_idle[node])
          return 1'b0;
      return 1'b1;
    endfunction

    task automatic wait_routes_stable();
      logic [31:0] status;
      longint start = cycle;
      forever begin
        read_status(status);
        if (status[STATUS_ROUTES_STABLE] && segment_b_stable())
          break;
        if (cycle - start > STABLE_TIMEOUT)
          fatal($sformatf("routes not stable %0d cycles after the fault map (STATUS %h)", STABLE_TIMEOUT, status));
        wait_clk(100);
      end
      $display("routes stable at cycle %0d, %0d cycles after the wait began", cycle, cycle - start);
      cut_check = 1'b1;
    endtask

    task automatic wait_idle();
      logic [31:0] status;
      longint start = cycle;
      forever begin
        read_status(status);
        if (status[STATUS_IDLE] && segment_b_idle())
          break;
        if (cycle - start > STABLE_TIMEOUT)
          fatal($sformatf("the ring is not idle %0d cycles after injection stopped (STATUS %h)", STABLE_TIMEOUT,
                          status));
        wait_clk(50);
      end
    endtask

    // SOFTWARE SEQUENCES
    // Every segment's CONTROL is written with INJECT_ENABLE 0 once the routes are stable, which
    // freezes the tables and arms the links, before any segment is enabled.
    task automatic freeze_tables();
      write_expect(ADDR_CONTROL, 32'h0, 4'hF, 1'b0, "freeze");
      for (int node = 0; node < NODE_COUNT; node++)
        node_relearn[node] = 1'b0;
    endtask

    task automatic enable_injection();
      logic [31:0] status;
      freeze_tables();
      write_expect(ADDR_CONTROL, 32'h1, 4'hF, 1'b0, "enable");
      for (int node = 0; node < NODE_COUNT; node++)
        node_enable[node] = 1'b1;
      read_status(status);
      if (!status[STATUS_INJECT_ENABLED] || !status[STATUS_ROUTES_STABLE])
        fail($sformatf("STATUS %h after enabling, expected INJECT_ENABLED and ROUTES_STABLE", status));
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int port = 0; port < LINK_COUNT; port++)
          adv_last_cycle[tile][port] = -1;
      adv_check = 1'b1;
    endtask

    // Clearing INJECT_ENABLE leaves the tables frozen, so the advertisements are still checked.
    task automatic disable_injection();
      logic [31:0] status;
      write_expect(ADDR_CONTROL, 32'h0, 4'hF, 1'b0, "disable");
      for (int node = 0; node < NODE_COUNT; node++)
        node_enable[node] = 1'b0;
      read_status(status);
      if (status[STATUS_INJECT_ENABLED])
        fail($sformatf("STATUS %h after disabling still shows INJECT_ENABLED", status));
    endtask

    // The configuration procedure writes FAULT_MAP in every segment, so the bench routers relearn
    // together with segment A until injection is enabled again.
    function automatic void begin_relearn();
      for (int node = 0; node < NODE_COUNT; node++)
        node_relearn[node] = 1'b1;
    endfunction

    task automatic write_fault_map(input router_set_t dead, input router_set_t a_marks = '0,
                                   input router_set_t b_marks = '0);
      write_map_value(fault_map_of(dead | a_marks, '0, ring_last), dead, a_marks, b_marks);
    endtask

    task automatic write_map_value(input logic [FAULT_MAP_WIDTH-1:0] map, input router_set_t dead,
                                   input router_set_t a_marks, input router_set_t b_marks);
      logic error;
      mask_check = 1'b0;
      adv_check = 1'b0;
      apb_write(ADDR_FAULT_MAP, 32'(map), 4'hF, error);
      if (error)
        fatal($sformatf("FAULT_MAP write of %h ended with PSLVERR (STATUS %h before it), the segment cannot be configured",
                        map, last_status));
      map_taken(map, dead, a_marks, b_marks);
    endtask

    // The bench's state after an accepted FAULT_MAP write of segment A.
    task automatic map_taken(input logic [FAULT_MAP_WIDTH-1:0] map, input router_set_t dead,
                             input router_set_t a_marks, input router_set_t b_marks);
      logic [31:0] status;
      void'(regs.write(ADDR_FAULT_MAP, 32'(map), 4'hF, 1'b0, 1'b0, 1'b1));
      @(negedge clk);
      dut_map = map;
      begin_relearn();
      apply_views(dead, a_marks, b_marks);
      read_status(status);
      if (!status[STATUS_MAP_LOADED])
        fail($sformatf("STATUS %h after a FAULT_MAP write shows no MAP_LOADED", status));
      wait_clk(8);
      mask_check = 1'b1;
    endtask

    // The resets are held over several edges of both clocks, so that flops whose reset is sampled
    // by a clock edge take it whatever their starting value.
    task automatic wait_power_on();
      wait_pclk(4);
      wait_clk(2);
    endtask

    // Power-up of every segment. The bench routers leave reset at once; segment A needs its
    // ring size and fault map first.
    task automatic power_up(input router_set_t dead);
      apply_dead_set(dead);
      wait_power_on();
      presetn_request = 1'b1;
      wait_clk(1);
      rst_n_request = 1'b1;
      for (int segment = 1; segment < SEGMENT_SLOTS; segment++)
        segment_request[segment] = 1'b1;
      configure_segment_a(dead);
    endtask

    // Ring of 8, 16, 24, 32 or 40 routers, set before the segments leave reset.
    function automatic void set_ring(input int routers);
      ring_routers = routers;
      ring_last = ID_WIDTH'(routers - 1);
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int port = 0; port < LINK_COUNT; port++)
          tile_far_router[tile][port] = int'(far_id(ID_WIDTH'(tile), port, ring_last));
    endfunction

    task automatic configure_segment_a(input router_set_t dead);
      write_expect(ADDR_RING_LAST_ID, 32'(ring_last), 4'hF, 1'b0, "ring size");
      write_fault_map(dead);
      apb_bound_check = 1'b1;
      wait_routes_stable();
      enable_injection();
    endtask

    task automatic reconfigure(input router_set_t dead);
      stop_traffic();
      disable_injection();
      wait_idle();
      write_fault_map(dead);
      wait_routes_stable();
      enable_injection();
    endtask

    // TRAFFIC
    function automatic void stop_traffic();
      for (int core = 0; core < MAX_ROUTERS; core++) begin
        gen_mode[core] = GEN_OFF;
        gen_mixed_src[core] = 1'b0;
      end
    endfunction

    function automatic void start_stream(input int src, input int dest);
      gen_mode[src] = GEN_FIXED;
      gen_rate[src] = 1000;
      gen_dest[src] = id_of(dest);
      gen_queue_limit[src] = 2;
    endfunction

    function automatic void start_random(input int rate, input int far_permille);
      gen_far_permille = far_permille;
      for (int core = 0; core < ring_routers; core++)
        if (!dead_set[core]) begin
          gen_mode[core] = GEN_RANDOM;
          gen_rate[core] = rate;
          gen_queue_limit[core] = 4;
        end
    endfunction

    function automatic logic cores_empty();
      for (int core = 0; core < MAX_ROUTERS; core++)
        if (send_queue[core].size() != 0 || head_pending[core])
          return 1'b0;
      return 1'b1;
    endfunction

    // Stop the generators, let every expected flit arrive, then forget the flits that a reset may
    // have lost and those that the design dropped at injection.
    task automatic drain();
      longint start = cycle;
      int forgotten = 0;
      stop_traffic();
      offer_permille = 1000;
      out_ready_permille = 1000;
      while (!cores_empty() || pending_deliveries != 0) begin
        if (cycle - start > STABLE_TIMEOUT) begin
          foreach (outstanding[number])
            if (!outstanding[number].expect_drop && !outstanding[number].may_lose && forgotten < 8) begin
              forgotten++;
              fail($sformatf("flit %0d (%0d to %0d, injected at cycle %0d) never arrived", number,
                             outstanding[number].src, outstanding[number].dest, outstanding[number].injected_at));
            end
          fatal($sformatf("%0d flits outstanding after %0d cycles of draining", pending_deliveries, STABLE_TIMEOUT));
        end
        wait_clk(20);
      end
      wait_idle();
      foreach (outstanding[number]) begin
        if (outstanding[number].may_lose)
          lost_count++;
        else if (outstanding[number].expect_drop && in_segment_a(outstanding[number].source))
          dropped_count++;
        else
          fail($sformatf("flit %0d (%0d to %0d) still outstanding after draining", number,
                         outstanding[number].src, outstanding[number].dest));
      end
      outstanding.delete();
    endtask

    // CREDIT LEDGER OF THE EDGE LINKS
    longint ledger_flits_out [TILE_COUNT][LINK_COUNT][VC_COUNT];
    longint ledger_flits_in [TILE_COUNT][LINK_COUNT][VC_COUNT];
    longint ledger_credits_out [TILE_COUNT][LINK_COUNT][VC_COUNT];
    longint ledger_credits_in [TILE_COUNT][LINK_COUNT][VC_COUNT];

    function automatic void start_ledger();
      ledger_flits_out = edge_out_vc;
      ledger_flits_in = edge_in_vc;
      ledger_credits_out = edge_credit_out;
      ledger_credits_in = edge_credit_in;
    endfunction

    // Since start_ledger, each end of an edge link has paid one credit per flit that it took, and
    // BUFFER_DEPTH per VC more on the links in `arming`, which must have armed exactly once.
    // Judged with the ring idle, so that nothing is in flight.
    function automatic void check_ledger(input string where, input link_set_t arming);
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int port = 0; port < LINK_COUNT; port++) begin
          if (!edge_port(tile, port))
            continue;
          for (int vc = 0; vc < VC_COUNT; vc++) begin
            automatic longint extra = arming[tile][port] ? BUFFER_DEPTH : 0;
            automatic longint taken = edge_in_vc[tile][port][vc] - ledger_flits_in[tile][port][vc];
            automatic longint paid = edge_credit_out[tile][port][vc] - ledger_credits_out[tile][port][vc];
            automatic longint sent = edge_out_vc[tile][port][vc] - ledger_flits_out[tile][port][vc];
            automatic longint returned = edge_credit_in[tile][port][vc] - ledger_credits_in[tile][port][vc];
            if (paid != taken + extra)
              fail($sformatf("%s: tile %0d paid %0d credits on port %0d VC %0d for %0d flits taken, expected %0d",
                             where, tile, paid, port, vc, taken, taken + extra));
            if (returned != sent + extra)
              fail($sformatf("%s: router %0d returned %0d credits to tile %0d port %0d VC %0d for %0d flits sent, expected %0d",
                             where, tile_far_router[tile][port], returned, tile, port, vc, sent, sent + extra));
          end
        end
    endfunction

    // COUNTERS
    // A flit of a reachable destination that a thawed table dropped on the way counts in the tile
    // that dropped it, which the bench cannot see, so such drops are judged by their sum.
    task automatic check_counters();
      logic [31:0] value;
      longint link_sum = 0;
      longint drop_sum = 0;
      longint drop_expected = drop_anywhere;
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        longint tile_links = 0;
        for (int counter = 0; counter < COUNTERS_PER_TILE; counter++) begin
          read_counter(tile, counter, value);
          if (counter == PORT_LOCAL && longint'(value) != expected_local[tile])
            fail($sformatf("COUNTER %0d local reads %0d, %0d flits were delivered", tile, value,
                           expected_local[tile]));
          if (counter == COUNTER_DROP) begin
            drop_sum += value;
            drop_expected += expected_drop[tile];
          end
          if (counter == COUNTER_DROP && drop_anywhere == 0 && longint'(value) != expected_drop[tile])
            fail($sformatf("COUNTER %0d drop reads %0d, the reference expects %0d", tile, value,
                           expected_drop[tile]));
          if (counter < LINK_COUNT) begin
            tile_links += value;
            if (edge_port(tile, counter) && longint'(value) != edge_exits[tile][counter])
              fail($sformatf("COUNTER %0d %0d reads %0d, %0d flits left on that edge link", tile, counter, value,
                             edge_exits[tile][counter]));
            if (!ever_unmasked[tile][counter] && value != 0)
              fail($sformatf("COUNTER %0d %0d reads %0d on a link that was always masked", tile, counter, value));
          end
        end
        link_sum += tile_links;
        if (tile_links < tile_link_floor[tile])
          fail($sformatf("tile %0d link counters add to %0d, at least %0d flits left it on links", tile, tile_links,
                         tile_link_floor[tile]));
      end
      if (drop_anywhere != 0 && drop_sum != drop_expected)
        fail($sformatf("drop counters add to %0d, %0d flits were dropped", drop_sum, drop_expected));
      if (counters_exact && link_sum != expected_link_sum)
        fail($sformatf("link counters add to %0d, minimal routes of the delivered flits give %0d", link_sum,
                       expected_link_sum));
      if (!counters_exact && link_sum > link_sum_bound)
        fail($sformatf("link counters add to %0d, above %0d hops for every flit injected since the reset", link_sum,
                       link_sum_bound));
      if (counters_exact)
        $display("counters: link sum %0d, reference %0d", link_sum, expected_link_sum);
      else
        $display("counters: link sum %0d, reference at most %0d", link_sum, link_sum_bound);
    endtask

    // THROUGHPUT
    // Counts deliveries at each listed core over `window` cycles, once each has taken 100 flits.
    task automatic measure_streams(input int cores [], input int window, output longint permille []);
      longint start [];
      longint began;
      permille = new[cores.size()];
      start = new[cores.size()];
      began = cycle;
      foreach (cores[index])
        while (delivered_count[cores[index]] < 100) begin
          if (cycle - began > 20000)
            fatal($sformatf("stream into core %0d never reached 100 flits", cores[index]));
          wait_clk(1);
        end
      foreach (cores[index])
        start[index] = delivered_count[cores[index]];
      wait_clk(window);
      foreach (cores[index])
        permille[index] = (delivered_count[cores[index]] - start[index]) * 1000 / window;
    endtask

    // DIRECTED TRAFFIC
    // These start from an idle, enabled ring with every core ready.
    task automatic wait_delivered(input string what);
      longint start = cycle;
      while (!cores_empty() || pending_deliveries != 0) begin
        if (cycle - start > 2000)
          fatal($sformatf("%s: %0d flits outstanding after 2000 cycles", what, pending_deliveries));
        wait_clk(10);
      end
    endtask

    // The destination core stops taking flits while a burst fills every buffer on the path to it,
    // so that flits queue behind blocked heads. A flit that leaves on the wrong VC once the core
    // lets go can pass an older one at the next router, and order is checked on delivery.
    task automatic held_burst(input int src, input int dest, input int count);
      held_ready_core = dest;
      for (int flit = 0; flit < count; flit++)
        send_queue[src].push_back(make_flit(src, id_of(dest), 1'b0));
      wait_clk(150);
      held_ready_core = -1;
      wait_delivered($sformatf("burst from %0d to %0d", src, dest));
    endtask

    // A burst on one VC stalls behind a held core while a second stream from the same source takes
    // the same link on the other VC. The allocator bound holds for any pattern of downstream
    // credits, so the second stream must arrive while the first is still held.
    task automatic blocked_vc_bypass(input int src, input int held, input int held_count, input int other,
                                     input int other_count, input int other_src = -1);
      longint delivered_before = delivered_count[other];
      held_ready_core = held;
      for (int flit = 0; flit < held_count; flit++)
        send_queue[src].push_back(make_flit(src, id_of(held), 1'b0));
      for (int flit = 0; flit < other_count; flit++)
        send_queue[src].push_back(make_flit(src, id_of(other), 1'b0, other_src));
      wait_clk(300);
      if (delivered_count[other] - delivered_before != other_count)
        fail($sformatf("%0d of %0d flits from %0d to %0d arrived while the VC toward held core %0d was blocked",
                       delivered_count[other] - delivered_before, other_count, src, other, held));
      held_ready_core = -1;
      wait_delivered($sformatf("streams from %0d to %0d and %0d", src, held, other));
    endtask

    // A single flit on an idle ring must see the zero-load latency of its path. The bench does
    // not know which links a route takes, so each hop is allowed the express latency.
    task automatic lone_flit(input int src, input int dest);
      int route_hops = hops(src, dest);
      int bound = route_hops == 0 ? 2 : 5 + 3 * (route_hops - 1);
      longint injected_before = injected_count[src];
      longint delivered_before = delivered_count[dest];
      longint start = cycle;
      longint accepted;
      send_queue[src].push_back(make_flit(src, id_of(dest), 1'b0));
      while (injected_count[src] == injected_before) begin
        if (cycle - start > 50)
          fatal($sformatf("core %0d cannot inject on an idle ring", src));
        wait_clk(1);
      end
      accepted = cycle;
      while (delivered_count[dest] == delivered_before) begin
        if (cycle - accepted > bound + 2) begin
          fail($sformatf("lone flit from %0d to %0d (%0d hops) not delivered within %0d cycles", src, dest,
                         route_hops, bound + 1));
          break;
        end
        wait_clk(1);
      end
      wait_delivered($sformatf("lone flit from %0d to %0d", src, dest));
    endtask

    // RUNS
    // A change of the fault map that marks a live router dead makes the tables count to infinity
    // (up to 63 sweeps) in every tile that does not clear its table, so a run that reconfigures
    // marks routers dead only together with a change of SEGMENT_BASE, which clears every tile.
    // The island steps of the reconfig run are the exception, and count to infinity on purpose.
    task automatic run_stream();
      int hop_cores [] = '{0, 15, 2};
      int bypass_cores [] = '{9, 5};
      int stream_cores [] = '{0, 15, 2, 9, 5};
      longint permille [];
      longint hop_figure = 1000;
      longint bypass_figure = 1000;

      // Router 8 is marked dead. 7 to 9 goes over it across the east edge, 3 to 5 is an express hop
      // inside, 15 to 0 and 0 to 15 cross the west edge and 1 to 2 is a ring hop inside.
      power_up(router_set_t'(1) << 8);
      start_stream(15, 0);
      start_stream(0, 15);
      start_stream(1, 2);
      start_stream(7, 9);
      start_stream(3, 5);
      measure_streams(stream_cores, 6000, permille);
      foreach (hop_cores[index]) begin
        $display("stream into core %0d over a neighbour hop: %0d permille", hop_cores[index], permille[index]);
        if (permille[index] < hop_figure)
          hop_figure = permille[index];
      end
      foreach (bypass_cores[index]) begin
        $display("stream into core %0d over an express link: %0d permille", bypass_cores[index],
                 permille[index + 3]);
        if (permille[index + 3] < bypass_figure)
          bypass_figure = permille[index + 3];
      end
      $display("FIGURE hop_permille %0d", hop_figure);
      $display("FIGURE bypass_permille %0d", bypass_figure);
      if (hop_figure < 1000)
        fail($sformatf("neighbour hop streams at %0d permille, the specification gives 1000", hop_figure));
      if (bypass_figure < 666)
        fail($sformatf("express streams at %0d permille, the specification gives 666", bypass_figure));
      if (first_delivery_latency[2] != 5)
        fail($sformatf("first flit of the ring hop 1 to 2 took %0d edges, the specification gives 4 + 1",
                       first_delivery_latency[2]));
      if (first_delivery_latency[5] != 6)
        fail($sformatf("first flit of the express hop 3 to 5 took %0d edges, the specification gives 5 + 1",
                       first_delivery_latency[5]));

      // Two counters carry into their upper half: tile 2's local output takes the ring hop 1 to 2,
      // and tile 0's ring west output the stream 0 to 15, one flit per cycle each. The counter
      // check after the drain compares both exactly.
      gen_mode[15] = GEN_OFF;
      gen_mode[7] = GEN_OFF;
      gen_mode[3] = GEN_OFF;
      while (delivered_count[2] < CARRY_FLITS || delivered_count[15] < CARRY_FLITS) begin
        if (cycle > CARRY_TIMEOUT)
          fatal($sformatf("%0d and %0d flits delivered into cores 2 and 15 by cycle %0d, %0d needed", delivered_count[2],
                          delivered_count[15], cycle, CARRY_FLITS));
        wait_clk(200);
      end
      drain();
      check_counters();
    endtask

    task automatic run_random();
      power_up('0);
      offer_permille = 700;
      out_ready_permille = 600;
      start_random(350, 60);
      fork
        random_apb_reads(2500);
      join_none
      wait_clk(2500);
      drain();

      // ring hop 2 to 3 with its receiver held
      held_burst(2, 3, 16);

      // Express hop 2 to 0 with core 0 held, until VC 0 of tile 0's express east input is full.
      // Each burst writes 2 x BUFFER_DEPTH + 1 flits into that buffer, so the head of the full
      // buffer moves on by one entry, and over BUFFER_DEPTH bursts it sits in every entry once.
      for (int burst = 0; burst < BUFFER_DEPTH; burst++)
        held_burst(2, 0, 2 * BUFFER_DEPTH + 1);

      // Core 3 sends to 7 with src 10, which the router carries unchecked, so the flit wraps and
      // takes VC 1 on the express link from tile 3 to tile 5. Core 3's own flits to the held core 5
      // fill VC 0 of that link meanwhile.
      blocked_vc_bypass(3, 5, 9, 7, 10, 10);
      check_counters();
      map_rewrite_links_up();
    endtask

    // Reads that run beside the traffic: ID and the RW registers keep their values and the
    // counters never go back.
    task automatic random_apb_reads(input longint cycles);
      longint stop = cycle + cycles;
      logic [31:0] last [TILE_COUNT * COUNTERS_PER_TILE];
      logic [31:0] value;
      logic error;
      foreach (last[index])
        last[index] = '0;
      while (cycle < stop) begin
        automatic int pick = $urandom_range(TILE_COUNT * COUNTERS_PER_TILE + 5);
        if (pick < TILE_COUNT * COUNTERS_PER_TILE) begin
          apb_read(ADDR_COUNTER + 12'(4 * pick), value, error);
          if (error || value < last[pick])
            fail($sformatf("counter %0d read %0d (PSLVERR %0d) after %0d", pick, value, error, last[pick]));
          last[pick] = value;
        end else begin
          automatic logic [11:0] addr = 12'(4 * (pick - TILE_COUNT * COUNTERS_PER_TILE));
          if (addr == ADDR_STATUS) begin
            apb_read(addr, value, error);
            if (error || value[4:0] != 5'b11011 && value[4:0] != 5'b11010)
              fail($sformatf("STATUS %h (PSLVERR %0d) under traffic", value, error));
          end else begin
            read_expect(addr, "under traffic");
          end
        end
        wait_pclk($urandom_range(3));
      end
    endtask

    task automatic run_registers();
      logic [31:0] value;
      logic error;
      int wait_states;
      logic [11:0] unmapped [] = '{12'h018, 12'h0FC, 12'h1C0, 12'h1C4, 12'h800, 12'hFFC, 12'h003, 12'h009, 12'h012,
                                   12'h102};
      logic [11:0] mapped [] = '{ADDR_ID, ADDR_CONTROL, ADDR_FAULT_MAP, ADDR_SEGMENT_BASE, ADDR_RING_LAST_ID};
      logic [11:0] read_only [] = '{ADDR_ID, ADDR_STATUS, 12'h100, 12'h1BC};

      // presetn released first: STATUS shows the clk side in reset
      apply_dead_set('0);
      wait_power_on();
      apb_access(1'b0, ADDR_STATUS, '0, '0, value, error, wait_states, RELEASE_PRESETN);
      if (error || value != 32'h05)
        fail($sformatf("first STATUS read with rst_n low: %h PSLVERR %0d, expected 05", value, error));
      apb_access(1'b0, ADDR_ID, '0, '0, value, error, wait_states);
      if (error || value != ID_VALUE || wait_states != 1)
        fail($sformatf("ID with rst_n low: %h PSLVERR %0d after %0d wait states, expected one", value, error,
                       wait_states));
      write_expect(ADDR_CONTROL, 32'h1, 4'hF, 1'b1, "clk side in reset");
      apb_read(counter_address(2, 3), value, error);
      if (!error)
        fail("COUNTER read with the clk side in reset ended without PSLVERR");
      foreach (mapped[index])
        read_expect(mapped[index], "reset value, rst_n low");

      // clk side out of reset, no fault map yet
      rst_n_request = 1'b1;
      segment_request[1] = 1'b1;
      wait_pclk(30);
      apb_bound_check = 1'b1;
      read_status(value);
      if (value != 32'h01)
        fail($sformatf("STATUS %h before the first FAULT_MAP write, expected 01", value));
      foreach (mapped[index]) begin
        apb_access(1'b0, mapped[index], '0, '0, value, error, wait_states);
        if (wait_states != 1)
          fail($sformatf("read of %h took %0d wait states, expected one", mapped[index], wait_states));
        read_expect(mapped[index], "reset value");
      end
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int counter = 0; counter < COUNTERS_PER_TILE; counter++) begin
          read_counter(tile, counter, value);
          if (value != 0)
            fail($sformatf("COUNTER %0d %0d reads %0d after reset", tile, counter, value));
        end

      // unmapped offsets, reads and writes
      foreach (unmapped[index]) begin
        apb_access(1'b0, unmapped[index], '0, '0, value, error, wait_states);
        if (!error || wait_states != 1)
          fail($sformatf("read of unmapped %h: PSLVERR %0d after %0d wait states", unmapped[index], error,
                         wait_states));
        apb_access(1'b1, unmapped[index], 32'hFFFF_FFFF, 4'hF, value, error, wait_states);
        if (!error || wait_states != 1)
          fail($sformatf("write of unmapped %h: PSLVERR %0d after %0d wait states", unmapped[index], error,
                         wait_states));
      end
      foreach (mapped[index])
        read_expect(mapped[index], "after unmapped writes");

      // writes to read-only registers
      foreach (read_only[index]) begin
        apb_access(1'b1, read_only[index], 32'hFFFF_FFFF, 4'hF, value, error, wait_states);
        if (error || wait_states != 1)
          fail($sformatf("write of read-only %h: PSLVERR %0d after %0d wait states", read_only[index], error,
                         wait_states));
      end
      read_expect(ADDR_ID, "after a write");
      read_counter(0, 0, value);
      if (value != 0)
        fail($sformatf("COUNTER 0 0 reads %h after a write", value));

      // byte strobes
      write_expect(ADDR_SEGMENT_BASE, 32'h3F, 4'h0, 1'b0, "no strobes");
      write_expect(ADDR_RING_LAST_ID, 32'hFFFF_FF0F, 4'h1, 1'b0, "low byte");
      write_expect(ADDR_RING_LAST_ID, 32'h0000_3300, 4'hE, 1'b0, "upper bytes");
      write_expect(ADDR_CONTROL, 32'h0000_0001, 4'h2, 1'b0, "wrong byte");
      foreach (mapped[index])
        read_expect(mapped[index], "after strobed writes");
      write_expect(ADDR_CONTROL, 32'h1, 4'h1, 1'b0, "enable before the map");
      read_status(value);
      if (value != 32'h11)
        fail($sformatf("STATUS %h enabled before the first FAULT_MAP write, expected 11", value));
      write_expect(ADDR_SEGMENT_BASE, 32'h1, 4'hF, 1'b1, "guard: enabled");
      write_expect(ADDR_CONTROL, 32'h0, 4'hF, 1'b0, "disable");
      read_status(value);
      if (value != 32'h01)
        fail($sformatf("STATUS %h after disabling, expected 01", value));

      // FAULT_MAP: every tile dead keeps the segment idle, so later writes pass the guard
      write_expect(ADDR_FAULT_MAP, 32'hFFFF_F0FF, 4'h1, 1'b0, "first map, every tile dead");
      read_status(value);
      if (value != 32'h0B)
        fail($sformatf("STATUS %h after the first FAULT_MAP write with every tile dead, expected 0B", value));
      write_expect(ADDR_FAULT_MAP, 32'h0000_0000, 4'h0, 1'b0, "no strobes, no change");
      write_expect(ADDR_FAULT_MAP, 32'h0000_0F00, 4'h2, 1'b0, "high byte");
      read_expect(ADDR_FAULT_MAP, "every router marked dead");
      wait_pclk(4);
      read_status(value);
      if (value != 32'h0B)
        fail($sformatf("STATUS %h with every tile held, expected 0B", value));
      write_expect(ADDR_FAULT_MAP, 32'h0000_0000, 4'h1, 1'b0, "release the tiles");
      @(negedge clk);
      dut_map = regs.fault_map;
      apply_dead_set(router_set_t'(regs.fault_map[FAULT_WEST_FAR]) << 14 | router_set_t'(regs.fault_map[FAULT_WEST_NEAR]) << 15
                     | router_set_t'(regs.fault_map[FAULT_EAST_NEAR]) << 8 | router_set_t'(regs.fault_map[FAULT_EAST_FAR]) << 9);
      mask_check = 1'b1;

      // The released tiles learn their routes with every link unarmed, so the segment holds no flit,
      // reads IDLE and takes a FAULT_MAP write.
      wait_clk(60);
      read_status(value);
      if (!value[STATUS_IDLE] || value[STATUS_ROUTES_STABLE])
        fail($sformatf("STATUS %h while the released tiles learn their routes, expected IDLE 1, ROUTES_STABLE 0",
                       value));
      write_expect(ADDR_FAULT_MAP, 32'h0000_0000, 4'h1, 1'b0, "guard: idle while the tiles learn");
      guard_while_busy();
      foreach (mapped[index])
        read_expect(mapped[index], "after refused writes");

      // rst_n alone: accesses during the reset and in the first pclk cycle after it
      adv_check = 1'b0;
      rst_n_request = 1'b0;
      apb_bound_check = 1'b0;
      wait_pclk(6);
      read_status(value);
      if (value != 32'h05)
        fail($sformatf("STATUS %h during a clk reset, expected 05", value));
      write_expect(ADDR_CONTROL, 32'h1, 4'hF, 1'b1, "clk side in reset");
      write_expect(ADDR_FAULT_MAP, 32'h0, 4'hF, 1'b1, "clk side in reset");
      foreach (mapped[index])
        read_expect(mapped[index], "pclk copy during a clk reset");
      first_cycle_counter_read(2, 1);
      wait_routes_settle_status();
      foreach (mapped[index])
        read_expect(mapped[index], "after the clk reset");

      // presetn alone: accesses in the first pclk cycle after it
      apb_bound_check = 1'b0;
      presetn_request = 1'b0;
      wait_pclk(5);
      apb_access(1'b0, ADDR_FAULT_MAP, '0, '0, value, error, wait_states, RELEASE_PRESETN);
      if (error || value != 32'(regs.fault_map))
        fail($sformatf("first read after presetn: FAULT_MAP %h PSLVERR %0d, expected %h", value, error,
                       regs.fault_map));
      $display("first access after presetn took %0d wait states", wait_states);
      presetn_request = 1'b0;
      wait_pclk(5);
      apb_access(1'b1, ADDR_CONTROL, 32'h1, 4'hF, value, error, wait_states, RELEASE_PRESETN);
      if (error)
        fail("first write of CONTROL after presetn ended with PSLVERR");
      else begin
        void'(regs.write(ADDR_CONTROL, 32'h1, 4'hF, 1'b0, 1'b0, 1'b1));
        dut_enabled = 1'b1;
        dut_enable_changed_at = cycle;
      end
      apb_bound_check = 1'b1;
      read_status(value);
      if (!value[STATUS_INJECT_ENABLED])
        fail($sformatf("STATUS %h after enabling in the first cycle after presetn", value));
      foreach (mapped[index])
        read_expect(mapped[index], "after presetn");
    endtask

    // Guarded writes while core 3 holds its ejection and flits from core 1 wait in front of it. Each
    // must end with PSLVERR and change nothing: ROUTES_STABLE stays 1 and the held flits arrive on
    // the routes that they were looked up on.
    task automatic guard_while_busy();
      logic [31:0] value;
      logic error;
      int wait_states;
      wait_routes_stable();
      enable_injection();
      held_ready_core = 3;
      for (int flit = 0; flit < 8; flit++)
        send_queue[1].push_back(make_flit(1, id_of(3), 1'b0));
      wait_cores_empty();
      wait_clk(50);
      disable_injection();
      read_status(value);
      if (value != 32'h0A)
        fail($sformatf("STATUS %h while core 3 holds its flits, expected 0A", value));
      apb_access(1'b1, ADDR_RING_LAST_ID, 32'h1F, 4'hF, value, error, wait_states);
      if (!error)
        fail($sformatf("guarded write while busy: PSLVERR %0d after %0d wait states", error, wait_states));
      write_expect(ADDR_SEGMENT_BASE, 32'h2, 4'hF, 1'b1, "guard: busy");
      write_expect(ADDR_FAULT_MAP, 32'h0, 4'hF, 1'b1, "guard: busy");
      write_expect(ADDR_CONTROL, 32'h0, 4'hF, 1'b0, "CONTROL is not guarded");
      read_status(value);
      if (value != 32'h0A)
        fail($sformatf("STATUS %h after the refused writes, expected 0A", value));
      held_ready_core = -1;
      wait_delivered("flits held in front of core 3");
      wait_idle();
    endtask

    // After a clk reset the pclk side keeps its copy, and STATUS goes back to the fetched values.
    // Segment A's rst_n low for the given clk cycles, with the checks that a reset cuts short off.
    task automatic reset_segment_a(input int cycles);
      adv_check = 1'b0;
      apb_bound_check = 1'b0;
      rst_n_request = 1'b0;
      wait_clk(cycles);
      rst_n_request = 1'b1;
      restart_counters();
    endtask

    task automatic wait_routes_settle_status();
      logic [31:0] status;
      longint start = cycle;
      do begin
        read_status(status);
        if (cycle - start > 2000)
          fatal($sformatf("STATUS %h stays without MAP_LOADED after a clk reset", status));
      end while (status[STATUS_CLK_RESET] || !status[STATUS_MAP_LOADED]);
      apb_bound_check = 1'b1;
    endtask

    // A counter read in the first pclk cycle after rst_n rises ends with PSLVERR while STATUS still
    // shows the clk side in reset; once it completes without one, it must read 0.
    task automatic first_cycle_counter_read(input int tile, input int counter);
      logic [31:0] value;
      logic error;
      int wait_states;
      int refused = 0;
      apb_access(1'b0, counter_address(tile, counter), '0, '0, value, error, wait_states, RELEASE_RST_N);
      while (error) begin
        if (++refused > 20)
          fatal("COUNTER reads still end with PSLVERR 20 accesses after rst_n rose");
        apb_read(counter_address(tile, counter), value, error);
      end
      if (value != 0)
        fail($sformatf("COUNTER %0d %0d reads %0d after a clk reset", tile, counter, value));
      $display("counter read after rst_n: %0d refused with PSLVERR, then %0d", refused, value);
    endtask


    // Checks that follow the design's own state are held off across a reset and resumed here.
    task automatic resume_checks();
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int port = 0; port < LINK_COUNT; port++)
          adv_last_cycle[tile][port] = -1;
      adv_check = 1'b1;
      apb_bound_check = 1'b1;
    endtask

    function automatic logic segment_a_edge_alive();
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int port = 0; port < LINK_COUNT; port++)
          if (edge_port(tile, port) && (dut_forward[tile][port].alive || dut_reverse[tile][port].receiver_alive))
            return 1'b1;
      return 1'b0;
    endfunction

    // Waits until segment A's edge alive outputs are all low, so that no new flit can reach it,
    // then closes the loss window and starts a new counter epoch.
    task automatic settle_segment_a_reset();
      longint start = cycle;
      while (segment_a_edge_alive()) begin
        if (cycle - start > 16)
          fatal("segment A's edge alive outputs stay high after a reset");
        wait_clk(1);
      end
      restart_counters();
      wait_clk(8);
      loss_window = 1'b0;
    endtask

    task automatic wait_cores_empty();
      longint start = cycle;
      while (!cores_empty()) begin
        if (cycle - start > STABLE_TIMEOUT)
          fatal("cores still hold flits that the ring does not take");
        wait_clk(10);
      end
    endtask

    task automatic run_virus();
      localparam int SWEEP = TILE_COUNT * PORT_COUNT;
      longint first_start [SWEEP];
      longint first_end [SWEEP];
      longint second_start [SWEEP];
      longint second_end [SWEEP];
      logic [31:0] first_value [SWEEP];
      logic [31:0] second_value [SWEEP];
      longint bench_departures [ROUTER_SLOTS][LINK_COUNT];
      longint bench_injected [ROUTER_SLOTS];
      longint window_start;
      longint window;
      int built [PORT_COUNT];
      int measured_out [TILE_COUNT][PORT_COUNT];
      int measured_in [TILE_COUNT][PORT_COUNT];

      // rates the pattern is built for, per output port; a tile input sees its partner's output
      built = '{0, 0, 0, 0, 0};
      foreach (pattern_offset[slot]) begin
        case (pattern_offset[slot])
          1:  built[PORT_RING_EAST] += 1;
          -1: built[PORT_RING_WEST] += 1;
          6:  built[PORT_EXPRESS_EAST] += 3;
          -6: built[PORT_EXPRESS_WEST] += 3;
          default: ;
        endcase
        if (pattern_offset[slot] != 0)
          built[PORT_LOCAL] += 1;
      end
      foreach (built[port])
        built[port] = built[port] * 1000 / 20;

      power_up('0);
      for (int core = 0; core < ring_routers; core++) begin
        gen_mode[core] = GEN_PATTERN;
        gen_queue_limit[core] = 64;
      end
      wait_clk(800);
      $display("FIGURE virus_from_ns %0d", longint'($realtime / 1ns));

      for (int index = 0; index < SWEEP; index++) begin
        first_start[index] = cycle;
        read_counter(index / PORT_COUNT, index % PORT_COUNT, first_value[index]);
        first_end[index] = cycle;
      end
      window_start = cycle;
      foreach (bench_departures[router, port])
        bench_departures[router][port] = departures[router][port];
      foreach (bench_injected[core])
        bench_injected[core] = injected_count[core];
      wait_clk(1500);
      window = cycle - window_start;
      foreach (bench_departures[router, port])
        bench_departures[router][port] = departures[router][port] - bench_departures[router][port];
      foreach (bench_injected[core])
        bench_injected[core] = injected_count[core] - bench_injected[core];
      for (int index = 0; index < SWEEP; index++) begin
        second_start[index] = cycle;
        read_counter(index / PORT_COUNT, index % PORT_COUNT, second_value[index]);
        second_end[index] = cycle;
      end
      $display("FIGURE virus_to_ns %0d", longint'($realtime / 1ns));

      // Each snapshot falls inside its read, so the counted interval is at least from the end of
      // the first read to the start of the second. Two flits of slack cover the window edges.
      for (int index = 0; index < SWEEP; index++) begin
        automatic int tile = index / PORT_COUNT;
        automatic int port = index % PORT_COUNT;
        automatic longint delta = longint'(second_value[index] - first_value[index]);
        automatic longint shortest = second_start[index] - first_end[index];
        automatic longint middle = (second_start[index] + second_end[index] - first_start[index] - first_end[index]) / 2;
        measured_out[tile][port] = int'(delta * 1000 / middle);
        if (delta < longint'(built[port]) * shortest / 1000 - 2)
          fail($sformatf("virus: tile %0d output %0d carried %0d flits in at least %0d cycles, built for %0d permille",
                         tile, port, delta, shortest, built[port]));
      end
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int port = 0; port < PORT_COUNT; port++) begin
          automatic int sender;
          if (port == PORT_LOCAL) begin
            measured_in[tile][port] = int'(bench_injected[tile] * 1000 / window);
            if (bench_injected[tile] < longint'(built[PORT_LOCAL]) * window / 1000 - 2)
              fail($sformatf("virus: tile %0d local input took %0d flits in %0d cycles", tile, bench_injected[tile],
                             window));
            continue;
          end
          sender = int'(far_id(ID_WIDTH'(tile), port, ring_last));
          if (!edge_port(tile, port)) begin
            measured_in[tile][port] = measured_out[sender][partner_port(port)];
          end else begin
            automatic longint count = bench_departures[sender][partner_port(port)];
            measured_in[tile][port] = int'(count * 1000 / window);
            if (count < longint'(built[partner_port(port)]) * window / 1000 - 2)
              fail($sformatf("virus: router %0d fed tile %0d port %0d with %0d flits in %0d cycles", sender, tile,
                             port, count, window));
          end
        end
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        $display("virus tile %0d out permille: ring_east %0d ring_west %0d express_east %0d express_west %0d local %0d",
                 tile, measured_out[tile][0], measured_out[tile][1], measured_out[tile][2], measured_out[tile][3],
                 measured_out[tile][4]);
        $display("virus tile %0d in  permille: ring_east %0d ring_west %0d express_east %0d express_west %0d local %0d",
                 tile, measured_in[tile][0], measured_in[tile][1], measured_in[tile][2], measured_in[tile][3],
                 measured_in[tile][4]);
      end
      $display("virus built for, out and in: ring %0d express %0d local %0d permille", built[PORT_RING_EAST],
               built[PORT_EXPRESS_EAST], built[PORT_LOCAL]);
      drain();
      check_counters();
    endtask

    task automatic run_dead();
      router_set_t dead = '0;
      int routers [] = '{15, 0, 3, 7, 8};

      // Two adjacent dead across each segment edge, which cuts the ring into segment A's tiles 1 to 6
      // and segment B's routers 9 to 14, and one dead inside between them.
      foreach (routers[index])
        dead[routers[index]] = 1'b1;
      power_up(dead);
      start_random(300, 40);
      wait_clk(2000);
      drain();
      check_counters();
    endtask

    task automatic run_reconfig();
      router_set_t first_set = '0;
      router_set_t second_set = '0;
      router_set_t island_set = '0;
      logic [31:0] status;
      first_set[2] = 1'b1;
      island_set[6] = 1'b1;
      island_set[8] = 1'b1;
      island_set[9] = 1'b1;
      island_set[14] = 1'b1;
      island_set[15] = 1'b1;

      power_up(first_set);
      start_random(300, 0);
      wait_clk(600);

      // configuration writes while enabled, under traffic
      write_expect(ADDR_FAULT_MAP, 32'h000, 4'hF, 1'b1, "guard: enabled");
      write_expect(ADDR_SEGMENT_BASE, 32'h8, 4'hF, 1'b1, "guard: enabled");
      write_expect(ADDR_RING_LAST_ID, 32'h1F, 4'hF, 1'b1, "guard: enabled");
      read_expect(ADDR_FAULT_MAP, "after a refused write");
      read_expect(ADDR_SEGMENT_BASE, "after a refused write");
      read_expect(ADDR_RING_LAST_ID, "after a refused write");
      wait_clk(600);

      // configuration write while disabled but busy: core 5 stops taking flits, and six flits from
      // its neighbour wait in front of it
      stop_traffic();
      wait_cores_empty();
      held_ready_core = 5;
      for (int flit = 0; flit < 6; flit++)
        send_queue[4].push_back(make_flit(4, 5, 1'b0));
      wait_cores_empty();
      wait_clk(50);
      disable_injection();
      read_status(status);
      if (status[STATUS_IDLE])
        fail($sformatf("STATUS %h shows IDLE while core 5 holds flits", status));
      write_expect(ADDR_FAULT_MAP, 32'(fault_map_of(second_set, '0, ring_last)), 4'hF, 1'b1, "guard: busy");
      read_expect(ADDR_FAULT_MAP, "after a refused write");
      held_ready_core = -1;

      // The change sequence moves segment A to ids 19 to 26 of a 64-router ring and marks both
      // routers beyond each edge dead, which cuts it off from segment B. Tile 0 then has id 19
      // and tile 5 id 24, so all six id bits and table entries above the ring of 16 are in use.
      // Router 6 is dead as well. The edges are cut before the base moves, so that no tile keeps
      // a route to segment B that could count to infinity, and tile 2 is released last, because
      // the guard refuses writes while it arms its links.
      wait_idle();
      write_fault_map(island_set | first_set);
      write_expect(ADDR_SEGMENT_BASE, 32'd19, 4'hF, 1'b0, "base of the island");
      write_expect(ADDR_RING_LAST_ID, 32'd63, 4'hF, 1'b0, "ring size of the island");
      segment_a_base = ID_WIDTH'(19);
      write_fault_map(island_set);
      read_status(status);
      if (status[STATUS_ROUTES_STABLE])
        fail($sformatf("STATUS %h shows ROUTES_STABLE right after a FAULT_MAP change", status));
      wait_routes_stable();
      enable_injection();
      start_random(300, 0);
      wait_clk(1000);
      drain();

      // two lone flits through the express east output of tile 5, first from its ring west
      // input and then from its own core
      lone_flit(4, 7);
      lone_flit(5, 7);
      check_counters();
      changes_with_links_up();
    endtask

    // Counting to infinity on the island. The first write marks tiles 3 and 5 and releases tile 6.
    // Id 22 (tile 3) becomes unreachable, but tile 0 keeps its table and its route to 22, so the
    // entries for 22 count up to 63. Tile 7 clears its table here, because the release of tile 6
    // changes its dead mask, and a flit from core 7 to 22 must be dropped at tile 7. The second
    // write lifts the mark of router base - 2, which segment B holds in reset, and clears tile 0
    // alone. Tile 0's express west link is then the only counted link of the west edge, and it
    // stays down, so segment A must wait once the relearn state ends (west_edge_wait). The third
    // write marks the router again and clears tile 0 alone once more. Two more writes then
    // release tile 3 and mark it again (unlearned_route).
    task automatic changes_with_links_up();
      router_set_t second_island = '0;
      logic [31:0] status;
      second_island[3] = 1'b1;
      second_island[5] = 1'b1;
      second_island[8] = 1'b1;
      second_island[9] = 1'b1;
      second_island[14] = 1'b1;
      second_island[15] = 1'b1;

      disable_injection();
      wait_idle();
      write_fault_map(second_island);
      read_status(status);
      if (status[STATUS_ROUTES_STABLE])
        fail($sformatf("STATUS %h shows ROUTES_STABLE right after a FAULT_MAP change", status));
      wait_routes_stable();
      freeze_tables();
      wait_idle();
      write_map_value(fault_map_of(second_island, '0, ring_last) & ~(FAULT_MAP_WIDTH'(1) << FAULT_WEST_FAR),
                      second_island, '0, '0);
      wait_routes_stable();
      west_edge_wait();
      wait_idle();
      write_fault_map(second_island);
      wait_routes_stable();
      enable_injection();
      send_queue[7].push_back(make_flit(7, ID_WIDTH'(22), 1'b0));
      start_random(300, 0);
      wait_clk(800);
      drain();
      check_counters();
      unlearned_route(second_island);
    endtask

    // A route that goes bad without a clear. Tile 7 keeps its table through both writes, because
    // its dead mask does not change, and ring west is its only live link. Releasing tile 3 lets it
    // learn id 22 through that port, and marking tile 3 again takes the entry up to 63 hops on the
    // same port. A lookup of 22 in tile 7 must then drop the flit there, although the entry still
    // names a port.
    task automatic unlearned_route(input router_set_t island);
      router_set_t with_tile3 = island;
      with_tile3[3] = 1'b0;

      island_map(with_tile3);
      lone_flit(7, 3);
      check_counters();

      island_map(island);
      send_queue[7].push_back(make_flit(7, ID_WIDTH'(22), 1'b0));
      wait_clk(50);
      start_random(300, 0);
      wait_clk(800);
      drain();
      check_counters();
    endtask

    task automatic island_map(input router_set_t dead);
      stop_traffic();
      disable_injection();
      wait_idle();
      write_fault_map(dead);
      wait_routes_stable();
      enable_injection();
    endtask

    // With the west edge down, the CONTROL writes end the relearn state and set INJECT_ENABLE, but
    // segment A keeps waiting. For STABLE_CYCLES and more it must read ROUTES_STABLE 0 and take
    // none of the flits that cores 0 and 7 offer, which are then withdrawn.
    task automatic west_edge_wait();
      logic [31:0] status;
      longint start;
      longint taken_before = injected_count[0] + injected_count[7];
      freeze_tables();
      write_expect(ADDR_CONTROL, 32'h1, 4'hF, 1'b0, "enable with the west edge down");
      send_queue[0].push_back(make_flit(0, id_of(1), 1'b0));
      send_queue[7].push_back(make_flit(7, id_of(6), 1'b0));
      start = cycle;
      fork
        begin
          while (cycle - start < STABLE_CYCLES + 1000) begin
            if (tile_in_ready.or()) begin
              fail($sformatf("segment A raises local_in_ready %0d cycles after enabling with the west edge down",
                             cycle - start));
              break;
            end
            wait_clk(1);
          end
        end
        begin
          while (cycle - start < STABLE_CYCLES + 1000) begin
            read_status(status);
            if (!status[STATUS_INJECT_ENABLED] || status[STATUS_ROUTES_STABLE]) begin
              fail($sformatf("STATUS %h %0d cycles after enabling with the west edge down, expected INJECT_ENABLED without ROUTES_STABLE",
                             status, cycle - start));
              break;
            end
            wait_clk(100);
          end
        end
      join
      if (injected_count[0] + injected_count[7] != taken_before)
        fail("segment A takes local flits while its west edge is down");
      disable_injection();
      discard_offers();
    endtask


    task automatic run_clk_reset();
      router_set_t dead = '0;
      logic [31:0] value;
      logic error;
      dead[5] = 1'b1;

      power_up(dead);
      start_random(300, 40);
      wait_clk(1000);

      // rst_n alone in mid-traffic, with every core of segment A refusing flits for a while before,
      // so that each ejection queue is full when the reset starts
      held_ready_mask = '1;
      wait_clk(100);
      @(negedge clk);
      adv_check = 1'b0;
      apb_bound_check = 1'b0;
      open_loss_window();
      rst_n_request = 1'b0;
      settle_segment_a_reset();
      held_ready_mask = '0;
      do
        read_status(value);
      while (!value[STATUS_CLK_RESET]);
      if (value != 32'h05)
        fail($sformatf("STATUS %h during a clk reset, expected 05", value));
      apb_read(counter_address(3, 4), value, error);
      if (!error)
        fail("COUNTER read during a clk reset ended without PSLVERR");
      write_expect(ADDR_CONTROL, 32'h0, 4'hF, 1'b1, "clk side in reset");
      read_expect(ADDR_CONTROL, "pclk copy during a clk reset");
      read_expect(ADDR_FAULT_MAP, "pclk copy during a clk reset");

      // an access in the first pclk cycle after rst_n rises
      first_cycle_counter_read(3, 4);
      wait_routes_settle_status();
      read_status(value);
      if (value[4:2] != 3'b110)
        fail($sformatf("STATUS %h after the fetch, expected INJECT_ENABLED and MAP_LOADED", value));
      read_expect(ADDR_CONTROL, "after the fetch");
      read_expect(ADDR_FAULT_MAP, "after the fetch");
      read_expect(ADDR_RING_LAST_ID, "after the fetch");

      // recovery with no software action
      wait_routes_stable();
      resume_checks();
      wait_clk(1200);
      drain();

      // With router 5 dead, 3 to 6 and 3 to 7 take the ring link from tile 3 to tile 4, 3 to 6 and
      // 3 to 4 on VC 1 and 3 to 7 on VC 0.
      held_burst(3, 6, 12);
      blocked_vc_bypass(3, 7, 20, 4, 40);
      check_counters();
    endtask

    task automatic run_apb_reset();
      router_set_t dead = '0;
      logic [31:0] value;
      logic error;
      int wait_states;
      dead[3] = 1'b1;

      power_up(dead);
      start_random(300, 40);
      wait_clk(600);

      // presetn alone, then a read in the first pclk cycle after it
      apb_bound_check = 1'b0;
      presetn_request = 1'b0;
      wait_pclk(8);
      apb_access(1'b0, ADDR_FAULT_MAP, '0, '0, value, error, wait_states, RELEASE_PRESETN);
      if (error || value != 32'(dut_map))
        fail($sformatf("first read after presetn: FAULT_MAP %h PSLVERR %0d, expected %h", value, error, dut_map));
      $display("first read after presetn took %0d wait states", wait_states);
      read_expect(ADDR_CONTROL, "fetched back");
      read_expect(ADDR_RING_LAST_ID, "fetched back");
      read_expect(ADDR_SEGMENT_BASE, "fetched back");
      read_status(value);
      if (value[4:1] != 4'b1101)
        fail($sformatf("STATUS %h after presetn, expected INJECT_ENABLED, MAP_LOADED and ROUTES_STABLE", value));
      wait_clk(300);

      // presetn alone, then a FAULT_MAP write in the first pclk cycle after it
      presetn_request = 1'b0;
      wait_pclk(8);
      apb_access(1'b1, ADDR_FAULT_MAP, 32'h0, 4'hF, value, error, wait_states, RELEASE_PRESETN);
      if (!error)
        fail("FAULT_MAP write in the first cycle after presetn passed the guard of an enabled segment");
      read_expect(ADDR_FAULT_MAP, "after the refused write");
      apb_bound_check = 1'b1;
      wait_clk(600);
      drain();

      // 4 to 0 over two express links, through tile 2
      held_burst(4, 0, 12);
      check_counters();
      scan_mode_access();
    endtask

    // scan_mode selects scan_clk for both trees. With scan_clk stopped and pclk running, an access
    // must wait with PREADY low, and it completes once scan_mode falls. The ring is idle, so
    // nothing is in flight while the segment stands still.
    task automatic scan_mode_access();
      logic [31:0] value;
      logic error;
      int wait_states;
      bit done = 1'b0;
      adv_check = 1'b0;
      apb_bound_check = 1'b0;
      scan_clk_stop = 1'b1;
      scan_mode_request = 1'b1;
      while (scan_mode !== 1'b1)
        wait_clk(1);
      fork
        begin
          apb_access(1'b0, ADDR_ID, '0, '0, value, error, wait_states);
          done = 1'b1;
        end
      join_none
      repeat (20) begin
        wait_pclk(1);
        if (done || apb_pready)
          fail("an APB access completed while scan_mode selected the stopped scan_clk");
      end
      scan_mode_request = 1'b0;
      while (scan_mode !== 1'b0)
        wait_clk(1);
      scan_clk_stop = 1'b0;
      wait_pclk(8);
      if (!done || error || value != ID_VALUE)
        fail($sformatf("ID read after scan_mode fell: done %0d, %h PSLVERR %0d", done, value, error));
      resume_checks();
      lone_flit(4, 0);
      check_counters();
    endtask

    function automatic void start_edge_streams();
      start_stream(7, 8);
      start_stream(8, 7);
      start_stream(0, 15);
      start_stream(15, 0);
      start_stream(1, 2);
    endfunction

    task automatic run_short_reset();
      int stream_cores [] = '{8, 7, 15, 0, 2};
      longint permille [];

      power_up('0);
      start_edge_streams();
      wait_clk(500);

      // a 1 ns pulse that spans one rising edge
      adv_check = 1'b0;
      apb_bound_check = 1'b0;
      alive_watch = 1'b1;
      open_loss_window();
      short_pulse_requests++;
      while (short_pulses_done != short_pulse_requests)
        wait_clk(1);
      settle_segment_a_reset();
      wait_routes_settle_status();
      wait_routes_stable();
      resume_checks();
      wait_clk(300);
      measure_streams(stream_cores, 1200, permille);
      foreach (permille[index]) begin
        $display("stream into core %0d after the short reset: %0d permille", stream_cores[index], permille[index]);
        if (permille[index] < 1000)
          fail($sformatf("stream into core %0d runs at %0d permille after a short reset", stream_cores[index],
                         permille[index]));
      end
      drain();
      check_counters();
    endtask

    task automatic run_staggered();
      int ring_cores [] = '{8, 7, 15, 0};
      int express_cores [] = '{8, 6, 15, 1, 9, 7, 14, 0};
      longint permille [];
      longint start;

      // Segment B's west routers leave reset first, then presetn and rst_n of segment A two cycles
      // apart, then the east routers two cycles apart from each other around the moment segment A's
      // tiles leave reset, which shows as their first advertisement.
      apply_dead_set('0);
      for (int node = 0; node < NODE_COUNT; node++)
        node_release[node] = node >= 4;
      wait_power_on();
      segment_request[1] = 1'b1;
      wait_clk(2);
      presetn_request = 1'b1;
      wait_clk(2);
      rst_n_request = 1'b1;
      write_expect(ADDR_RING_LAST_ID, 32'(ring_last), 4'hF, 1'b0, "ring size");
      map_written = 1'b0;
      fork
        begin
          write_fault_map('0);
          map_written = 1'b1;
        end
      join_none
      start = cycle;
      while (!dut_forward[7][PORT_RING_EAST].adv[12]) begin
        if (cycle - start > 2000)
          fatal("segment A sends no advertisement after its fault map");
        wait_clk(1);
      end
      for (int node = 0; node < 4; node++) begin
        node_release[node] = 1'b1;
        wait_clk(2);
      end
      while (!map_written)
        wait_clk(1);
      apb_bound_check = 1'b1;
      wait_routes_stable();
      enable_injection();

      // every edge link at full rate for one VC
      start_stream(7, 8);
      start_stream(8, 7);
      start_stream(0, 15);
      start_stream(15, 0);
      measure_streams(ring_cores, 1200, permille);
      foreach (permille[index]) begin
        $display("ring stream into core %0d: %0d permille", ring_cores[index], permille[index]);
        if (permille[index] < 1000)
          fail($sformatf("ring stream into core %0d runs at %0d permille", ring_cores[index], permille[index]));
      end
      drain();
      foreach (delivered_count[core])
        delivered_count[core] = 0;
      start_stream(6, 8);
      start_stream(8, 6);
      start_stream(1, 15);
      start_stream(15, 1);
      start_stream(7, 9);
      start_stream(9, 7);
      start_stream(0, 14);
      start_stream(14, 0);
      measure_streams(express_cores, 1200, permille);
      foreach (permille[index]) begin
        $display("express stream into core %0d: %0d permille", express_cores[index], permille[index]);
        if (permille[index] < 666)
          fail($sformatf("express stream into core %0d runs at %0d permille", express_cores[index],
                         permille[index]));
      end
      drain();
      check_counters();
    endtask

    task automatic run_neighbour_reset();
      router_set_t dead = '0;
      longint start;
      dead[3] = 1'b1;
      dead[4] = 1'b1;

      // with routers 3 and 4 dead, traffic between tiles 0 to 2 and 5 to 7 runs through segment B
      power_up(dead);
      start_random(300, 0);
      wait_clk(1000);

      @(negedge clk);
      open_loss_window();
      segment_request[1] = 1'b0;
      wait_clk(8);
      loss_window = 1'b0;
      counters_exact = 1'b0;
      wait_clk(24);
      segment_request[1] = 1'b1;
      start = cycle;
      while (!segment_b_stable()) begin
        if (cycle - start > STABLE_TIMEOUT)
          fatal("segment B never relearns its routes");
        wait_clk(100);
      end
      $display("segment B stable again %0d cycles after its reset", cycle - start);
      wait_clk(1200);
      drain();
      check_counters();
    endtask

    task automatic run_defective();
      router_set_t dead = '0;
      logic [31:0] status;
      dead[8] = 1'b1;

      node_defective[0] = 1'b1;
      apply_dead_set(dead);
      wait_power_on();
      presetn_request = 1'b1;
      wait_clk(1);
      rst_n_request = 1'b1;
      segment_request[1] = 1'b1;

      // no fault map yet: every tile held and idle
      wait_clk(50);
      for (int step = 0; step < 300; step++) begin
        for (int tile = 0; tile < TILE_COUNT; tile++) begin
          if (tile_in_ready[tile] || tile_out_valid[tile])
            fail($sformatf("tile %0d local port active before the first FAULT_MAP write", tile));
          for (int port = 0; port < LINK_COUNT; port++)
            if (edge_port(tile, port)
                && (dut_forward[tile][port].alive || dut_forward[tile][port].valid || dut_forward[tile][port].adv[12]
                    || dut_reverse[tile][port].receiver_alive || dut_reverse[tile][port].credit != '0))
              fail($sformatf("tile %0d port %0d active before the first FAULT_MAP write", tile, port));
        end
        wait_clk(1);
      end
      read_status(status);
      if (status != 32'h01)
        fail($sformatf("STATUS %h before the first FAULT_MAP write, expected 01", status));

      configure_segment_a(dead);
      start_random(300, 40);
      wait_clk(1500);
      drain();
      check_counters();
      edge_mark_cleared();
      edge_mark_from_b();
      edge_marks_counted();
      whole_edge_cut();
    endtask

    // T2 of the model-check notes. Segment A's map marks router 8 while segment B runs it, so the
    // two links between them must stay down on A's side. Once A clears the mark, both links must
    // carry both VCs in both directions and every credit must be home when the ring is idle.
    task automatic edge_mark_cleared();
      int edge_cores [] = '{8, 10, 7, 6};
      int edge_ports [2] = '{PORT_RING_EAST, PORT_EXPRESS_EAST};
      int edge_tiles [2] = '{7, 6};
      longint out_before [2][VC_COUNT];
      longint in_before [2][VC_COUNT];
      longint window_start;
      longint permille [];

      disable_injection();
      wait_idle();

      // router 8 back in service with segment B's map clear
      node_held[0] = 1'b1;
      wait_clk(4);
      node_defective[0] = 1'b0;
      write_fault_map('0, router_set_t'(1) << 8, '0);
      wait_routes_stable();
      write_fault_map('0);
      wait_routes_stable();
      enable_injection();

      // 7 to 8 over the ring link and 6 to 10 over the express link, and back, each on both VCs
      foreach (edge_cores[index]) begin
        start_stream(edge_cores[index], edge_cores[index ^ 2]);
        gen_mixed_src[edge_cores[index]] = 1'b1;
        delivered_count[edge_cores[index]] = 0;
      end
      foreach (edge_tiles[link])
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          out_before[link][vc] = edge_out_vc[edge_tiles[link]][edge_ports[link]][vc];
          in_before[link][vc] = edge_in_vc[edge_tiles[link]][edge_ports[link]][vc];
        end
      window_start = cycle;
      measure_streams(edge_cores, 1200, permille);
      foreach (permille[index]) begin
        $display("stream into core %0d after the edge mark cleared: %0d permille", edge_cores[index],
                 permille[index]);
        if (permille[index] < (index % 2 == 0 ? 1000 : 666))
          fail($sformatf("stream into core %0d runs at %0d permille after the edge mark cleared",
                         edge_cores[index], permille[index]));
      end
      foreach (edge_tiles[link])
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          automatic longint leaving = edge_out_vc[edge_tiles[link]][edge_ports[link]][vc] - out_before[link][vc];
          automatic longint entering = edge_in_vc[edge_tiles[link]][edge_ports[link]][vc] - in_before[link][vc];
          automatic longint floor = (cycle - window_start) / 4;
          $display("tile %0d port %0d VC %0d: %0d flits out, %0d in over %0d cycles", edge_tiles[link],
                   edge_ports[link], vc, leaving, entering, cycle - window_start);
          if (leaving < floor || entering < floor)
            fail($sformatf("tile %0d port %0d VC %0d carried %0d flits out and %0d in over %0d cycles",
                           edge_tiles[link], edge_ports[link], vc, leaving, entering, cycle - window_start));
        end
      drain();

      // IDLE counts a link's credits only while both its alive signals are high.
      foreach (edge_tiles[link])
        if (!dut_forward[edge_tiles[link]][edge_ports[link]].alive
            || !dut_reverse[edge_tiles[link]][edge_ports[link]].receiver_alive
            || !forward_sink[edge_tiles[link]][edge_ports[link]].alive
            || !reverse_sink[edge_tiles[link]][edge_ports[link]].receiver_alive)
          fail($sformatf("link of tile %0d port %0d to router 8 is down at idle", edge_tiles[link],
                         edge_ports[link]));
      check_counters();
    endtask

    // The other way round: segment B's map marks tile 6, which segment A runs, so router 8 takes its
    // express link to tile 6 out of use and tile 6 sees its alive low. The two reach each other only
    // through tile 7, whose ring east input is then the only one bound for its ring west output.
    task automatic edge_mark_from_b();
      disable_injection();
      wait_idle();
      write_fault_map('0, '0, router_set_t'(1) << 6);
      wait_clk(50);
      wait_routes_stable();
      enable_injection();
      for (int flit = 0; flit < 30; flit++) begin
        send_queue[8].push_back(make_flit(8, id_of(6), 1'b0));
        send_queue[6].push_back(make_flit(6, id_of(8), 1'b0));
      end
      wait_delivered("bursts between router 8 and tile 6 through tile 7");
      drain();
      check_counters();
    endtask

    // C1 of the model-check notes at every edge link, counted credit by credit. Segment B clears
    // its mark of tile 6 while segment A marks routers 9 and 15, which segment B runs, then A marks
    // router 14 alone, and then A clears its marks. While a link is cut neither end may pay the
    // other a credit. Once it comes back each end must pay exactly BUFFER_DEPTH per VC, VC 0
    // included, which the dateline keeps off the west edge links, and then one credit per flit.
    // Router 8's link into tile 6 was down when the tables last froze, so its rise makes segment A
    // wait again. It comes up in the first write's relearn state, long before the CONTROL write
    // ends the wait. Marking 14 and 15 together would take down every link of B's east edge, and B
    // would wait for good and hold A through its wait distance, which whole_edge_cut takes on.
    task automatic edge_marks_counted();
      int express_cores [] = '{0, 14, 1, 15, 7, 9};
      int ring_cores [] = '{0, 15};
      router_set_t a_marks = '0;
      link_set_t arming = '0;
      longint permille [];

      // Segment B clears its mark of tile 6 while segment A marks routers that segment B runs.
      a_marks[9] = 1'b1;
      a_marks[15] = 1'b1;
      disable_injection();
      wait_idle();
      start_ledger();
      write_fault_map('0, a_marks);
      wait_clk(400);
      wait_routes_stable();
      freeze_tables();
      wait_links_settled();
      wait_clk(20);
      arming[6][PORT_EXPRESS_EAST] = 1'b1;
      check_ledger("segment B's mark of tile 6 cleared, routers 9 and 15 marked by segment A alone", arming);
      expect_refrozen("segment B's mark of tile 6 cleared");

      // router 14 marked by segment A alone
      a_marks = '0;
      a_marks[14] = 1'b1;
      start_ledger();
      write_fault_map('0, a_marks);
      wait_routes_stable();
      freeze_tables();
      wait_links_settled();
      wait_clk(20);
      arming = '0;
      arming[0][PORT_RING_WEST] = 1'b1;
      arming[1][PORT_EXPRESS_WEST] = 1'b1;
      arming[7][PORT_EXPRESS_EAST] = 1'b1;
      check_ledger("router 14 marked by segment A alone", arming);
      expect_refrozen("router 14 marked by segment A alone");

      // the marks cleared
      start_ledger();
      write_fault_map('0);
      wait_routes_stable();
      freeze_tables();
      wait_links_settled();
      wait_clk(20);
      arming = '0;
      arming[0][PORT_EXPRESS_WEST] = 1'b1;
      check_ledger("marks of segment A cleared", arming);
      expect_refrozen("marks of segment A cleared");

      // each link that came back carries a stream both ways
      enable_injection();
      for (int index = 0; index < express_cores.size(); index += 2) begin
        start_stream(express_cores[index], express_cores[index + 1]);
        start_stream(express_cores[index + 1], express_cores[index]);
      end
      foreach (express_cores[index]) begin
        gen_mixed_src[express_cores[index]] = 1'b1;
        delivered_count[express_cores[index]] = 0;
      end
      measure_streams(express_cores, 1200, permille);
      foreach (permille[index])
        if (permille[index] < 666)
          fail($sformatf("express stream into core %0d runs at %0d permille after the marks cleared",
                         express_cores[index], permille[index]));
      stop_traffic();
      wait_delivered("express streams after the marks cleared");
      start_stream(0, 15);
      start_stream(15, 0);
      foreach (ring_cores[index])
        delivered_count[ring_cores[index]] = 0;
      measure_streams(ring_cores, 1200, permille);
      foreach (permille[index])
        if (permille[index] < 1000)
          fail($sformatf("ring stream into core %0d runs at %0d permille after the marks cleared",
                         ring_cores[index], permille[index]));
      drain();
      check_ledger("streams over the links that came back", arming);
      check_counters();
    endtask

    // Segment B clears its mark of tile 6 in the write in which segment A marks routers 9, 14 and 15,
    // which B runs. Every link of B's east edge is then cut, so B waits for good and A waits with it
    // on B's wait distance. Router 8's link into tile 6 comes up meanwhile and neither end arms it.
    // A holds no flit, so it must read IDLE and take the FAULT_MAP write that clears its marks, and
    // once both segments freeze, each link that came back must arm exactly once and carry traffic.
    task automatic whole_edge_cut();
      router_set_t a_marks = '0;
      link_set_t arming = '0;
      logic [31:0] status;

      // segment B marks tile 6 again
      disable_injection();
      wait_idle();
      write_fault_map('0, '0, router_set_t'(1) << 6);
      wait_routes_stable();
      freeze_tables();
      wait_links_settled();
      wait_clk(20);
      expect_refrozen("segment B marks tile 6 again");

      // every link of B's east edge cut
      a_marks[9] = 1'b1;
      a_marks[14] = 1'b1;
      a_marks[15] = 1'b1;
      start_ledger();
      write_fault_map('0, a_marks);
      wait_routes_stable();
      freeze_tables();
      wait_clk(1000);
      read_status(status);
      if (status != 32'h09)
        fail($sformatf("STATUS %h with every link of B's east edge cut and no flit in segment A, expected 09 (IDLE, MAP_LOADED)",
                       status));
      if (!segment_waiting[1])
        fail("segment B does not wait with every link of its east edge cut");
      if (!segment_b_idle())
        fail("a router of segment B is busy with every link of its east edge cut and no flit in the ring");
      check_ledger("every link of B's east edge cut", arming);
      $display("every link of B's east edge cut: STATUS %h, segment B waits %0d", status, segment_waiting[1]);

      // the marks cleared
      write_fault_map('0);
      wait_routes_stable();
      freeze_tables();
      wait_links_settled();
      wait_clk(20);
      arming[6][PORT_EXPRESS_EAST] = 1'b1;
      arming[7][PORT_EXPRESS_EAST] = 1'b1;
      arming[0][PORT_RING_WEST] = 1'b1;
      arming[0][PORT_EXPRESS_WEST] = 1'b1;
      arming[1][PORT_EXPRESS_WEST] = 1'b1;
      check_ledger("the marks cleared after every link of B's east edge was cut", arming);
      expect_refrozen("the marks cleared after every link of B's east edge was cut");
      if (!segment_b_stable())
        fail("segment B still waits after the marks cleared");

      enable_injection();
      start_random(300, 40);
      wait_clk(1000);
      drain();
      check_ledger("traffic after every link of B's east edge was cut", arming);
      check_counters();
    endtask

    // T3 of the model-check notes. Two FAULT_MAP writes change the map while the links of segment A
    // stay up: the first marks router 9, which segment B keeps running, and the second clears the
    // mark. A RING_LAST_ID write to 31 and back goes with them, which clears every table of segment
    // A, so that routes_stable falls and rises under every armed link. A link armed again at the rise
    // would pay BUFFER_DEPTH credits per VC more, which the ledger of the edge links counts, and
    // inside the segment full buffers on both VCs behind held cores then overflow.
    task automatic map_rewrite_links_up();
      logic [31:0] status;
      link_set_t arming = '0;
      disable_injection();
      wait_idle();
      start_ledger();
      // The ring size goes first, while router 9's link is still cut or still armed. With the mark
      // cleared first, the link would wait for the freeze to arm, and the guard would refuse the
      // ring size on the busy link.
      for (int write = 0; write < 2; write++) begin
        write_expect(ADDR_RING_LAST_ID, write == 0 ? 32'd31 : 32'(ring_last), 4'hF, 1'b0, "ring size with the links up");
        write_fault_map('0, write == 0 ? router_set_t'(1) << 9 : '0);
        read_status(status);
        if (status[STATUS_ROUTES_STABLE])
          fail($sformatf("STATUS %h shows ROUTES_STABLE right after a FAULT_MAP and RING_LAST_ID change", status));
        wait_routes_stable();
        freeze_tables();
      end
      wait_clk(20);
      arming[7][PORT_EXPRESS_EAST] = 1'b1;
      check_ledger("two map and ring size changes with the links up", arming);
      enable_injection();
      fill_behind_held_cores(40);
      drain();
      check_ledger("buffers filled after two map and ring size changes", arming);
      check_counters();
    endtask

    // Every core of segment A stops taking flits while each sends a burst to the next two tiles,
    // alternating the VC, so that the buffers of every link on the way fill up.
    task automatic fill_behind_held_cores(input int count);
      held_ready_mask = '1;
      for (int core = 0; core < TILE_COUNT; core++)
        for (int flit = 0; flit < count; flit++)
          send_queue[core].push_back(make_flit(core, id_of((core + 1 + flit % 2) % TILE_COUNT), 1'b0,
                                               flit / 2 % 2 == 1 ? int'(id_of(core) ^ 1'b1) : -1));
      wait_clk(300);
      for (int core = 0; core < TILE_COUNT - 2; core++)
        if (send_queue[core].size() == 0)
          fail($sformatf("core %0d placed its whole burst, so the links behind the held cores never filled", core));
      held_ready_mask = '0;
      wait_delivered("bursts behind held cores");
    endtask


    // T2, T3 and the counted C1 case alone. The twelve runs of the sign-off end with them, in
    // defective and random.
    task automatic run_edge_mark();
      power_up(router_set_t'(1) << 8);
      edge_mark_cleared();
    endtask

    task automatic run_edge_counted();
      power_up('0);
      disable_injection();
      wait_idle();
      write_fault_map('0, '0, router_set_t'(1) << 6);
      wait_clk(400);
      wait_routes_stable();
      enable_injection();
      edge_marks_counted();
    endtask

    task automatic run_map_rewrite();
      power_up('0);
      start_random(300, 40);
      wait_clk(500);
      drain();
      map_rewrite_links_up();
    endtask

    // RUN OPTIONS
    // +drain_seed=N and +drain_count=K replace the drain run's sequences with K seeds from N, and
    // +change_seed=N and +change_count=K those of the change run.
    // +overlap_seed=N gives both sequences of the overlap run the seed N, and +overlap_order=east or
    // west runs one of them alone. +far_seed=N and +far_order=west or east do the same for the far
    // run, where the order names the side of segment A's neighbour X.
    int          drain_seeds [$];
    int          drain_sequences;
    int          change_seeds [$];
    int          change_sequences;
    int          overlap_seeds [2];
    string       overlap_order;
    int          far_seeds [2];
    string       far_order;
    longint      far_released;                  // shared with the processes that a far sequence forks
    longint      far_taken_at;
    logic        far_watching;
    int unsigned sequence_state;

    // K seeds from N for +NAME_seed=N +NAME_count=K, else the run's own.
    function automatic void seeds_from(input string name, input int defaults [], ref int seeds [$]);
      int first;
      int count;
      seeds.delete();
      if ($value$plusargs({name, "_seed=%d"}, first)) begin
        if (!$value$plusargs({name, "_count=%d"}, count))
          count = 1;
        for (int index = 0; index < count; index++)
          seeds.push_back(first + index);
      end else begin
        foreach (defaults[index])
          seeds.push_back(defaults[index]);
      end
    endfunction

    function automatic void read_run_options();
      int first;
      seeds_from("drain", DRAIN_SEEDS, drain_seeds);
      drain_sequences = drain_seeds.size();
      seeds_from("change", CHANGE_SEEDS, change_seeds);
      change_sequences = change_seeds.size();
      overlap_seeds = OVERLAP_SEEDS;
      if ($value$plusargs("overlap_seed=%d", first))
        overlap_seeds = '{first, first};
      if (!$value$plusargs("overlap_order=%s", overlap_order))
        overlap_order = "both";
      far_seeds = FAR_SEEDS;
      if ($value$plusargs("far_seed=%d", first))
        far_seeds = '{first, first};
      if (!$value$plusargs("far_order=%s", far_order))
        far_order = "both";
    endfunction

    // The drain and overlap sequences draw from their own generator, so that a seed repeats its
    // sequence wherever it stands in a run.
    function automatic int sequence_random(input int low, input int high);
      sequence_state ^= sequence_state << 13;
      sequence_state ^= sequence_state >> 17;
      sequence_state ^= sequence_state << 5;
      return low + int'(sequence_state % (high - low + 1));
    endfunction

    // Flits that a core holds but has not handed over are forgotten, as the core would.
    function automatic void discard_offers();
      for (int core = 0; core < MAX_ROUTERS; core++) begin
        send_queue[core].delete();
        head_pending[core] = 1'b0;
      end
    endfunction

    function automatic logic segment_b_alive();
      for (int node = 0; node < TILE_COUNT; node++)
        if (!node_alive[node])
          return 1'b0;
      return 1'b1;
    endfunction

    // DRAIN WITH A NEIGHBOUR RESET
    // A ring of three segments, with segment A between C (routers 16 to 23) to its west and B
    // (routers 8 to 15) to its east. Each sequence fills A's buffers with flits for B behind slow
    // receivers at both edges, disables injection everywhere and resets B.
    task automatic run_drain_reset();
      set_ring(3 * TILE_COUNT);
      power_up('0);
      foreach (drain_seeds[index])
        drain_sequence(drain_seeds[index]);
      counters_exact = 1'b0;
      check_counters();
    endtask

    task automatic drain_sequence(input int seed);
      int slow_routers [4] = '{TILE_COUNT, TILE_COUNT + 1, 3 * TILE_COUNT - 2, 3 * TILE_COUNT - 1};
      router_set_t segment_b = '0;
      int fill_cycles;
      int reset_gap;
      int reset_cycles;
      longint released;
      longint lost_before = lost_count;
      longint idle_cycles;
      int vanished = 0;
      logic [31:0] status;

      sequence_state = 32'(seed) * 32'd2654435761 + 32'd1;
      fill_cycles = sequence_random(100, 600);
      reset_gap = sequence_random(0, 20);
      reset_cycles = sequence_random(500, 3000);
      for (int router = TILE_COUNT; router < 2 * TILE_COUNT; router++)
        segment_b[router] = 1'b1;
      $display("drain_reset seed %0d at cycle %0d: fill %0d cycles, routers 8 to 15 reset %0d cycles after the disable, for %0d cycles",
               seed, cycle, fill_cycles, reset_gap, reset_cycles);

      // traffic behind slow receivers
      offer_permille = 1000;
      out_ready_permille = 1000;
      foreach (slow_routers[index])
        node_hold_until[slow_routers[index] - FIRST_NODE] = cycle + sequence_random(100, 600);
      for (int core = 0; core < TILE_COUNT; core++) begin
        gen_mode[core] = GEN_DRAIN;
        gen_rate[core] = 1000;
        gen_queue_limit[core] = 4;
      end
      wait_clk(fill_cycles);

      // injection off in every segment, then segment B's clk reset
      stop_traffic();
      disable_injection();
      wait_clk(4);
      discard_offers();
      wait_clk(reset_gap);
      @(negedge clk);
      start_losses(segment_b);
      segment_request[1] = 1'b0;
      wait_clk(reset_cycles);
      segment_request[1] = 1'b1;
      released = cycle;
      while (!segment_b_alive()) begin
        if (cycle - released > 100)
          fatal("routers 8 to 15 do not raise alive after their reset");
        wait_clk(1);
      end
      wait_clk(8);
      lossy_routers = '0;

      // IDLE in every segment, the flits for B delivered
      forever begin
        read_status(status);
        if (status[STATUS_IDLE] && segment_b_idle()) begin
          wait_clk(20);
          read_status(status);
          if (status[STATUS_IDLE] && segment_b_idle())
            break;
        end
        if (cycle - released > DRAIN_IDLE_BOUND) begin
          int shown = 0;
          foreach (outstanding[number])
            if (!outstanding[number].may_lose && shown < 8) begin
              shown++;
              $display("  flit %0d (%0d to %0d) last seen at router %0d, heading %0d", number,
                       outstanding[number].src, outstanding[number].dest, outstanding[number].at,
                       outstanding[number].heading);
            end
          fatal($sformatf("drain_reset seed %0d: the ring is not idle %0d cycles after the reset of routers 8 to 15 ended (STATUS %h, %0d flits outstanding)",
                          seed, DRAIN_IDLE_BOUND, status, pending_deliveries));
        end
        wait_clk(50);
      end
      idle_cycles = cycle - released;

      // Whatever is left was lost in B or dropped as unreachable on the way.
      foreach (outstanding[number]) begin
        if (outstanding[number].may_lose) begin
          lost_count++;
        end else if (outstanding[number].expect_drop) begin
          dropped_count++;
        end else begin
          vanished++;
          pending_deliveries--;
        end
      end
      outstanding.delete();
      drop_anywhere += vanished;
      dropped_count += vanished;
      $display("drain_reset seed %0d: idle %0d cycles after the reset ended, %0d flits lost in segment B, %0d dropped on the way",
               seed, idle_cycles, lost_count - lost_before, vanished);
      wait_routes_stable();
      enable_injection();
    endtask

    // OVERLAPPING SEGMENT RESETS
    // A ring of three segments. One neighbour of segment A is reset and stays down, and A is reset
    // while it is down. A must wait for the neighbour, with ROUTES_STABLE 0 and its local ports
    // closed, and freeze no earlier than STABLE_CYCLES after its last edge link came up. A's cores
    // offer their flits for the neighbour from the fetch on, and the other neighbour's cores from
    // the neighbour's release. Every flit must arrive, with the minimal hop and visit checks on
    // every link that the bench sees.
    task automatic run_overlap_reset();
      set_ring(3 * TILE_COUNT);
      power_up('0);
      start_random(300, 0);
      wait_clk(500);
      drain();
      if (overlap_order != "west")
        overlap_sequence(overlap_seeds[0], 1'b1);
      if (overlap_order != "east")
        overlap_sequence(overlap_seeds[1], 1'b0);
      counters_exact = 1'b0;
      check_counters();
    endtask

    function automatic void request_neighbour(input logic east, input logic running);
      if (east)
        segment_request[1] = running;
      else
        segment_request[2] = running;
    endfunction

    function automatic logic faces(input int tile, input int port, input int first);
      return edge_port(tile, port) && tile_far_router[tile][port] >= first
             && tile_far_router[tile][port] < first + TILE_COUNT;
    endfunction

    // Whether every edge link from routers first to first + 7 has come up since the cycle `since`
    function automatic logic neighbour_up(input int first, input longint since);
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int port = 0; port < LINK_COUNT; port++)
          if (faces(tile, port, first) && (link_rise_at[tile][port] < since || !link_up_before[tile][port]))
            return 1'b0;
      return 1'b1;
    endfunction

    task automatic overlap_sequence(input int seed, input logic east_first);
      int first = east_first ? TILE_COUNT : 2 * TILE_COUNT;
      int other = east_first ? 2 * TILE_COUNT : TILE_COUNT;
      string routers = $sformatf("routers %0d to %0d", first, first + TILE_COUNT - 1);
      int neighbour_gap;
      int reset_cycles;
      int release_gap;
      longint start;
      longint fetched;
      longint released = -1;
      longint last_rise = -1;
      longint stable_after = -1;
      longint taken_after = -1;
      longint delivered_after;
      int zero_reads = 0;
      logic watching = 1'b1;
      logic [31:0] status;

      sequence_state = 32'(seed) * 32'd2654435761 + 32'd1;
      neighbour_gap = sequence_random(50, 300);
      reset_cycles = sequence_random(10, 200);
      release_gap = sequence_random(100, 2000);
      $display("overlap_reset seed %0d at cycle %0d: %s reset, segment A reset %0d cycles later for %0d cycles, the neighbour released %0d cycles after the fetch",
               seed, cycle, routers, neighbour_gap, reset_cycles, OVERLAP_HOLD + release_gap);

      // neighbour down, then segment A's clk reset
      @(negedge clk);
      request_neighbour(east_first, 1'b0);
      wait_clk(neighbour_gap);
      reset_segment_a(reset_cycles);
      wait_routes_settle_status();
      fetched = cycle;
      for (int core = 0; core < TILE_COUNT; core++)
        for (int router = first; router < first + TILE_COUNT; router++)
          repeat (4)
            send_queue[core].push_back(make_flit(core, id_of(router), 1'b0));

      // local ports closed until STABLE_CYCLES after the last edge link came up
      fork
        begin
          logic reported = 1'b0;
          while (watching) begin
            if (tile_in_ready.or()) begin
              if (released < 0) begin
                if (!reported)
                  fail($sformatf("overlap_reset seed %0d: segment A raises local_in_ready %0d cycles after the fetch while %s are in reset",
                                 seed, cycle - fetched, routers));
                reported = 1'b1;
              end else if (last_rise < 0 || cycle < last_rise + STABLE_CYCLES) begin
                if (!reported)
                  fail($sformatf("overlap_reset seed %0d: segment A raises local_in_ready %0d cycles after the release of %s, before STABLE_CYCLES after its last edge link came up",
                                 seed, cycle - released, routers));
                reported = 1'b1;
              end else if (taken_after < 0) begin
                taken_after = cycle - released;
              end
            end
            wait_clk(1);
          end
        end
      join_none

      // The neighbour stays in reset well past the cycle in which a segment that froze without
      // it would have done so.
      while (cycle - fetched < OVERLAP_HOLD + release_gap) begin
        read_status(status);
        if (status[STATUS_ROUTES_STABLE]) begin
          fail($sformatf("overlap_reset seed %0d: STATUS %h reads ROUTES_STABLE %0d cycles after the fetch while %s are in reset",
                         seed, status, cycle - fetched, routers));
          break;
        end
        zero_reads++;
        wait_clk(100);
      end
      while (cycle - fetched < OVERLAP_HOLD + release_gap)
        wait_clk(1);

      // neighbour back, and the other neighbour's flits for it
      request_neighbour(east_first, 1'b1);
      released = cycle;
      for (int core = other; core < other + TILE_COUNT; core++)
        for (int router = first; router < first + TILE_COUNT; router++)
          repeat (2)
            send_queue[core].push_back(make_flit(core, id_of(router), 1'b0));
      while (!neighbour_up(first, released)) begin
        if (cycle - released > 100)
          fatal($sformatf("overlap_reset seed %0d: the edge links from %s do not come up after their reset",
                          seed, routers));
        wait_clk(1);
      end
      last_rise = last_link_rise();

      // ROUTES_STABLE 0 until STABLE_CYCLES after the last edge link came up
      forever begin
        read_status(status);
        if (status[STATUS_ROUTES_STABLE])
          break;
        if (cycle - released > OVERLAP_DELIVERY_BOUND)
          fatal($sformatf("overlap_reset seed %0d: STATUS %h, segment A does not freeze %0d cycles after the release of %s",
                          seed, status, OVERLAP_DELIVERY_BOUND, routers));
        zero_reads++;
        wait_clk(100);
      end
      if (cycle < last_rise + STABLE_CYCLES)
        fail($sformatf("overlap_reset seed %0d: STATUS %h reads ROUTES_STABLE %0d cycles after the last edge link came up",
                       seed, status, cycle - last_rise));
      stable_after = cycle - released;
      wait_routes_stable();
      resume_checks();

      // Every flit delivered, then IDLE in every segment. A flit that circles fails its first
      // hop off a minimal route, and the run stops once the errors pile up.
      while (!cores_empty() || pending_deliveries != 0) begin
        if (cycle - released > OVERLAP_DELIVERY_BOUND || errors > 100) begin
          int shown = 0;
          foreach (outstanding[number])
            if (shown < 8) begin
              shown++;
              $display("  flit %0d (%0d to %0d) last seen at router %0d, heading %0d", number,
                       outstanding[number].src, outstanding[number].dest, outstanding[number].at,
                       outstanding[number].heading);
            end
          fatal($sformatf("overlap_reset seed %0d: %0d flits outstanding and %0d still in the cores %0d cycles after %s left reset, their links up after %0d, segment A taking flits after %0d and reading ROUTES_STABLE after %0d (-1 not yet)",
                          seed, pending_deliveries, offers_waiting(), cycle - released, routers,
                          last_rise - released, taken_after, stable_after));
        end
        wait_clk(20);
      end
      watching = 1'b0;
      delivered_after = cycle - released;
      start = cycle;
      forever begin
        read_status(status);
        if (status[STATUS_IDLE] && segment_b_idle())
          break;
        if (cycle - start > OVERLAP_IDLE_BOUND)
          fatal($sformatf("overlap_reset seed %0d: the ring is not idle %0d cycles after the last delivery (STATUS %h)",
                          seed, OVERLAP_IDLE_BOUND, status));
        wait_clk(20);
      end
      $display("overlap_reset seed %0d: ROUTES_STABLE read 0 %0d times from the fetch; after the neighbour's release its links were up at %0d, segment A took flits from %0d, read ROUTES_STABLE from %0d, every flit delivered after %0d, idle after %0d",
               seed, zero_reads, last_rise - released, taken_after, stable_after, delivered_after,
               cycle - released);
    endtask

    // FAR SEGMENT RESET
    // A ring of five segments (RING_LAST_ID 39) with segment A as R. Segment Y, two away from R, is
    // reset and stays down, then R's neighbour X and R are reset with overlapping windows. X waits
    // for Y and sends a wait distance of 1, so R must wait while it hears it, with ROUTES_STABLE 0
    // and its local ports closed, and freeze no earlier than STABLE_CYCLES after it last heard one.
    // Meanwhile the input that faces R's other neighbour W reads 1 to 7 for a few cycles each,
    // as a waiting W would send. R's cores offer flits for Y from the fetch on, W's cores from Y's
    // release, and R's cores again once every segment is stable. Every flit must arrive, on
    // minimal routes, and every segment must read IDLE again.
    task automatic run_far_reset();
      set_ring(5 * TILE_COUNT);
      power_up('0);
      start_random(300, 0);
      wait_clk(500);
      drain();
      if (far_order != "east")
        far_sequence(far_seeds[0], 1'b0);
      if (far_order != "west")
        far_sequence(far_seeds[1], 1'b1);
      counters_exact = 1'b0;
      check_counters();
      if (wait_checked_reset == 0 || wait_checked_frozen == 0 || wait_checked_down == 0)
        fail("far_reset: segment A's wait outputs were not checked in reset, frozen and with an edge down");
      for (int heard = 1; heard < 8; heard++)
        if (wait_checked_passed[heard] == 0)
          fail($sformatf("far_reset: no cycle checked segment A's wait output after hearing %0d", heard));
    endtask

    task automatic far_sequence(input int seed, input logic east_x);
      int x_segment = east_x ? 1 : SEGMENT_SLOTS - 1;
      int y_segment = east_x ? 2 : SEGMENT_SLOTS - 2;
      int w_segment = east_x ? SEGMENT_SLOTS - 1 : 1;
      int y_first = y_segment * TILE_COUNT;
      int w_first = w_segment * TILE_COUNT;
      string routers = $sformatf("routers %0d to %0d", y_first, y_first + TILE_COUNT - 1);
      int x_gap;
      int a_gap;
      int reset_cycles;
      int x_release_gap;
      int hold;
      int sweep_at;
      longint fetched;
      longint stable_at = -1;
      longint delivered_at;
      longint start;
      int zero_reads = 0;
      logic [31:0] status;

      far_released = -1;
      far_taken_at = -1;
      far_watching = 1'b1;
      sequence_state = 32'(seed) * 32'd2654435761 + 32'd1;
      x_gap = sequence_random(50, 300);
      a_gap = sequence_random(0, 100);
      reset_cycles = sequence_random(10, 200);
      x_release_gap = sequence_random(0, 100);
      hold = STABLE_CYCLES + sequence_random(2100, 4000);
      sweep_at = sequence_random(200, 1500);
      $display("far_reset seed %0d at cycle %0d: %s reset, routers %0d to %0d reset %0d cycles later, segment A reset %0d cycles after them for %0d cycles and released %0d cycles before them; %s released %0d cycles after the fetch",
               seed, cycle, routers, x_segment * TILE_COUNT, x_segment * TILE_COUNT + TILE_COUNT - 1, x_gap, a_gap,
               reset_cycles, x_release_gap, routers, hold);

      // Y down, then X and segment A with overlapping resets
      @(negedge clk);
      segment_request[y_segment] = 1'b0;
      wait_clk(x_gap);
      segment_request[x_segment] = 1'b0;
      wait_clk(a_gap);
      reset_segment_a(reset_cycles);
      fork
        begin
          wait_clk(x_release_gap);
          segment_request[x_segment] = 1'b1;
        end
      join_none
      wait_routes_settle_status();
      fetched = cycle;
      for (int core = 0; core < TILE_COUNT; core++)
        for (int router = y_first; router < y_first + TILE_COUNT; router++)
          repeat (4)
            send_queue[core].push_back(make_flit(core, id_of(router), 1'b0));

      // local ports closed while Y is down and until STABLE_CYCLES after the last wait heard, and
      // W's distance swept on the input that faces it
      fork
        begin
          while (far_watching) begin
            if (tile_in_ready.or() && far_taken_at < 0) begin
              far_taken_at = cycle;
              if (far_released < 0)
                fail($sformatf("far_reset seed %0d: segment A raises local_in_ready %0d cycles after the fetch while %s are in reset",
                               seed, cycle - fetched, routers));
              else if (cycle < wait_heard_last + STABLE_CYCLES)
                fail($sformatf("far_reset seed %0d: segment A raises local_in_ready %0d cycles after it last heard a wait distance",
                               seed, cycle - wait_heard_last));
            end
            wait_clk(1);
          end
        end
        begin
          wait_clk(sweep_at);
          for (int value = 1; value < 8; value++) begin
            if (east_x)
              wait_forced_west = value;
            else
              wait_forced_east = value;
            wait_clk(FAR_SWEEP_CYCLES);
          end
          wait_forced_east = -1;
          wait_forced_west = -1;
        end
      join_none

      // ROUTES_STABLE 0 until Y's release, which comes well after a segment that froze without it
      // would have done so
      while (cycle - fetched < hold) begin
        read_status(status);
        if (status[STATUS_ROUTES_STABLE]) begin
          fail($sformatf("far_reset seed %0d: STATUS %h reads ROUTES_STABLE %0d cycles after the fetch while %s are in reset",
                         seed, status, cycle - fetched, routers));
          break;
        end
        zero_reads++;
        wait_clk(100);
      end
      while (cycle - fetched < hold)
        wait_clk(1);

      // Y back, and W's flits for it
      segment_request[y_segment] = 1'b1;
      far_released = cycle;
      for (int core = w_first; core < w_first + TILE_COUNT; core++)
        for (int router = y_first; router < y_first + TILE_COUNT; router++)
          repeat (2)
            send_queue[core].push_back(make_flit(core, id_of(router), 1'b0));

      // every segment stable, segment A no earlier than STABLE_CYCLES after the last wait heard
      forever begin
        read_status(status);
        if (status[STATUS_ROUTES_STABLE] && stable_at < 0) begin
          stable_at = cycle;
          if (cycle < wait_heard_last + STABLE_CYCLES)
            fail($sformatf("far_reset seed %0d: STATUS %h reads ROUTES_STABLE %0d cycles after segment A last heard a wait distance",
                           seed, status, cycle - wait_heard_last));
        end
        if (stable_at >= 0 && segment_b_stable())
          break;
        if (cycle - far_released > FAR_DELIVERY_BOUND)
          fatal($sformatf("far_reset seed %0d: STATUS %h, the ring is not stable %0d cycles after the release of %s",
                          seed, status, FAR_DELIVERY_BOUND, routers));
        zero_reads++;
        wait_clk(100);
      end
      resume_checks();
      for (int core = 0; core < TILE_COUNT; core++)
        for (int router = y_first; router < y_first + TILE_COUNT; router++)
          repeat (2)
            send_queue[core].push_back(make_flit(core, id_of(router), 1'b0));

      // every flit delivered, then IDLE in every segment
      while (!cores_empty() || pending_deliveries != 0) begin
        if (cycle - far_released > FAR_DELIVERY_BOUND || errors > 100) begin
          int shown = 0;
          foreach (outstanding[number])
            if (shown < 8) begin
              shown++;
              $display("  flit %0d (%0d to %0d) last seen at router %0d, heading %0d", number,
                       outstanding[number].src, outstanding[number].dest, outstanding[number].at,
                       outstanding[number].heading);
            end
          fatal($sformatf("far_reset seed %0d: %0d flits outstanding and %0d still in the cores %0d cycles after %s left reset, segment A taking flits after %0d and reading ROUTES_STABLE after %0d (-1 not yet)",
                          seed, pending_deliveries, offers_waiting(), cycle - far_released, routers,
                          far_taken_at < 0 ? -1 : far_taken_at - far_released, stable_at < 0 ? -1 : stable_at - far_released));
        end
        wait_clk(20);
      end
      far_watching = 1'b0;
      delivered_at = cycle;
      start = cycle;
      forever begin
        read_status(status);
        if (status[STATUS_IDLE] && segment_b_idle())
          break;
        if (cycle - start > FAR_IDLE_BOUND)
          fatal($sformatf("far_reset seed %0d: the ring is not idle %0d cycles after the last delivery (STATUS %h)",
                          seed, FAR_IDLE_BOUND, status));
        wait_clk(20);
      end
      $display("far_reset seed %0d: ROUTES_STABLE read 0 %0d times from the fetch; after the release of %s segment A last heard a wait distance at %0d, took flits from %0d, read ROUTES_STABLE from %0d, every flit delivered after %0d, idle after %0d",
               seed, zero_reads, routers, wait_heard_last - far_released, far_taken_at - far_released, stable_at - far_released,
               delivered_at - far_released, cycle - far_released);

      // A frozen segment A neither heeds nor passes on a wait distance, here 1 to 7 from W's side.
      for (int value = 1; value < 8; value++) begin
        if (east_x)
          wait_forced_west = value;
        else
          wait_forced_east = value;
        wait_clk(FAR_SWEEP_CYCLES);
      end
      wait_forced_east = -1;
      wait_forced_west = -1;
      wait_clk(8);
      read_status(status);
      if (!status[STATUS_ROUTES_STABLE] || !tile_in_ready.and())
        fail($sformatf("far_reset seed %0d: STATUS %h, and %0d of 8 local_in_ready high, after a wait distance heard while frozen",
                       seed, status, tile_in_ready.sum() with (int'(item))));
    endtask

    // RESET DURING A FAULT-MAP CHANGE
    // A ring of 32 routers (RING_LAST_ID 31) in four segments, with segment A as R between B
    // (routers 8 to 15) to its east and D (routers 24 to 31) to its west. After power-up, traffic
    // and a drain, each sequence runs the fault-map change of the integration notes with the old
    // map: INJECT_ENABLE cleared and IDLE read everywhere, then B, C and D take their FAULT_MAP
    // writes and relearn. 50 to 500 cycles later, before A's own write, A's rst_n falls for 10 to
    // 200 cycles. Once STATUS reads CLK_RESET 0, A's FAULT_MAP write is repeated every
    // CHANGE_RETRY_CYCLES while it ends with PSLVERR, and must be taken within CHANGE_TAKE_BOUND,
    // because A holds no flit. The procedure then ends, streams cross both edges of A and pass
    // through it beside random traffic, every flit must arrive on minimal routes, and every
    // segment must read IDLE.
    task automatic run_change_reset();
      set_ring(4 * TILE_COUNT);
      power_up('0);
      start_random(300, 0);
      wait_clk(500);
      drain();
      foreach (change_seeds[index])
        change_sequence(change_seeds[index]);
      counters_exact = 1'b0;
      check_counters();
    endtask

    // Step 3 of the change in the behavioural segments: each takes its FAULT_MAP write, which its
    // guard would refuse while the segment is enabled or busy, and relearns.
    function automatic void relearn_other_segments(input int seed);
      for (int segment = 1; segment * TILE_COUNT < ring_routers; segment++)
        for (int router = segment * TILE_COUNT; router < (segment + 1) * TILE_COUNT; router++) begin
          automatic int node = router - FIRST_NODE;
          if (node_enable[node] || !node_held[node] && !node_idle[node])
            fail($sformatf("change_reset seed %0d: router %0d is enabled or busy when its segment's FAULT_MAP is written",
                           seed, router));
          node_relearn[node] = 1'b1;
        end
    endfunction

    task automatic change_sequence(input int seed);
      logic [FAULT_MAP_WIDTH-1:0] map = dut_map;
      int reset_gap;
      int reset_cycles;
      int refused = 0;
      longint fetched;
      longint taken_at;
      longint stable_at;
      longint enabled_at;
      longint delivered_before;
      logic [31:0] first_status;
      logic [31:0] status;
      logic error;

      sequence_state = 32'(seed) * 32'd2654435761 + 32'd1;
      reset_gap = sequence_random(50, 500);
      reset_cycles = sequence_random(10, 200);
      $display("change_reset seed %0d at cycle %0d: routers 8 to 31 take their FAULT_MAP writes, segment A reset %0d cycles later for %0d cycles, its FAULT_MAP write repeated every %0d cycles and due within %0d cycles of CLK_RESET 0",
               seed, cycle, reset_gap, reset_cycles, CHANGE_RETRY_CYCLES, CHANGE_TAKE_BOUND);

      // steps 1 and 2 in every segment, then step 3 in B, C and D
      disable_injection();
      wait_idle();
      relearn_other_segments(seed);

      // segment A's clk reset before its own FAULT_MAP write
      wait_clk(reset_gap);
      @(negedge clk);
      reset_segment_a(reset_cycles);
      wait_routes_settle_status();
      fetched = cycle;
      first_status = last_status;

      // step 3 in A, repeated while it ends with PSLVERR
      mask_check = 1'b0;
      forever begin
        automatic longint write_start = cycle;
        apb_write(ADDR_FAULT_MAP, 32'(map), 4'hF, error);
        if (!error)
          break;
        refused++;
        if (cycle - fetched > CHANGE_TAKE_BOUND) begin
          read_status(status);
          fatal($sformatf("change_reset seed %0d: segment A's FAULT_MAP write of %h still ends with PSLVERR %0d cycles after CLK_RESET read 0, %0d writes refused (STATUS %h, %h at the fetch)",
                          seed, map, cycle - fetched, refused, status, first_status));
        end
        while (cycle < write_start + CHANGE_RETRY_CYCLES)
          wait_clk(1);
      end
      taken_at = cycle - fetched;
      map_taken(map, dead_set, '0, '0);

      // steps 4 to 7 in every segment
      wait_routes_stable();
      stable_at = cycle - fetched;
      freeze_tables();
      wait_routes_stable();
      enable_injection();
      enabled_at = cycle - fetched;

      // across both edges of A and through it, beside random traffic
      delivered_before = delivered_total;
      start_random(200, 0);
      start_stream(7, 8);
      start_stream(8, 7);
      start_stream(0, 31);
      start_stream(31, 0);
      start_stream(30, 9);
      start_stream(9, 30);
      wait_clk(1000);
      drain();
      read_status(status);
      if (status != 32'h1B)
        fail($sformatf("change_reset seed %0d: STATUS %h after the drain, expected 1B", seed, status));
      $display("change_reset seed %0d: FAULT_MAP taken %0d cycles after CLK_RESET read 0 (STATUS %h then), %0d writes refused; routes stable after %0d, enabled after %0d, %0d flits delivered, STATUS %h at the end",
               seed, taken_at, first_status, refused, stable_at, enabled_at, delivered_total - delivered_before, status);
    endtask

    function automatic int offers_waiting();
      int total = 0;
      for (int core = 0; core < MAX_ROUTERS; core++)
        total += send_queue[core].size() + int'(head_pending[core]);
      return total;
    endfunction

    // SHORT RST_N PULSES
    // One segment closed on itself. Cores 0 to 6 stream into core 7, stop, and a pulse shorter than
    // a clk period cuts the flits on their way. Every counter must read 0 once the clk side is back,
    // and no edge alive may rise before the tiles' quiet window has ended.
    task automatic run_pulse_reset();
      logic [31:0] status;
      logic [31:0] value;
      int nonzero;
      set_ring(TILE_COUNT);
      power_up('0);
      alive_watch = 1'b1;
      for (int pulse = 0; pulse < PULSE_COUNT; pulse++) begin
        for (int core = 0; core < TILE_COUNT - 1; core++)
          start_stream(core, TILE_COUNT - 1);
        wait_clk($urandom_range(120, 60));
        stop_traffic();
        discard_offers();
        wait_clk($urandom_range(2));

        adv_check = 1'b0;
        apb_bound_check = 1'b0;
        open_loss_window();
        pulse_width_ps = PULSE_WIDTHS_PS[pulse];
        pulse_offset_ps = PULSE_OFFSETS_PS[pulse];
        pulse_requests++;
        while (pulses_done != pulse_requests)
          wait_clk(1);
        $display("pulse_reset: rst_n low for %0d ps from %0d ps after a rising clk edge, cycle %0d",
                 pulse_width_ps, pulse_offset_ps, cycle);
        settle_segment_a_reset();

        // every counter reads 0 once the clk side is back
        wait_pclk(3);
        do
          read_status(status);
        while (status[STATUS_CLK_RESET]);
        nonzero = 0;
        for (int tile = 0; tile < TILE_COUNT; tile++)
          for (int counter = 0; counter < COUNTERS_PER_TILE; counter++) begin
            read_counter(tile, counter, value);
            if (value != 0) begin
              nonzero++;
              fail($sformatf("COUNTER %0d %0d reads %0d after a %0d ps rst_n pulse", tile, counter, value,
                             pulse_width_ps));
            end
          end
        $display("pulse_reset: %0d of %0d counters read 0 after the pulse", TILE_COUNT * COUNTERS_PER_TILE - nonzero,
                 TILE_COUNT * COUNTERS_PER_TILE);
        wait_routes_settle_status();
        wait_routes_stable();
        resume_checks();
      end

      for (int core = 0; core < TILE_COUNT - 1; core++)
        start_stream(core, TILE_COUNT - 1);
      wait_clk(300);
      drain();
      check_counters();
    endtask

    // CLK RESET AGAINST THE CONFIGURATION CROSSING
    // rst_n meets a COUNTER read, a CONTROL write and the fetch after presetn at several offsets.
    // Each must end in one of the outcomes that the specification allows.
    task automatic run_crossing_reset();
      int offsets_ns [] = '{6, 10, 14, 18, 22, 26, 30, 34};
      int fetch_offsets_ns [] = '{35, 40, 45, 50, 55, 60, 65, 70, 75, 80};
      int widths_ps [] = '{16600, 17500};
      int outcomes [2];
      set_ring(TILE_COUNT);
      power_up('0);
      apb_bound_check = 1'b0;

      // CONTROL write
      outcomes = '{0, 0};
      foreach (offsets_ns[offset])
        foreach (widths_ps[width])
          cut_control_write(1000 * offsets_ns[offset], widths_ps[width], outcomes);
      $display("crossing_reset: CONTROL writes met by rst_n: %0d OKAY, %0d PSLVERR", outcomes[0], outcomes[1]);

      // fetch after presetn
      outcomes = '{0, 0};
      foreach (fetch_offsets_ns[offset])
        foreach (widths_ps[width])
          cut_fetch(1000 * fetch_offsets_ns[offset], widths_ps[width], outcomes);
      $display("crossing_reset: fetches met by rst_n: %0d ended with the values in use, %0d with the reset values",
               outcomes[0], outcomes[1]);

      // COUNTER read, each after the routes are stable again so that the count is not 0
      outcomes = '{0, 0};
      for (int offset = 1; offset < offsets_ns.size(); offset += 2)
        cut_counter_read(1000 * offsets_ns[offset], widths_ps[offset / 2 % 2], outcomes);
      $display("crossing_reset: COUNTER reads met by rst_n: %0d OKAY with the count before the reset, %0d PSLVERR",
               outcomes[0], outcomes[1]);

      wait_routes_stable();
      resume_checks();
      relearn_through_resets();
      for (int core = 0; core < TILE_COUNT - 1; core++)
        start_stream(core, TILE_COUNT - 1);
      wait_clk(300);
      drain();
      check_counters();
    endtask

    // The relearn state is kept through presetn alone and fetched again after rst_n alone, so the
    // links that the clk reset took down arm only at the CONTROL write that follows.
    task automatic relearn_through_resets();
      link_set_t arming = '0;
      disable_injection();
      wait_idle();
      write_fault_map(dead_set);
      wait_routes_stable();

      presetn_request = 1'b0;
      wait_pclk(4);
      presetn_request = 1'b1;
      wait_clk_side_back();
      adv_check = 1'b0;
      apb_bound_check = 1'b0;
      open_loss_window();
      rst_n_request = 1'b0;
      settle_segment_a_reset();
      start_ledger();
      rst_n_request = 1'b1;
      wait_routes_settle_status();
      wait_routes_stable();
      wait_clk(300);
      check_ledger("routes stable after presetn and rst_n, relearn still set", arming);
      freeze_tables();
      wait_clk(50);
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int port = 0; port < LINK_COUNT; port++)
          arming[tile][port] = edge_port(tile, port);
      check_ledger("the CONTROL write after the resets", arming);
      resume_checks();
      enable_injection();
    endtask

    task automatic wait_clk_side_back();
      logic [31:0] status;
      longint start = cycle;
      wait_pclk(3);
      do begin
        read_status(status);
        if (cycle - start > 4000)
          fatal($sformatf("STATUS %h still shows CLK_RESET 4000 cycles after a clk reset", status));
      end while (status[STATUS_CLK_RESET]);
    endtask

    // The reset process picks the request up at a falling clk edge, so it waits on the access or
    // on presetn before either can start.
    task automatic cut_reset(input int offset_ps, input int width_ps, input logic after_presetn);
      cut_offset_ps = offset_ps;
      cut_width_ps = width_ps;
      cut_after_presetn = after_presetn;
      cut_requests++;
      wait_clk(2);
    endtask

    // A write that ends with PSLVERR leaves the old value on both sides, and one that ends OKAY the
    // new value on both. The clk side's value shows in STATUS once it has fetched.
    task automatic cut_control_write(input int offset_ps, input int width_ps, inout int outcomes [2]);
      logic [31:0] value;
      logic [31:0] status;
      logic error;
      int wait_states;
      logic old_value = regs.control[0];
      logic [31:0] written = {31'd0, !old_value};
      adv_check = 1'b0;
      cut_reset(offset_ps, width_ps, 1'b0);
      apb_access(1'b1, ADDR_CONTROL, written, 4'hF, value, error, wait_states);
      while (cuts_done != cut_requests)
        wait_clk(1);
      wait_clk_side_back();
      if (!error)
        void'(regs.write(ADDR_CONTROL, written, 4'hF, 1'b0, 1'b0, 1'b1));
      dut_enabled = regs.control[0];
      dut_enable_changed_at = cycle;
      outcomes[error]++;
      apb_read(ADDR_CONTROL, value, error);
      read_status(status);
      if (value[0] != regs.control[0] || status[STATUS_INJECT_ENABLED] != regs.control[0])
        fail($sformatf("CONTROL write of %0d met by rst_n %0d ps after setup for %0d ps: CONTROL reads %h, STATUS %h, the outcome gives %0d on both sides",
                       written[0], offset_ps, width_ps, value, status, regs.control[0]));
    endtask

    // Both sides end with the reset values or with the values in use, and never with a mix.
    task automatic cut_fetch(input int offset_ps, input int width_ps, inout int outcomes [2]);
      logic [31:0] values [4];
      logic [31:0] status;
      logic error;
      logic in_use;
      logic reset_values;
      logic [11:0] addresses [4] = '{ADDR_CONTROL, ADDR_FAULT_MAP, ADDR_SEGMENT_BASE, ADDR_RING_LAST_ID};
      adv_check = 1'b0;
      presetn_request = 1'b0;
      wait_pclk(4);
      cut_reset(offset_ps, width_ps, 1'b1);
      presetn_request = 1'b1;
      while (cuts_done != cut_requests)
        wait_clk(1);
      wait_clk_side_back();
      foreach (addresses[index])
        apb_read(addresses[index], values[index], error);
      read_status(status);
      in_use = 1'b1;
      reset_values = 1'b1;
      foreach (addresses[index])
        if (values[index] != regs.value_of(addresses[index]))
          in_use = 1'b0;
      if (values[0] != 0 || values[1] != 0 || values[2] != 0 || values[3] != 32'd63)
        reset_values = 1'b0;
      in_use &= status[STATUS_MAP_LOADED] && status[STATUS_INJECT_ENABLED] == regs.control[0];
      reset_values &= !status[STATUS_MAP_LOADED] && !status[STATUS_INJECT_ENABLED];
      if (in_use) begin
        outcomes[0]++;
      end else if (reset_values) begin
        outcomes[1]++;
        regs.reset();
        wait_map = '0;
        relearn_known = 1'b0;
        relearn_maybe = 1'b0;
        dut_enabled = 1'b0;
        dut_enable_changed_at = cycle;
        mask_check = 1'b0;
        dut_map = '0;
        write_expect(ADDR_RING_LAST_ID, 32'(ring_last), 4'hF, 1'b0, "ring size after a fetch met by rst_n");
        write_fault_map(dead_set);
        write_expect(ADDR_CONTROL, 32'h1, 4'hF, 1'b0, "enable after a fetch met by rst_n");
        adv_check = 1'b0;
      end else begin
        fail($sformatf("fetch after presetn met by rst_n %0d ps after presetn rose for %0d ps: CONTROL %h FAULT_MAP %h SEGMENT_BASE %h RING_LAST_ID %h STATUS %h, neither the values in use nor the reset values",
                       offset_ps, width_ps, values[0], values[1], values[2], values[3], status));
      end
    endtask

    // A read met by a clk reset ends with PSLVERR or returns the count taken before the reset, and
    // the counter reads 0 afterwards. The count is made nonzero before each read.
    task automatic cut_counter_read(input int offset_ps, input int width_ps, inout int outcomes [2]);
      logic [31:0] count_before;
      logic [31:0] value;
      logic error;
      int wait_states;
      wait_routes_settle_status();
      wait_routes_stable();
      resume_checks();
      apb_bound_check = 1'b0;
      start_stream(0, TILE_COUNT - 1);
      wait_clk(60 + offset_ps / 1000);
      stop_traffic();
      wait_delivered("stream into core 7 before a cut COUNTER read");
      read_counter(TILE_COUNT - 1, PORT_LOCAL, count_before);
      adv_check = 1'b0;
      open_loss_window();
      cut_reset(offset_ps, width_ps, 1'b0);
      apb_access(1'b0, counter_address(TILE_COUNT - 1, PORT_LOCAL), '0, '0, value, error, wait_states);
      while (cuts_done != cut_requests)
        wait_clk(1);
      settle_segment_a_reset();
      outcomes[error]++;
      if (!error && value != count_before)
        fail($sformatf("COUNTER 7 4 read met by rst_n %0d ps after setup for %0d ps returned %0d with OKAY, the count before the reset was %0d",
                       offset_ps, width_ps, value, count_before));
      wait_clk_side_back();
      read_counter(TILE_COUNT - 1, PORT_LOCAL, value);
      if (value != 0)
        fail($sformatf("COUNTER 7 4 reads %0d after the clk reset", value));
    endtask

    function automatic int watchdog_cycles(input string name);
      case (name)
        "": return 0;
        "registers": return 30000;
        "stream":    return 90000;
        "dead":      return 60000;
        "reconfig":  return 100000;
        "defective": return 110000;
        "random", "edge_counted": return 70000;
        "drain_reset": return 40000 + 20000 * drain_sequences;
        "overlap_reset": return 80000;
        "far_reset":     return 70000;
        "pulse_reset": return 12000 * PULSE_COUNT + 20000;
        "crossing_reset": return 70000;
        "change_reset":  return 20000 + 15000 * change_sequences;
        default:     return 45000;
      endcase
    endfunction

    function automatic void report_wait_checks();
      $display("wait outputs of segment A checked in %0d cycles: 0 in reset %0d, 0 frozen %0d, 1 with an edge down %0d, passed on from 0 to 7 heard %0d %0d %0d %0d %0d %0d %0d %0d",
               wait_checked_reset + wait_checked_frozen + wait_checked_down + wait_checked_passed.sum(),
               wait_checked_reset, wait_checked_frozen, wait_checked_down, wait_checked_passed[0],
               wait_checked_passed[1], wait_checked_passed[2], wait_checked_passed[3], wait_checked_passed[4],
               wait_checked_passed[5], wait_checked_passed[6], wait_checked_passed[7]);
    endfunction

    task automatic run(input string name);
      case (name)
        "stream":          run_stream();
        "virus":           run_virus();
        "dead":            run_dead();
        "reconfig":        run_reconfig();
        "clk_reset":       run_clk_reset();
        "apb_reset":       run_apb_reset();
        "short_reset":     run_short_reset();
        "staggered":       run_staggered();
        "neighbour_reset": run_neighbour_reset();
        "defective":       run_defective();
        "random":          run_random();
        "registers":       run_registers();
        "edge_mark":       run_edge_mark();
        "map_rewrite":     run_map_rewrite();
        "edge_counted":    run_edge_counted();
        "drain_reset":     run_drain_reset();
        "overlap_reset":   run_overlap_reset();
        "pulse_reset":     run_pulse_reset();
        "crossing_reset":  run_crossing_reset();
        "change_reset":    run_change_reset();
        "far_reset":       run_far_reset();
        default:           fail($sformatf("unknown run %s", name));
      endcase
      report_wait_checks();
    endtask

    // A second run in the same simulation starts from both resets at once, which the
    // specification takes back to the reset values on both sides, and from a fresh bench.
    task automatic restart();
      stop_traffic();
      wait_clk(20);
      rst_n_request = 1'b0;
      presetn_request = 1'b0;
      for (int segment = 1; segment < SEGMENT_SLOTS; segment++)
        segment_request[segment] = 1'b0;
      wait_clk(20);
      reset_bench();
    endtask

    function automatic void reset_bench();
      wait_sure = 1'b0;
      wait_frozen = 1'b0;
      wait_lost = 1'b0;
      relearn_known = 1'b0;
      relearn_maybe = 1'b0;
      config_write_busy = 1'b0;
      config_write_done_at = -1000;
      map_write_busy = 1'b0;
      map_write_done_at = -1000;
      map_fetched = 1'b0;
      wait_map = '0;
      wait_event_at = cycle;
      wait_heard_last = -1;
      wait_checked_reset = 0;
      wait_checked_frozen = 0;
      wait_checked_down = 0;
      wait_checked_passed = '{default: 0};
      wait_forced_east = -1;
      wait_forced_west = -1;
      cut_set = '0;
      regs.reset();
      dut_map = '0;
      dut_enabled = 1'b0;
      dut_enable_changed_at = cycle;
      adv_check = 1'b0;
      mask_check = 1'b0;
      cut_check = 1'b0;
      alive_watch = 1'b0;
      segment_a_base = '0;
      loss_window = 1'b0;
      lossy_routers = '0;
      drop_anywhere = 0;
      last_status = '0;
      map_written = 1'b0;
      apb_bound_check = 1'b0;
      foreach (link_rise_at[tile, port]) begin
        link_up_before[tile][port] = 1'b0;
        link_rise_at[tile][port] = -1;
      end
      ever_unmasked = '0;
      pending_deliveries = 0;
      lost_count = 0;
      delivered_total = 0;
      dropped_count = 0;
      counters_exact = 1'b1;
      expected_link_sum = 0;
      link_sum_bound = 0;
      gen_far_permille = 0;
      offer_permille = 1000;
      out_ready_permille = 1000;
      held_ready_core = -1;
      held_ready_mask = '0;
      outstanding.delete();
      foreach (flow_next[key]) begin
        flow_next[key] = 0;
        flow_last[key] = -1;
      end
      for (int core = 0; core < MAX_ROUTERS; core++) begin
        send_queue[core].delete();
        head_pending[core] = 1'b0;
        offer_valid[core] = 1'b0;
        offer_data[core] = '0;
        offer_side[core] = '0;
        gen_mode[core] = GEN_OFF;
        gen_rate[core] = 0;
        gen_dest[core] = '0;
        gen_queue_limit[core] = 4;
        gen_invert[core] = 1'b0;
        gen_mixed_src[core] = 1'b0;
        gen_pair_next[core] = 1'b0;
        injected_count[core] = 0;
        delivered_count[core] = 0;
        first_delivery_latency[core] = -1;
        for (int port = 0; port < LINK_COUNT; port++)
          departures[core][port] = 0;
      end
      for (int tile = 0; tile < TILE_COUNT; tile++) begin
        out_ready_q[tile] = 1'b1;
        expected_local[tile] = 0;
        expected_drop[tile] = 0;
        tile_link_floor[tile] = 0;
        for (int port = 0; port < LINK_COUNT; port++) begin
          edge_exits[tile][port] = 0;
          adv_last_cycle[tile][port] = -1;
          for (int vc = 0; vc < VC_COUNT; vc++) begin
            edge_out_vc[tile][port][vc] = 0;
            edge_in_vc[tile][port][vc] = 0;
            edge_credit_out[tile][port][vc] = 0;
            edge_credit_in[tile][port][vc] = 0;
          end
          adv_last_index[tile][port] = '0;
        end
      end
      for (int node = 0; node < NODE_COUNT; node++) begin
        node_enable[node] = 1'b0;
        node_relearn[node] = 1'b0;
        node_hold_until[node] = 0;
        node_release[node] = 1'b1;
        node_defective[node] = 1'b0;
        node_held[node] = 1'b0;
        node_dead_mask[node] = '0;
      end
      set_ring(16);
      apply_dead_set('0);
    endfunction
  endclass

  bench_control control = new();

  always @(posedge clk) begin : core_models
    cycle++;
    for (int core = 0; core < MAX_ROUTERS; core++) begin
      if (offer_valid[core] && core_ready[core]) begin
        control.note_inject(core, head[core]);
        head_pending[core] = 1'b0;
      end
      control.generate_flits(core);
      if (!head_pending[core] && send_queue[core].size() != 0) begin
        head[core] = send_queue[core].pop_front();
        head_pending[core] = 1'b1;
      end
      offer_valid[core] <= head_pending[core] && int'($urandom_range(999)) < offer_permille;
      offer_data[core] <= head[core].data;
      offer_side[core] <= head[core].side;
    end

    // ejection at segment A
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      if (cycle > SETTLE_CYCLES && tile_out_valid[tile] && out_ready_q[tile])
        control.note_delivery(tile, tile_out_data[tile], tile_out_side[tile]);
      out_ready_q[tile] <= tile != held_ready_core && !held_ready_mask[tile]
                           && int'($urandom_range(999)) < out_ready_permille;
    end

    // segment B events of the last edge
    for (int node = 0; node < NODE_COUNT && cycle > SETTLE_CYCLES; node++) begin
      if (node_eject_valid[node])
        control.note_delivery(FIRST_NODE + node, node_eject_data[node], node_eject_side[node]);
      for (int port = 0; port < PORT_COUNT; port++)
        case (int'(node_event_kind[node][port]))
          1: if (port < LINK_COUNT)
               control.note_node_arrival(node, port, node_event_vc[node][port], node_event_data[node][port]);
          2: begin
               if (port < LINK_COUNT)
                 control.note_node_arrival(node, port, node_event_vc[node][port], node_event_data[node][port]);
               control.note_node_drop(FIRST_NODE + node, node_event_data[node][port]);
             end
          3: control.note_lost(FIRST_NODE + node, node_event_data[node][port], "arrival while alive is low");
          default: ;
        endcase
      for (int port = 0; port < LINK_COUNT; port++)
        if (node_out_forward[node][port].valid) begin
          departures[FIRST_NODE + node][port]++;
          if (!node_defective[node])
            control.note_node_departure(FIRST_NODE + node, port, node_out_forward[node][port].data);
        end
    end

    // segment edges
    for (int tile = 0; tile < TILE_COUNT && cycle > SETTLE_CYCLES; tile++)
      for (int port = 0; port < LINK_COUNT; port++) begin
        automatic int far_router = tile_far_router[tile][port];
        automatic link_forward_t leaving = dut_forward[tile][port];
        automatic link_forward_t entering = forward_sink[tile][port];
        if (!edge_port(tile, port))
          continue;
        if (leaving.valid)
          control.note_exit(tile, port, leaving);
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          edge_credit_out[tile][port][vc] += dut_reverse[tile][port].credit[vc];
          edge_credit_in[tile][port][vc] += reverse_sink[tile][port].credit[vc];
        end
        if (entering.valid && !(!in_segment_a(far_router) && node_defective[far_router - FIRST_NODE]))
          control.note_entry(far_router, partner_port(port), entering);
        control.check_edge_outputs(tile, port, far_router, leaving);
      end

    if (cycle > SETTLE_CYCLES)
      control.check_local_ports();
    control.note_edge_links();
  end

  // WAIT DISTANCE OF SEGMENT A
  // Each cycle gives the outputs expected from segment A's edges and wait inputs, under each map
  // that its clk side may hold. The bench is sure that A waits from the end of a
  // clk reset and through the relearn state, and stays sure while an edge is down or for
  // STABLE_CYCLES, less a margin, after a wait input read 1 to 7 or a counted edge link came up.
  // Beyond that A may have frozen, and an output of 0 where a waiting segment sends more shows
  // that it has. Near resets and configuration writes either outcome is taken.
  typedef struct {
    logic [2:0] east [MAP_VARIANTS];
    logic [2:0] west [MAP_VARIANTS];
    logic       down;                          // under every map
    logic [2:0] from_east;                     // east_wait_in
    logic [2:0] from_west;
    logic       sure;
    logic       frozen;
    logic       lenient;
  } wait_expect_t;

  wait_expect_t wait_expected [4];
  logic         wait_alive_before [TILE_COUNT][LINK_COUNT];
  longint       wait_reset_done = -1000;

  function automatic logic [2:0] passed_on(input logic [2:0] heard);
    return heard != 3'd0 && heard != 3'd7 ? heard + 3'd1 : 3'd0;
  endfunction

  // The link counts unless its port is masked dead or its tile is marked dead, as FAULT_MAP gives them.
  function automatic logic link_counted(input logic [FAULT_MAP_WIDTH-1:0] map, input int tile, input int port);
    logic [FAULT_MAP_WIDTH-1:0] position = {map[FAULT_EAST_FAR], map[FAULT_EAST_NEAR], map[TILE_COUNT-1:0],
                                            map[FAULT_WEST_NEAR], map[FAULT_WEST_FAR]};
    case (port)
      PORT_RING_EAST:    return !map[tile] && !position[tile + 3];
      PORT_RING_WEST:    return !map[tile] && !position[tile + 1];
      PORT_EXPRESS_EAST: return !map[tile] && !position[tile + 4];
      default:           return !map[tile] && !position[tile];
    endcase
  endfunction

  // The express links of tiles 1 and 6 pass a stage inside segment A, one cycle behind the pin.
  function automatic logic edge_alive(input int tile, input int port);
    if (tile == 1 && port == PORT_EXPRESS_WEST || tile == TILE_COUNT - 2 && port == PORT_EXPRESS_EAST)
      return wait_alive_before[tile][port];
    return pin_forward[tile][port].alive;
  endfunction

  function automatic logic side_down(input logic [FAULT_MAP_WIDTH-1:0] map, input logic east);
    int tiles [3] = east ? '{TILE_COUNT - 1, TILE_COUNT - 1, TILE_COUNT - 2} : '{0, 0, 1};
    int ports [3] = east ? '{PORT_RING_EAST, PORT_EXPRESS_EAST, PORT_EXPRESS_EAST}
                         : '{PORT_RING_WEST, PORT_EXPRESS_WEST, PORT_EXPRESS_WEST};
    logic any_counted = 1'b0;
    foreach (tiles[index])
      if (link_counted(map, tiles[index], ports[index])) begin
        any_counted = 1'b1;
        if (edge_alive(tiles[index], ports[index]))
          return 1'b0;
      end
    return any_counted;
  endfunction

  function automatic string wait_pair(input logic [2:0] east, input logic [2:0] west);
    return $sformatf("east %0d west %0d", east, west);
  endfunction

  // The samples are taken a quarter period after the falling edge, once the design's inputs have
  // settled, so the inputs are those of the next rising edge. An output follows the inputs and
  // the edges sampled four times before, and is heard two cycles after the input reads it.
  always @(negedge clk) begin : wait_monitor
    logic [FAULT_MAP_WIDTH-1:0] maps [MAP_VARIANTS];
    wait_expect_t next;
    wait_expect_t due;
    logic reset_now;
    logic reset_window;
    logic write_window;
    logic rise;
    logic matched;
    logic zero_expected;
    string expected_text;

    #(period_ns * 0.25 * 1ns);

    // maps that the clk side may hold
    maps[0] = wait_map;
    maps[1] = map_write_busy || cycle < map_write_done_at + 8 ? map_before : wait_map;
    maps[2] = map_write_busy || cycle < map_write_done_at + 8 ? map_candidate : wait_map;
    maps[3] = map_fetched ? wait_map : '0;

    // expectation for two cycles on
    next.from_east = east_wait_in;
    next.from_west = west_wait_in;
    next.down = 1'b1;
    for (int variant = 0; variant < MAP_VARIANTS; variant++) begin
      automatic logic down = side_down(maps[variant], 1'b1) || side_down(maps[variant], 1'b0);
      next.down &= down;
      next.east[variant] = down ? 3'd1 : passed_on(west_wait_in);
      next.west[variant] = down ? 3'd1 : passed_on(east_wait_in);
    end

    // events that restart the settling
    rise = 1'b0;
    for (int tile = 0; tile < TILE_COUNT; tile++)
      for (int port = 0; port < LINK_COUNT; port++) begin
        automatic logic counted = 1'b1;
        if (!edge_port(tile, port))
          continue;
        for (int variant = 0; variant < MAP_VARIANTS; variant++)
          counted &= link_counted(maps[variant], tile, port);
        if (counted && pin_forward[tile][port].alive && !wait_alive_before[tile][port])
          rise = 1'b1;
      end
    if (east_wait_in != '0 || west_wait_in != '0) begin
      wait_heard_last = cycle + 2;
      wait_event_at = cycle;
    end
    if (rise)
      wait_event_at = cycle;

    // what the bench knows of the wait
    reset_now = control.segment_a_in_reset();
    reset_window = !rst_n || cycle < rst_fall_cycle + 5 || cycle < rst_rise_cycle + RESET_SETTLE;
    write_window = config_write_busy || cycle < config_write_done_at + 8;
    if (reset_window) begin
      wait_sure = 1'b0;
      wait_frozen = 1'b0;
      wait_lost = 1'b0;
      map_fetched = 1'b0;
    end else if (wait_reset_done != rst_rise_cycle) begin
      wait_reset_done = rst_rise_cycle;
      wait_sure = 1'b1;
      wait_event_at = cycle;
    end else if (wait_frozen) begin
      wait_sure = 1'b0;
    end else if (relearn_known) begin
      wait_sure = 1'b1;
    end else begin
      wait_sure &= wait_expected[0].down || next.down || cycle <= wait_event_at + STABLE_CYCLES - WAIT_MARGIN;
    end
    next.sure = wait_sure;
    next.frozen = wait_frozen;
    next.lenient = reset_window || write_window;

    // outputs against the expectation of four samples before
    due = wait_expected[3];
    if (cycle > SETTLE_CYCLES && $isunknown({east_wait_out, west_wait_out}))
      control.fail($sformatf("wait outputs unknown: %s", wait_pair(east_wait_out, west_wait_out)));
    matched = 1'b0;
    zero_expected = 1'b0;
    expected_text = "";
    for (int variant = 0; variant < MAP_VARIANTS; variant++) begin
      if (east_wait_out == due.east[variant] && west_wait_out == due.west[variant])
        matched = 1'b1;
      if (due.east[variant] == '0 && due.west[variant] == '0)
        zero_expected = 1'b1;
      if (variant == 0 || due.east[variant] != due.east[0] || due.west[variant] != due.west[0])
        expected_text = {expected_text, variant == 0 ? "" : " or ", wait_pair(due.east[variant], due.west[variant])};
    end
    if (cycle <= SETTLE_CYCLES + 2) begin
      // outputs before the first resets act are not judged
    end else if (reset_now) begin
      if (east_wait_out != '0 || west_wait_out != '0)
        control.fail($sformatf("segment A sends wait %s while in reset (rst_n fell at cycle %0d, rose at %0d)",
                               wait_pair(east_wait_out, west_wait_out), rst_fall_cycle, rst_rise_cycle));
      else
        wait_checked_reset++;
    end else if (due.lenient || next.lenient || wait_lost) begin
      // either outcome near a reset or a configuration write, and none once an output was wrong
    end else if (due.frozen) begin
      if (east_wait_out != '0 || west_wait_out != '0) begin
        wait_lost = 1'b1;
        control.fail($sformatf("segment A sends wait %s after its wait has ended", wait_pair(east_wait_out, west_wait_out)));
      end else begin
        wait_checked_frozen++;
      end
    end else if (due.sure) begin
      if (!matched) begin
        wait_lost = 1'b1;
        control.fail($sformatf("segment A sends wait %s while it waits, with %s and inputs east %0d west %0d four cycles before, expected %s",
                               wait_pair(east_wait_out, west_wait_out), due.down ? "an edge down" : "its edges up",
                               due.from_east, due.from_west, expected_text));
      end else if (due.down)
        wait_checked_down++;
      else begin
        wait_checked_passed[due.from_east]++;
        wait_checked_passed[due.from_west]++;
      end
    end else if (!matched && (east_wait_out != '0 || west_wait_out != '0)) begin
      wait_lost = 1'b1;
      control.fail($sformatf("segment A sends wait %s, neither 0 nor %s", wait_pair(east_wait_out, west_wait_out),
                             expected_text));
    end else if (!matched && !zero_expected) begin
      wait_frozen = 1'b1;
      wait_sure = 1'b0;
    end

    for (int age = 3; age > 0; age--)
      wait_expected[age] = wait_expected[age - 1];
    wait_expected[0] = next;
    for (int tile = 0; tile < TILE_COUNT; tile++)
      for (int port = 0; port < LINK_COUNT; port++)
        wait_alive_before[tile][port] = pin_forward[tile][port].alive;
  end

  // EDGE ALIVE AFTER A CLK RESET
  // Once an alive output of an edge port has fallen after rst_n fell, it may rise only once, and
  // not before the tiles can have left their reset and quiet window. Kinds: 0 the forward alive,
  // 1 receiver_alive. States: 0 not yet low, 1 low, 2 risen.
  int alive_state [TILE_COUNT][LINK_COUNT][2];

  always @(negedge rst_n)
    foreach (alive_state[tile, port, kind])
      alive_state[tile][port][kind] = 0;

  always @(posedge clk)
    if (alive_watch)
      for (int tile = 0; tile < TILE_COUNT; tile++)
        for (int port = 0; port < LINK_COUNT; port++)
          for (int kind = 0; kind < 2; kind++) begin
            automatic logic value = kind == 0 ? dut_forward[tile][port].alive : dut_reverse[tile][port].receiver_alive;
            automatic string name = kind == 0 ? "alive" : "receiver_alive";
            if (!edge_port(tile, port))
              continue;
            case (alive_state[tile][port][kind])
              0: if (!value)
                   alive_state[tile][port][kind] = 1;
              1: if (value) begin
                   alive_state[tile][port][kind] = 2;
                   if (cycle < rst_rise_cycle + QUIET_CYCLES)
                     control.fail($sformatf("tile %0d port %0d %s rose %0d cycles after rst_n rose, before the tiles' quiet window can have ended",
                                            tile, port, name, cycle - rst_rise_cycle));
                 end
              default: if (!value) begin
                   alive_state[tile][port][kind] = 1;
                   control.fail($sformatf("tile %0d port %0d %s fell again %0d cycles after rst_n rose", tile, port,
                                          name, cycle - rst_rise_cycle));
                 end
            endcase
          end

  // The rst_n edges are taken as events, because a pulse may fall between two clk edges. Each is
  // counted from the next rising edge.
  always @(negedge rst_n)
    rst_fall_cycle = cycle + 1;

  always @(posedge rst_n)
    rst_rise_cycle = cycle + 1;

  initial begin
    string then_name;
    errors = 0;
    cycle = 0;
    finished = 1'b0;
    regs = new();
    rst_fall_cycle = 0;
    rst_rise_cycle = -1000;
    apb_busy = 1'b0;
    next_number = 1;
    pattern_offset = '{1, 6, -1, -6, 1, 6, -1, -6, 1, 0, -1, 6, 1, -6, -1, 6, 1, -6, -1, 0};
    for (int node = 0; node < NODE_COUNT; node++) begin
      node_rst_n[node] = 1'b0;
      node_mask_pin[node] = '0;
      node_enable_pin[node] = 1'b0;
      node_relearn_pin[node] = 1'b0;
      node_hold_pin[node] = 1'b0;
      node_defective_pin[node] = 1'b0;
    end
    dead_set = '0;
    control.reset_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    run_label = then_name == "" ? test_name : {test_name, " then ", then_name};
    control.read_run_options();
    $display("run %s, clk period %0.4f ns", run_label, period_ns);

    fork
      begin
        automatic int limit = control.watchdog_cycles(test_name) + control.watchdog_cycles(then_name);
        control.wait_clk(limit);
        control.fatal($sformatf("watchdog: run %s did not end within %0d cycles", run_label, limit));
      end
    join_none

    control.run(test_name);
    if (then_name != "") begin
      control.restart();
      $display("run %s from both resets at cycle %0d", then_name, cycle);
      control.run(then_name);
    end
    control.finish_run();
  end

endmodule
