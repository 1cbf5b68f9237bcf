module fernie_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import fernie_pkg::*;
  import fernie_tile_reference::*;
  import fernie_tile_neighbour::*;

  // BENCH LIMITS
  localparam int  RESET_LATENCY  = 2;      // tile rst_n pin to internal reset, each edge
  localparam int  CONFIG_LATENCY = 3;      // configuration pins to their effect
  localparam int  STABLE_SLACK   = 8;      // advertisement pipeline ahead of the stable counter
  localparam int  SETTLE         = 8;      // table entries younger than this are not compared
  localparam int  ALONE_WAIT     = 9;      // request cycles before a grant, other VC of the input empty
  localparam int  SHARED_WAIT    = 54;     // request cycles before a grant, both VCs of the input busy
  localparam logic [63:0] NOBODY = '0;

  // CLOCK
  real  period_ns = 0.7407;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // TILE PINS
  logic                        rst_n = 1'b0;
  logic [2:0]                  tile_index = '0;
  logic [ID_WIDTH-1:0]         segment_base = '0;
  logic [ID_WIDTH-1:0]         ring_last_id = 6'd15;
  logic [LINK_COUNT-1:0]       dead_mask = '0;
  logic                        inject_enable = 1'b0;
  logic                        relearn = 1'b0;
  logic                        status_idle;
  logic                        status_routes_stable;
  logic [PORT_COUNT-1:0]       event_flit;
  logic                        event_drop;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  logic                  out_valid [LINK_COUNT];
  logic                  out_vc [LINK_COUNT];
  logic [DATA_WIDTH-1:0] out_data [LINK_COUNT];
  logic [SIDE_WIDTH-1:0] out_side [LINK_COUNT];
  logic [ADV_WIDTH-1:0]  out_adv [LINK_COUNT];
  logic                  out_alive [LINK_COUNT];
  logic [VC_COUNT-1:0]   out_credit [LINK_COUNT];
  logic                  out_receiver_alive [LINK_COUNT];
  logic                  in_valid [LINK_COUNT];
  logic                  in_vc [LINK_COUNT];
  logic [DATA_WIDTH-1:0] in_data [LINK_COUNT];
  logic [SIDE_WIDTH-1:0] in_side [LINK_COUNT];
  logic [ADV_WIDTH-1:0]  in_adv [LINK_COUNT];
  logic                  in_alive [LINK_COUNT];
  logic [VC_COUNT-1:0]   in_credit [LINK_COUNT];
  logic                  in_receiver_alive [LINK_COUNT];

  logic                  local_in_valid = 1'b0;
  logic                  local_in_ready;
  logic [DATA_WIDTH-1:0] local_in_data = '0;
  logic [SIDE_WIDTH-1:0] local_in_side = '0;
  logic                  local_out_valid;
  logic                  local_out_ready = 1'b0;
  logic [DATA_WIDTH-1:0] local_out_data;
  logic [SIDE_WIDTH-1:0] local_out_side;

  initial begin
    for (int p = 0; p < LINK_COUNT; p++) begin
      out_credit[p] = '0;
      out_receiver_alive[p] = 1'b0;
      in_valid[p] = 1'b0;
      in_vc[p] = 1'b0;
      in_data[p] = '0;
      in_side[p] = '0;
      in_adv[p] = '0;
      in_alive[p] = 1'b0;
    end
  end

  fernie_tile dut (
    .clk                             (clk),
    .rst_n                           (rst_n),
    .scan_en                         (1'b0),
    .scan_in                         ('0),
    .scan_out                        (scan_out),
    .tile_index                      (tile_index),
    .segment_base                    (segment_base),
    .ring_last_id                    (ring_last_id),
    .dead_mask                       (dead_mask),
    .inject_enable                   (inject_enable),
    .relearn                         (relearn),
    .status_idle                     (status_idle),
    .status_routes_stable            (status_routes_stable),
    .event_flit                      (event_flit),
    .event_drop                      (event_drop),
    .ring_east_out_valid             (out_valid[0]),
    .ring_east_out_vc                (out_vc[0]),
    .ring_east_out_data              (out_data[0]),
    .ring_east_out_side              (out_side[0]),
    .ring_east_out_adv               (out_adv[0]),
    .ring_east_out_alive             (out_alive[0]),
    .ring_east_out_credit            (out_credit[0]),
    .ring_east_out_receiver_alive    (out_receiver_alive[0]),
    .ring_east_in_valid              (in_valid[0]),
    .ring_east_in_vc                 (in_vc[0]),
    .ring_east_in_data               (in_data[0]),
    .ring_east_in_side               (in_side[0]),
    .ring_east_in_adv                (in_adv[0]),
    .ring_east_in_alive              (in_alive[0]),
    .ring_east_in_credit             (in_credit[0]),
    .ring_east_in_receiver_alive     (in_receiver_alive[0]),
    .ring_west_out_valid             (out_valid[1]),
    .ring_west_out_vc                (out_vc[1]),
    .ring_west_out_data              (out_data[1]),
    .ring_west_out_side              (out_side[1]),
    .ring_west_out_adv               (out_adv[1]),
    .ring_west_out_alive             (out_alive[1]),
    .ring_west_out_credit            (out_credit[1]),
    .ring_west_out_receiver_alive    (out_receiver_alive[1]),
    .ring_west_in_valid              (in_valid[1]),
    .ring_west_in_vc                 (in_vc[1]),
    .ring_west_in_data               (in_data[1]),
    .ring_west_in_side               (in_side[1]),
    .ring_west_in_adv                (in_adv[1]),
    .ring_west_in_alive              (in_alive[1]),
    .ring_west_in_credit             (in_credit[1]),
    .ring_west_in_receiver_alive     (in_receiver_alive[1]),
    .express_east_out_valid          (out_valid[2]),
    .express_east_out_vc             (out_vc[2]),
    .express_east_out_data           (out_data[2]),
    .express_east_out_side           (out_side[2]),
    .express_east_out_adv            (out_adv[2]),
    .express_east_out_alive          (out_alive[2]),
    .express_east_out_credit         (out_credit[2]),
    .express_east_out_receiver_alive (out_receiver_alive[2]),
    .express_east_in_valid           (in_valid[2]),
    .express_east_in_vc              (in_vc[2]),
    .express_east_in_data            (in_data[2]),
    .express_east_in_side            (in_side[2]),
    .express_east_in_adv             (in_adv[2]),
    .express_east_in_alive           (in_alive[2]),
    .express_east_in_credit          (in_credit[2]),
    .express_east_in_receiver_alive  (in_receiver_alive[2]),
    .express_west_out_valid          (out_valid[3]),
    .express_west_out_vc             (out_vc[3]),
    .express_west_out_data           (out_data[3]),
    .express_west_out_side           (out_side[3]),
    .express_west_out_adv            (out_adv[3]),
    .express_west_out_alive          (out_alive[3]),
    .express_west_out_credit         (out_credit[3]),
    .express_west_out_receiver_alive (out_receiver_alive[3]),
    .express_west_in_valid           (in_valid[3]),
    .express_west_in_vc              (in_vc[3]),
    .express_west_in_data            (in_data[3]),
    .express_west_in_side            (in_side[3]),
    .express_west_in_adv             (in_adv[3]),
    .express_west_in_alive           (in_alive[3]),
    .express_west_in_credit          (in_credit[3]),
    .express_west_in_receiver_alive  (in_receiver_alive[3]),
    .local_in_valid                  (local_in_valid),
    .local_in_ready                  (local_in_ready),
    .local_in_data                   (local_in_data),
    .local_in_side                   (local_in_side),
    .local_out_valid                 (local_out_valid),
    .local_out_ready                 (local_out_ready),
    .local_out_data                  (local_out_data),
    .local_out_side                  (local_out_side)
  );

  // RUN STATE
  string  test_name = "";
  longint cycle = 0;
  longint watchdog_limit = 80000;
  int     errors = 0;
  string  port_name [PORT_COUNT] = '{"ring_east", "ring_west", "express_east", "express_west", "local"};

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%0d: ERROR %s", cycle, message);
  endfunction

  // REQUESTED CONFIGURATION
  // Tests set these between edges and the clock process drives the pins.
  logic [2:0]            want_tile_index = 3'd3;
  logic [ID_WIDTH-1:0]   want_segment_base = '0;
  logic [ID_WIDTH-1:0]   want_ring_last_id = 6'd15;
  logic [LINK_COUNT-1:0] want_dead_mask = '0;
  logic                  want_inject = 1'b0;
  logic                  want_relearn = 1'b0;
  logic                  want_rst_n = 1'b0;
  logic [63:0]           world_dead = '0;

  function automatic int self_id();
    return int'(want_segment_base + 6'(want_tile_index));
  endfunction

  function automatic int pin_self_id();
    return int'(segment_base + 6'(tile_index));
  endfunction

  // SCOREBOARD STATE
  flit_maker maker = new();
  flit_t     pending [int][$];                  // by flow: input, input VC, src, dest
  int        pending_count = 0;
  int        pending_local [PORT_COUNT][VC_COUNT] = '{default: '{default: 0}};
  int        outstanding [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  int        departures [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  bit        doomed [logic [31:0]];            // lost in a reset, must never leave
  bit        drop_tags [logic [31:0]];
  drop_credit_t drop_credits [$];             // drops whose credit cycle is known
  longint    drop_last [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  int        drops_unknown [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  longint    drop_unknown_last [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  int        drops_expected = 0;
  int        drops_seen = 0;
  int        delivered [PORT_COUNT] = '{default: 0};
  int        events_seen [PORT_COUNT] = '{default: 0};
  int        injected [PORT_COUNT] = '{default: 0};
  int        lost_in_reset = 0;
  bit        exact_latency = 0;
  int        local_inside = 0;
  longint    last_local_drop = -100;
  longint    last_local_take = -100;
  int        vc_cases [LINK_COUNT][2][VC_COUNT] = '{default: '{default: '{default: 0}}};

  // CORE STATE
  flit_t core_queue [$];
  flit_t core_offer;
  bit    core_valid = 0;
  int    core_offer_permille = 1000;
  int    eject_ready_permille = 1000;
  bit    eject_hold = 0;
  int    local_taken = 0;

  // TRAFFIC STATE
  bit stream_on [PORT_COUNT] = '{default: 0};
  int stream_dest [PORT_COUNT] = '{default: 0};
  int stream_src [PORT_COUNT][2] = '{default: '{default: 0}};
  int stream_count [PORT_COUNT] = '{default: 0};
  int stream_left [PORT_COUNT] = '{default: 0};      // -1 runs until stopped
  bit random_on = 0;
  int random_permille = 500;

  // Virus: every link input to the opposite output, the local port to itself.
  int virus_dest [PORT_COUNT] = '{2, 4, 1, 5, 3};
  int virus_src [PORT_COUNT][2] = '{'{4, 5}, '{2, 1}, '{5, 6}, '{1, 0}, '{3, 3}};

  // MONITOR STATE
  bit     measure_on = 0;
  int     measure_cycles = 0;
  int     busy_in [PORT_COUNT] = '{default: 0};
  int     busy_out [PORT_COUNT] = '{default: 0};
  longint toggles_in [PORT_COUNT] = '{default: 0};   // data and user bits, flit to flit
  logic [DATA_WIDTH+3:0] last_in [PORT_COUNT] = '{default: 0};
  bit     fairness_on = 0;
  int     fairness_grants = 0;
  int     fairness_last [PORT_COUNT] = '{default: 0};
  int     fairness_worst = 0;
  bit     probe_on = 0;
  bit     uturn_on = 0;
  bit     random_stall_on = 0;
  int     random_stall_permille = 300;
  string  home_check = "";
  string  table_check = "";

  // IDLE WATCH
  typedef enum {WATCH_OFF, WATCH_UNARMED, WATCH_ARMING, WATCH_HELD} idle_watch_t;
  idle_watch_t idle_watch = WATCH_OFF;
  bit          watched [LINK_COUNT] = '{default: 0};
  longint      first_credit = -1;            // first cycle with a credit on a watched link
  longint      credits_full = -1;            // first cycle that ends with every watched count at BUFFER_DEPTH
  int          idle_judged = 0;
  int          idle_misses = 0;
  longint      idle_first_miss = -1;
  bit          idle_miss_value = 0;

  // REQUEST WAITS
  // Flits inside the tile by input, oldest first. The oldest of an input is at
  // the head of its VC buffer, whichever VC it is on. The queues are only ever
  // assigned whole, because the simulator loses push_back and delete on an
  // element of an unpacked array of queues inside a function.
  typedef struct {
    logic [31:0] tag;
    int          vc;
    int          out_port;
    int          out_vc;
    longint      entered;
  } waiting_t;

  waiting_t    waiting [PORT_COUNT][$];
  logic [31:0] oldest_tag [PORT_COUNT] = '{default: '1};
  longint      oldest_since [PORT_COUNT] = '{default: 0};
  int          oldest_waits [PORT_COUNT] = '{default: 0};
  bit          oldest_alone [PORT_COUNT] = '{default: 1};
  bit          oldest_reported [PORT_COUNT] = '{default: 0};
  int          longest_wait = 0;

  // LINK STATE
  int     sender_end [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  int     sender_before [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  bit     sent_last [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  int     owed_model [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  bit     owed_exact [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  bit     owed_grace [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  int     owed_free [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  int     owed_quiet [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  int     credits_paid [LINK_COUNT][VC_COUNT] = '{default: '{default: 0}};
  bit     link_armed [LINK_COUNT] = '{default: 0};
  bit     linked_last [LINK_COUNT] = '{default: 0};
  bit     in_alive_last [LINK_COUNT] = '{default: 0};
  int     arm_style = -1;                    // first credit one (0) or two (1) cycles after arming
  int     advert_last_index [LINK_COUNT] = '{default: 0};
  longint advert_last_tick [LINK_COUNT] = '{default: 0};
  bit     advert_from_zero [LINK_COUNT] = '{default: 0};
  int     advert_checked [LINK_COUNT] = '{default: 0};

  // RESET AND CONFIGURATION TRACKING
  bit     rst_n_last = 1'b0;
  longint reset_low_tick = 0;                // first tick that saw rst_n low
  longint reset_high_tick = -1;              // first tick that saw rst_n high again
  longint purge_due = -1;
  bit     alive_state_last = 1'b0;
  bit     port_alive_last [LINK_COUNT] = '{default: 0};
  longint unmask_tick [LINK_COUNT] = '{default: -100};
  logic   stable_last = 1'b0;
  logic   ready_conditions_last = 1'b0;
  logic   inject_copy = 1'b0;
  logic [LINK_COUNT-1:0] mask_last = '0;
  longint mask_changed = -100;
  logic [18:0] config_last = '0;

  // NEIGHBOURS AND REFERENCE
  neighbour_model neighbour [LINK_COUNT];
  route_model     routes;

  initial begin
    for (int p = 0; p < LINK_COUNT; p++)
      neighbour[p] = new(p, p >= PORT_EXPRESS_EAST);
    routes = new();
  end

  function automatic int neighbour_id(int p);
    return far_id(p, self_id(), int'(want_ring_last_id) + 1);
  endfunction

  // Every neighbour advertises the true distances of the bench ring.
  function automatic void publish_world();
    for (int p = 0; p < LINK_COUNT; p++)
      neighbour[p].publish(int'(want_ring_last_id) + 1, world_dead, neighbour_id(p));
  endfunction

  function automatic void pause_advertising(bit pause);
    for (int p = 0; p < LINK_COUNT; p++)
      neighbour[p].advertise_pause = pause;
  endfunction

  function automatic void expect_flit(flit_t flit);
    int dest = side_dest(flit.side);
    int src = side_src(flit.side);
    int own = pin_self_id();
    logic [31:0] tag = data_tag(flit.data);
    waiting_t entry;
    if (dest == own)
      flit.out_port = PORT_LOCAL;
    else if (routes.hops[dest] >= HOPS_UNREACHABLE)
      flit.out_port = PORT_DROP;
    else
      flit.out_port = routes.port[dest];
    flit.out_vc = flit.out_port < LINK_COUNT ? dateline_vc(flit.out_port, own, src, dest, int'(ring_last_id)) : -1;
    flit.min_latency = flit.in_port == PORT_LOCAL ? 3 : 2;
    injected[flit.in_port]++;

    if (flit.in_port < LINK_COUNT && (!alive_state_last || in_quiet_window() || purge_due >= 0)) begin
      doomed[tag] = 1'b1;
      lost_in_reset++;
      return;
    end
    entry.tag = tag;
    entry.vc = flit.in_port < LINK_COUNT ? flit.in_vc : -1;
    entry.out_port = flit.out_port;
    entry.out_vc = flit.out_vc;
    entry.entered = flit.entered;
    waiting[flit.in_port] = {waiting[flit.in_port], entry};

    // A drop leaves at the head of its VC. Its credit cycle is known only when
    // nothing of unknown timing waits ahead of it.
    if (flit.out_port == PORT_DROP) begin
      drops_expected++;
      drop_tags[tag] = 1'b1;
      if (flit.in_port == PORT_LOCAL) begin
        last_local_drop = cycle;
      end else if (outstanding[flit.in_port][flit.in_vc] + pending_local[flit.in_port][flit.in_vc] == 0
                   && drops_unknown[flit.in_port][flit.in_vc] == 0) begin
        drop_credit_t credit;
        credit.port = flit.in_port;
        credit.vc = flit.in_vc;
        credit.tick = flit.entered + 2;
        if (credit.tick <= drop_last[flit.in_port][flit.in_vc])
          credit.tick = drop_last[flit.in_port][flit.in_vc] + 1;
        drop_last[flit.in_port][flit.in_vc] = credit.tick;
        drop_credits.push_back(credit);
      end else begin
        drops_unknown[flit.in_port][flit.in_vc]++;
        drop_unknown_last[flit.in_port][flit.in_vc] = flit.entered;
        owed_exact[flit.in_port][flit.in_vc] = 0;
      end
      return;
    end

    if (flit.in_port < LINK_COUNT && flit.out_port < LINK_COUNT) begin
      if (outstanding[flit.in_port][flit.in_vc] >= BUFFER_DEPTH)
        fail($sformatf("%s input VC %0d has %0d flits inside when another is sent",
                       port_name[flit.in_port], flit.in_vc, outstanding[flit.in_port][flit.in_vc] + 1));
      outstanding[flit.in_port][flit.in_vc]++;
    end
    if (flit.out_port == PORT_LOCAL) pending_local[flit.in_port][flit.in_vc]++;
    if (flit.in_port == PORT_LOCAL) local_inside++;
    pending[flow_key(flit.in_port, flit.in_vc, src, dest)].push_back(flit);
    pending_count++;
  endfunction

  function automatic void observe(int port, logic vc, logic [DATA_WIDTH-1:0] data, logic [SIDE_WIDTH-1:0] side);
    logic [31:0] tag = data_tag(data);
    int key = flow_key(tag_port(tag), tag_vc(tag), side_src(side), side_dest(side));
    flit_t flit;
    int found = -1;
    delivered[port]++;

    if (drop_tags.exists(tag)) begin
      fail($sformatf("flit %h to unreachable dest %0d left on %s", tag, side_dest(side), port_name[port]));
      return;
    end
    if (doomed.exists(tag)) begin
      fail($sformatf("flit %h left on %s after the reset that lost it", tag, port_name[port]));
      return;
    end
    if (!pending.exists(key) || pending[key].size() == 0) begin
      fail($sformatf("unexpected flit %h (src %0d dest %0d) on %s", tag, side_src(side), side_dest(side), port_name[port]));
      return;
    end

    foreach (pending[key][i])
      if (pending[key][i].data == data && pending[key][i].side == side) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("flit %h on %s matches no flit sent (corrupted or duplicated)", tag, port_name[port]));
      return;
    end
    if (found > 0)
      fail($sformatf("flit %h on %s overtook %0d earlier flits of its flow", tag, port_name[port], found));
    flit = pending[key][found];
    pending[key].delete(found);
    pending_count--;

    if (flit.out_port != port)
      fail($sformatf("flit %h to dest %0d left on %s, expected %s", tag, side_dest(side), port_name[port],
                     port_name[flit.out_port]));
    if (port < LINK_COUNT && int'(vc) != flit.out_vc)
      fail($sformatf("flit %h (src %0d dest %0d) left %s on VC %0d, expected %0d", tag, side_src(side),
                     side_dest(side), port_name[port], vc, flit.out_vc));
    if (cycle - flit.entered < flit.min_latency)
      fail($sformatf("flit %h crossed in %0d cycles, below %0d", tag, cycle - flit.entered, flit.min_latency));
    if (exact_latency && cycle - flit.entered != flit.min_latency)
      fail($sformatf("flit %h crossed from %s to %s in %0d cycles without contention, expected %0d", tag,
                     port_name[flit.in_port], port_name[port], cycle - flit.entered, flit.min_latency));

    waiting[flit.in_port] = waiting[flit.in_port].find(entry) with (entry.tag != tag);
    if (flit.in_port < LINK_COUNT && port < LINK_COUNT) begin
      outstanding[flit.in_port][flit.in_vc]--;
      departures[flit.in_port][flit.in_vc]++;
    end
    if (port == PORT_LOCAL) pending_local[flit.in_port][flit.in_vc]--;
    if (port == PORT_LOCAL) fairness_note(flit.in_port);
    if (flit.in_port == PORT_LOCAL) local_inside--;
  endfunction

  // Everything inside the tile is lost at its reset.
  function automatic void purge();
    foreach (pending[key])
      foreach (pending[key][i]) begin
        doomed[data_tag(pending[key][i].data)] = 1'b1;
        lost_in_reset++;
      end
    pending.delete();
    pending_count = 0;
    foreach (waiting[p]) waiting[p] = {};
    drop_credits.delete();
    foreach (drops_unknown[p, v]) drops_unknown[p][v] = 0;
    foreach (outstanding[p, v]) outstanding[p][v] = 0;
    foreach (pending_local[p, v]) pending_local[p][v] = 0;
    local_inside = 0;
    drops_expected = 0;
    drops_seen = 0;
    foreach (delivered[p]) begin
      delivered[p] = 0;
      events_seen[p] = 0;
    end
  endfunction

  function automatic int route_of(int dest);
    if (dest == self_id()) return PORT_LOCAL;
    if (routes.hops[dest] >= HOPS_UNREACHABLE) return PORT_DROP;
    return routes.port[dest];
  endfunction

  // In a ring with settled tables a flit never turns back, so probes come in
  // on the side opposite to their output. Flits that turn back are sent on
  // purpose where a test sets uturn_on or names the input.
  function automatic int input_for(int dest, int choice);
    int route = route_of(dest);
    int candidates [$];
    for (int p = 0; p < LINK_COUNT; p++) begin
      if (want_dead_mask[p] || !neighbour[p].powered) continue;
      if (route < LINK_COUNT && is_east(route) == is_east(p)) continue;
      candidates.push_back(p);
    end
    if (candidates.size() == 0) return -1;
    return candidates[choice % candidates.size()];
  endfunction

  function automatic void send_link(int in_port, int src, int dest);
    neighbour[in_port].transmit.push_back(maker.make(in_port, src, dest, self_id(), int'(want_ring_last_id)));
  endfunction

  function automatic void send_local(int dest);
    core_queue.push_back(maker.make(PORT_LOCAL, self_id(), dest, self_id(), int'(want_ring_last_id)));
  endfunction

  // Flits that wait in the bench, or in a neighbour's buffer for its credit.
  function automatic int queued();
    int total = core_queue.size() + (core_valid ? 1 : 0);
    for (int p = 0; p < LINK_COUNT; p++)
      total += neighbour[p].transmit.size() + neighbour[p].held();
    return total;
  endfunction

  // STREAMS
  // An input can repeat one dest with two sources that alternate, which
  // alternates the VC when the sources differ in bit 0.

  function automatic void start_stream(int port, int dest, int first_src, int second_src, int count);
    stream_on[port] = 1;
    stream_dest[port] = dest;
    stream_src[port][0] = first_src;
    stream_src[port][1] = second_src;
    stream_left[port] = count;
  endfunction

  function automatic void stop_streams();
    foreach (stream_on[p]) stream_on[p] = 0;
  endfunction

  function automatic void stream_top_up();
    for (int p = 0; p < PORT_COUNT; p++)
      while (stream_on[p] && stream_left[p] != 0
             && (p < LINK_COUNT ? neighbour[p].transmit.size() : core_queue.size()) < 2) begin
        int src = stream_src[p][stream_count[p] % 2];
        if (p < LINK_COUNT) send_link(p, src, stream_dest[p]);
        else send_local(stream_dest[p]);
        stream_count[p]++;
        if (stream_left[p] > 0) stream_left[p]--;
      end
  endfunction

  function automatic void random_top_up();
    int ring_size = int'(want_ring_last_id) + 1;
    for (int p = 0; p < LINK_COUNT; p++) begin
      if (want_dead_mask[p] || neighbour[p].transmit.size() >= 3 || $urandom_range(999) >= random_permille)
        continue;
      for (int attempt = 0; attempt < 8; attempt++) begin
        int dest = $urandom_range(ring_size - 1);
        int route = route_of(dest);
        if (route < LINK_COUNT && is_east(route) == is_east(p) && !uturn_on) continue;
        send_link(p, $urandom_range(ring_size - 1), dest);
        break;
      end
    end
    if (core_queue.size() < 3 && $urandom_range(999) < random_permille)
      send_local($urandom_range(ring_size - 1));
  endfunction

  // Outputs are judged only once the first reset has acted.
  function automatic bit judging();
    return cycle > 1 + RESET_LATENCY + 1;
  endfunction

  function automatic bit in_reset_window();
    if (cycle < reset_low_tick + 1 + RESET_LATENCY) return 0;
    return reset_high_tick < reset_low_tick || cycle <= reset_high_tick;
  endfunction

  function automatic bit in_quiet_window();
    if (cycle < reset_low_tick + 1 + RESET_LATENCY) return 0;
    return reset_high_tick < reset_low_tick || cycle <= reset_high_tick + QUIET_CYCLES;
  endfunction

  function automatic bit near_reset();
    return reset_high_tick < reset_low_tick || cycle <= reset_high_tick + RESET_LATENCY + 1;
  endfunction

  function automatic bit masked(int p);
    return dead_mask[p] && cycle - mask_changed > CONFIG_LATENCY;
  endfunction

  function automatic bit mask_settling(int p);
    return cycle - mask_changed <= CONFIG_LATENCY;
  endfunction

  // TILE OUTPUT CHECKS
  function automatic void check_reset_and_alive();
    int alive_high = 0;
    int alive_count = 0;
    bit alive_state;

    if (dead_mask != mask_last) mask_changed = cycle;
    for (int p = 0; p < LINK_COUNT; p++)
      if (mask_last[p] && !dead_mask[p]) unmask_tick[p] = cycle;
    mask_last = dead_mask;
    if (rst_n && !rst_n_last) reset_high_tick = cycle;
    if (!rst_n && rst_n_last) begin
      reset_low_tick = cycle;
      purge_due = cycle + 1 + RESET_LATENCY;
    end
    rst_n_last = rst_n;
    if (cycle == purge_due) begin
      purge();
      purge_due = -1;
    end

    // control outputs are known once reset has acted
    for (int p = 0; p < LINK_COUNT; p++)
      if ($isunknown({out_valid[p], out_adv[p][12], out_alive[p], in_credit[p], in_receiver_alive[p]}))
        fail($sformatf("unknown control output on %s", port_name[p]));
    if ($isunknown({local_in_ready, local_out_valid, status_idle, status_routes_stable, event_flit, event_drop}))
      fail("unknown control output");

    // Both alive outputs of a port agree. Ports that are not masked follow the
    // tile's alive, masked ones stay low and reopen after a quiet window.
    alive_state = alive_state_last;
    for (int p = 0; p < LINK_COUNT; p++) begin
      if (out_alive[p] != in_receiver_alive[p])
        fail($sformatf("the two alive outputs of %s differ", port_name[p]));
      if (!dead_mask[p] && out_alive[p] && !port_alive_last[p] && unmask_tick[p] > reset_high_tick) begin
        longint after = cycle - unmask_tick[p];
        if (after < QUIET_CYCLES || after > QUIET_CYCLES + 1 + CONFIG_LATENCY)
          fail($sformatf("alive on %s rose %0d cycles after the mask cleared, expected %0d to %0d", port_name[p],
                         after, QUIET_CYCLES, QUIET_CYCLES + 1 + CONFIG_LATENCY));
      end
      if (!dead_mask[p] && !mask_settling(p) && cycle > unmask_tick[p] + QUIET_CYCLES + 1 + CONFIG_LATENCY) begin
        alive_high += out_alive[p];
        alive_count++;
      end
      port_alive_last[p] = out_alive[p];
    end
    if (alive_count > 0) begin
      if (alive_high != 0 && alive_high != alive_count)
        fail($sformatf("alive high on %0d of %0d open ports", alive_high, alive_count));
      alive_state = alive_high == alive_count;
    end

    if (in_quiet_window()) begin
      if (alive_high != 0) fail("alive high in reset or in the quiet window");
      if (local_in_ready) fail("local_in_ready high in reset or in the quiet window");
      if (!status_idle) fail("status_idle low in reset or in the quiet window");
      for (int p = 0; p < LINK_COUNT; p++)
        if (in_credit[p] != 0) fail($sformatf("credit paid on %s in reset or in the quiet window", port_name[p]));
    end
    if (in_reset_window()) begin
      for (int p = 0; p < LINK_COUNT; p++) begin
        if (out_valid[p]) fail($sformatf("flit on %s in reset", port_name[p]));
        if (out_adv[p][12]) fail($sformatf("advertisement on %s in reset", port_name[p]));
      end
      if (local_out_valid) fail("local_out_valid high in reset");
      if (status_routes_stable) fail("status_routes_stable high in reset");
      if (event_flit != 0 || event_drop) fail("event pulse in reset");
    end

    // Ports masked through the reset open on their own timing, checked above.
    if (alive_state && !alive_state_last) begin
      bit unmasked_since = 0;
      for (int p = 0; p < LINK_COUNT; p++)
        if (unmask_tick[p] > reset_high_tick) unmasked_since = 1;
      if (reset_high_tick > reset_low_tick && !unmasked_since) begin
        longint after = cycle - reset_high_tick;
        $display("%0d: alive rose %0d cycles after rst_n", cycle, after);
        if (after < QUIET_CYCLES + 1 || after > QUIET_CYCLES + 1 + RESET_LATENCY)
          fail($sformatf("alive rose %0d cycles after rst_n, expected %0d to %0d", after, QUIET_CYCLES + 1,
                         QUIET_CYCLES + 1 + RESET_LATENCY));
      end
    end
    if (!alive_state && alive_state_last && !in_quiet_window() && cycle > reset_low_tick + 1 + RESET_LATENCY)
      fail("alive fell without a reset");
    alive_state_last = alive_state;
  endfunction

  function automatic void check_masked_links();
    for (int p = 0; p < LINK_COUNT; p++) begin
      if (!masked(p)) continue;
      if (out_valid[p]) fail($sformatf("flit sent on masked %s", port_name[p]));
      if (out_adv[p][12]) fail($sformatf("advertisement sent on masked %s", port_name[p]));
      if (in_credit[p] != 0) fail($sformatf("credit returned on masked %s", port_name[p]));
      if (out_alive[p]) fail($sformatf("alive high on masked %s", port_name[p]));
    end
  endfunction

  function automatic void check_events();
    for (int p = 0; p < LINK_COUNT; p++) begin
      if (event_flit[p] != out_valid[p])
        fail($sformatf("event_flit[%0d] is %0d while %s valid is %0d", p, event_flit[p], port_name[p], out_valid[p]));
      events_seen[p] += event_flit[p];
    end
    events_seen[PORT_LOCAL] += event_flit[PORT_LOCAL];
    if (event_drop) begin
      drops_seen++;
      if (drops_seen > drops_expected)
        fail($sformatf("event_drop pulse %0d with %0d drops expected", drops_seen, drops_expected));
    end
  endfunction

  function automatic void check_advertisements();
    for (int p = 0; p < LINK_COUNT; p++) begin
      logic valid = out_adv[p][12];
      int index = int'(out_adv[p][11:6]);
      int hops = int'(out_adv[p][5:0]);
      if (near_reset() || masked(p) || mask_settling(p)) begin
        advert_last_tick[p] = -1;
        advert_from_zero[p] = near_reset();
        continue;
      end
      if (valid) begin
        if (advert_last_tick[p] < 0) begin
          if (advert_from_zero[p] && index != 0)
            fail($sformatf("first advertisement on %s after reset has index %0d", port_name[p], index));
        end else begin
          if (cycle - advert_last_tick[p] != ADV_PERIOD)
            fail($sformatf("advertisements on %s %0d cycles apart", port_name[p], cycle - advert_last_tick[p]));
          if (index != (advert_last_index[p] + 1) % 64)
            fail($sformatf("advertisement index on %s went from %0d to %0d", port_name[p], advert_last_index[p], index));
        end
        advert_from_zero[p] = 0;
        advert_last_tick[p] = cycle;
        advert_last_index[p] = index;
        if (cycle - routes.changed[index] > SETTLE && cycle - mask_changed > SETTLE) begin
          advert_checked[p]++;
          if (hops != routes.hops[index]) begin
            fail($sformatf("%s advertises id %0d at %0d hops, the table should hold %0d", port_name[p], index, hops,
                           routes.hops[index]));
          end
        end
      end else if (advert_last_tick[p] >= 0 && cycle - advert_last_tick[p] > ADV_PERIOD) begin
        fail($sformatf("no advertisement on %s for %0d cycles", port_name[p], cycle - advert_last_tick[p]));
        advert_last_tick[p] = -1;
      end else if (advert_last_tick[p] < 0 && reset_high_tick > reset_low_tick
                   && cycle > reset_high_tick + RESET_LATENCY + 2 * ADV_PERIOD && cycle - mask_changed > 2 * ADV_PERIOD) begin
        fail($sformatf("no advertisement on %s since reset", port_name[p]));
        advert_last_tick[p] = cycle;
      end
    end
  endfunction

  function automatic void check_routes_stable();
    longint quiet = cycle - routes.last_change;
    if (status_routes_stable && !stable_last) begin
      $display("%0d: routes stable %0d cycles after the last table change", cycle, quiet);
      if (quiet < STABLE_CYCLES || quiet > STABLE_CYCLES + STABLE_SLACK)
        fail($sformatf("status_routes_stable rose %0d cycles after the last change, expected %0d to %0d", quiet,
                       STABLE_CYCLES, STABLE_CYCLES + STABLE_SLACK));
    end
    if (status_routes_stable && quiet > SETTLE && quiet < STABLE_CYCLES)
      fail($sformatf("status_routes_stable high %0d cycles after a table change", quiet));
    if (!status_routes_stable && quiet > STABLE_CYCLES + STABLE_SLACK && !in_quiet_window() && !in_reset_window()
        && reset_high_tick > reset_low_tick)
      fail($sformatf("status_routes_stable low %0d cycles after the last change", quiet));
    stable_last = status_routes_stable;
  endfunction

  // local_in_ready depends on the state at the end of the cycle before, and the
  // tile's own copy of inject_enable is one cycle older than the pin.
  function automatic void check_local_ready();
    bit conditions = alive_state_last && status_routes_stable && inject_copy;
    bit surely_room = local_inside == 0 && cycle - last_local_drop > 2 && cycle - last_local_take > 2;
    if (local_in_ready && !ready_conditions_last)
      fail("local_in_ready high without alive, stable routes and the tile's copy of inject_enable");
    if (!local_in_ready && ready_conditions_last && surely_room && !in_quiet_window())
      fail("local_in_ready low with an empty injection register");
    ready_conditions_last = conditions;
    inject_copy = inject_enable;
  endfunction

  // Credits the tile holds as sender, rebuilt from its pins.
  function automatic void check_sender_credits();
    for (int p = 0; p < LINK_COUNT; p++)
      for (int v = 0; v < VC_COUNT; v++) begin
        bit send = out_valid[p] && int'(out_vc[p]) == v;
        bit zero = !out_alive[p] || !out_receiver_alive[p] || dead_mask[p];
        int count;
        if (send && !masked(p) && sender_before[p][v] - int'(sent_last[p][v]) <= 0)
          fail($sformatf("%s sent on VC %0d without a credit", port_name[p], v));
        count = zero ? 0 : sender_end[p][v] + int'(out_credit[p][v]) - int'(send);
        if (count < 0) count = 0;
        sender_before[p][v] = sender_end[p][v];
        sender_end[p][v] = count;
        sent_last[p][v] = send;
      end
  endfunction

  // A request is set while its head has a route and the output VC holds a
  // credit. Only cycles in which the bench is sure of that are counted, so the
  // count can fall short of the tile's but never exceed it. The tile spends a
  // credit at the grant, one cycle before the flit shows on the pins, so the
  // flit on the pins now is taken off the count of the cycle before. A drop at
  // the head leaves without a grant and is taken off after a few cycles.
  function automatic void check_request_waits();
    for (int i = 0; i < PORT_COUNT; i++) begin
      waiting_t head;
      bit      credit;
      if (waiting[i].size() == 0) continue;
      head = waiting[i][0];
      if (head.tag != oldest_tag[i]) begin
        oldest_tag[i] = head.tag;
        oldest_since[i] = cycle;
        oldest_waits[i] = 0;
        oldest_alone[i] = 1;
        oldest_reported[i] = 0;
      end
      if (cycle - head.entered < 3 || cycle - oldest_since[i] < 2) continue;
      if (head.out_port == PORT_DROP) begin
        if (cycle - oldest_since[i] >= 4) waiting[i] = waiting[i][1:$];
        continue;
      end
      if (head.out_port >= LINK_COUNT || masked(head.out_port) || mask_settling(head.out_port)) continue;

      credit = sender_before[head.out_port][head.out_vc] - int'(sent_last[head.out_port][head.out_vc]) > 0;
      if (!credit) continue;
      oldest_waits[i]++;
      if (head.vc < 0) oldest_alone[i] = 0;
      foreach (waiting[i][k])
        if (waiting[i][k].vc != head.vc) oldest_alone[i] = 0;
      if (oldest_waits[i] > longest_wait) longest_wait = oldest_waits[i];
      if (!oldest_reported[i] && (oldest_waits[i] > SHARED_WAIT || oldest_alone[i] && oldest_waits[i] > ALONE_WAIT)) begin
        fail($sformatf("flit %h from %s to %s VC %0d not granted in %0d cycles with a credit%s", head.tag, port_name[i],
                       port_name[head.out_port], head.out_vc, oldest_waits[i],
                       oldest_alone[i] ? ", its input's other VC empty" : ""));
        oldest_reported[i] = 1;
      end
    end
  endfunction

  // Credits the tile pays as receiver, against the owed rule.
  function automatic void check_owed_credits();
    int leaving [LINK_COUNT][VC_COUNT];
    foreach (leaving[p, v]) leaving[p][v] = departures[p][v];
    foreach (drop_credits[i])
      if (drop_credits[i].tick == cycle) leaving[drop_credits[i].port][drop_credits[i].vc]++;
    drop_credits = drop_credits.find(credit) with (credit.tick > cycle);
    foreach (departures[p, v]) departures[p][v] = 0;

    for (int p = 0; p < LINK_COUNT; p++) begin
      bit linked = in_receiver_alive[p] && in_alive[p] && !dead_mask[p];
      for (int v = 0; v < VC_COUNT; v++) begin
        bit credit = in_credit[p][v];
        credits_paid[p][v] += credit;
        if (credit && !linked_last[p] && !mask_settling(p))
          fail($sformatf("credit on %s VC %0d after a cycle with an alive low", port_name[p], v));
        if (credit && !link_armed[p])
          fail($sformatf("credit on %s VC %0d before the link is armed", port_name[p], v));

        if (owed_grace[p][v]) begin
          int style = credit ? 0 : 1;
          if (arm_style < 0) begin
            arm_style = style;
            $display("%0d: first credit %0d cycles after arming", cycle, style + 1);
          end else if (arm_style != style) begin
            fail($sformatf("first credit on %s VC %0d %0d cycles after arming, other links took %0d", port_name[p], v,
                           style + 1, arm_style + 1));
          end
          owed_model[p][v] = owed_free[p][v] - int'(credit);
          owed_grace[p][v] = 0;
        end else if (owed_exact[p][v]) begin
          bit expected = owed_model[p][v] + leaving[p][v] > 0;
          if (credit != expected)
            fail($sformatf("credit on %s VC %0d is %0d, the owed count gives %0d", port_name[p], v, credit, expected));
          owed_model[p][v] = owed_model[p][v] + leaving[p][v] - int'(credit);
        end

        if (credit || leaving[p][v] > 0) owed_quiet[p][v] = 0;
        else owed_quiet[p][v]++;
        if (!linked || pending_local[p][v] > 0) owed_exact[p][v] = 0;
        if (link_armed[p] && linked && !owed_exact[p][v] && !owed_grace[p][v] && owed_quiet[p][v] >= 3
            && pending_local[p][v] == 0
            && (drops_unknown[p][v] == 0 || outstanding[p][v] == 0
                && cycle > drop_unknown_last[p][v] + 2 + drops_unknown[p][v])) begin
          owed_model[p][v] = 0;
          owed_exact[p][v] = 1;
          drops_unknown[p][v] = 0;
        end
      end

      // arming
      if (!linked) begin
        link_armed[p] = 0;
      end else if (!link_armed[p] && status_routes_stable && !relearn_copy) begin
        link_armed[p] = 1;
        for (int v = 0; v < VC_COUNT; v++) begin
          if (inside_from(p, v) == 0) begin
            owed_free[p][v] = BUFFER_DEPTH;
            owed_grace[p][v] = 1;
            owed_exact[p][v] = 1;
          end else begin
            owed_exact[p][v] = 0;
          end
        end
      end
      linked_last[p] = linked;
    end
  endfunction

  // Flits from one input VC that are on the tile's input pins or inside it.
  function automatic int inside_from(int p, int v);
    int count = outstanding[p][v] + pending_local[p][v] + drops_unknown[p][v];
    foreach (drop_credits[i])
      if (drop_credits[i].port == p && drop_credits[i].vc == v) count++;
    return count;
  endfunction

  // REFERENCE TABLE
  // The table follows what the tile saw on its pins in the cycle that ends here. Like the tile, it
  // takes relearn from a register, so relearn_copy is the pin of the cycle before.
  bit relearn_copy = 0;

  function automatic void update_routes();
    logic [18:0] config_now = {tile_index, dead_mask, ring_last_id, segment_base};
    bit frozen = !relearn_copy && routes.stable(cycle);
    if (!rst_n) begin
      routes.clear(pin_self_id(), cycle);
    end else if (config_now != config_last) begin
      routes.clear(pin_self_id(), cycle);
    end else begin
      for (int p = 0; p < LINK_COUNT; p++) begin
        if (dead_mask[p]) continue;
        if (in_alive_last[p] && !in_alive[p] && !frozen)
          routes.link_down(p, cycle);
        if (in_adv[p][12] && in_alive[p] && !frozen)
          routes.offer(p, int'(in_adv[p][11:6]), int'(in_adv[p][5:0]), cycle);
      end
    end
    config_last = config_now;
    relearn_copy = relearn;
    for (int p = 0; p < LINK_COUNT; p++) in_alive_last[p] = in_alive[p];
  endfunction

  // CLOCK EDGE
  always @(posedge clk) begin
    forward_t to_tile [LINK_COUNT];
    reverse_t to_tile_return [LINK_COUNT];
    flit_t    flit;
    cycle++;

    if (cycle > watchdog_limit) begin
      $display("%0d: ERROR watchdog expired in %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // outputs of the cycle that ends here
    if (judging()) begin
      check_reset_and_alive();
      check_masked_links();
      check_events();
      check_advertisements();
      for (int p = 0; p < LINK_COUNT; p++)
        if (out_valid[p]) observe(p, out_vc[p], out_data[p], out_side[p]);
      if (local_out_valid && local_out_ready)
        observe(PORT_LOCAL, 1'b0, local_out_data, local_out_side);
      check_sender_credits();
      if (idle_watch != WATCH_OFF) run_idle_watch();
      check_request_waits();
      check_owed_credits();
      if (home_check != "") run_home_check();
      if (table_check != "") run_table_check();
      check_routes_stable();
      check_local_ready();
    end
    update_routes();

    if (measure_on) begin
      measure_cycles++;
      for (int p = 0; p < LINK_COUNT; p++) begin
        busy_in[p] += in_valid[p];
        busy_out[p] += out_valid[p];
      end
      busy_in[PORT_LOCAL] += local_in_valid && local_in_ready;
      for (int p = 0; p < PORT_COUNT; p++) begin
        logic [DATA_WIDTH+3:0] now_in;
        bit taken;
        taken = p < LINK_COUNT ? in_valid[p] : local_in_valid && local_in_ready;
        now_in = p < LINK_COUNT ? {in_side[p][15:12], in_data[p]} : {local_in_side[15:12], local_in_data};
        if (taken) begin
          toggles_in[p] += $countones(now_in ^ last_in[p]);
          last_in[p] = now_in;
        end
      end
      busy_out[PORT_LOCAL] += local_out_valid && local_out_ready;
    end

    // core, injection side
    if (local_in_valid && local_in_ready) begin
      flit = core_offer;
      flit.entered = cycle;
      expect_flit(flit);
      local_taken++;
      last_local_take = cycle;
      core_valid = 0;
    end
    stream_top_up();
    if (random_on) random_top_up();
    if (!core_valid && core_queue.size() > 0) begin
      core_offer = core_queue.pop_front();
      core_valid = 1;
    end

    // neighbours
    if (random_stall_on)
      for (int p = 0; p < LINK_COUNT; p++)
        neighbour[p].stall = $urandom_range(999) < random_stall_permille;
    for (int p = 0; p < LINK_COUNT; p++) begin
      forward_t from_tile;
      reverse_t tile_return;
      from_tile = '{valid: out_valid[p], vc: out_vc[p], data: out_data[p], side: out_side[p], adv: out_adv[p],
                    alive: out_alive[p]};
      tile_return = '{credit: in_credit[p], alive: in_receiver_alive[p]};
      neighbour[p].tick(cycle, from_tile, tile_return, to_tile[p], to_tile_return[p]);
      while (neighbour[p].errors.size() > 0) fail(neighbour[p].errors.pop_front());
      while (neighbour[p].launched.size() > 0) begin
        flit = neighbour[p].launched.pop_front();
        expect_flit(flit);
      end
    end

    // drive the pins for the next cycle
    for (int p = 0; p < LINK_COUNT; p++) begin
      in_valid[p] <= to_tile[p].valid;
      in_vc[p] <= to_tile[p].vc;
      in_data[p] <= to_tile[p].data;
      in_side[p] <= to_tile[p].side;
      in_adv[p] <= to_tile[p].adv;
      in_alive[p] <= to_tile[p].alive;
      out_credit[p] <= to_tile_return[p].credit;
      out_receiver_alive[p] <= to_tile_return[p].alive;
    end
    local_in_valid <= core_valid && ($urandom_range(999) < core_offer_permille);
    local_in_data <= core_offer.data;
    local_in_side <= core_offer.side;
    local_out_ready <= !eject_hold && ($urandom_range(999) < eject_ready_permille);
    rst_n <= want_rst_n;
    tile_index <= want_tile_index;
    segment_base <= want_segment_base;
    ring_last_id <= want_ring_last_id;
    dead_mask <= want_dead_mask;
    inject_enable <= want_inject;
    relearn <= want_relearn;
  end

  // STEPS
  task automatic step(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_alive(int limit);
    int waited = 0;
    while (!out_alive[PORT_RING_WEST] && waited <= limit) begin
      step(1);
      waited++;
    end
    if (waited > limit) fail($sformatf("alive not seen within %0d cycles", limit));
  endtask

  task automatic wait_stable(int limit);
    int waited = 0;
    while (!status_routes_stable && waited <= limit) begin
      step(1);
      waited++;
    end
    if (waited > limit) fail($sformatf("status_routes_stable not seen within %0d cycles", limit));
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (!local_in_ready && waited <= limit) begin
      step(1);
      waited++;
    end
    if (waited > limit) fail($sformatf("local_in_ready not seen within %0d cycles", limit));
  endtask

  task automatic wait_drops(int limit);
    int waited = 0;
    while (drops_seen < drops_expected && waited <= limit) begin
      step(1);
      waited++;
    end
    if (waited > limit) fail($sformatf("%0d event_drop pulses for %0d drops after %0d cycles", drops_seen,
                                       drops_expected, limit));
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while (pending_count > 0 || queued() > 0 || local_out_valid) begin
      step(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d flits still inside and %0d queued after %0d cycles", pending_count, queued(), limit));
        return;
      end
    end
    step(8);
  endtask

  task automatic check_credits_home(string where);
    home_check = where;
    step(1);
  endtask

  task automatic watch_idle(idle_watch_t mode);
    idle_watch = mode;
    first_credit = -1;
    credits_full = -1;
    idle_judged = 0;
    idle_misses = 0;
  endtask

  task automatic end_idle_watch(string where);
    string window = "";
    if (idle_watch == WATCH_ARMING) begin
      if (first_credit < 0 || credits_full < 0)
        fail($sformatf("%s: no credit or counts short of BUFFER_DEPTH after %0d cycles", where, idle_judged));
      window = $sformatf(", credits from cycle %0d, counts full after cycle %0d, status_idle 0 due in cycles %0d to %0d",
                         first_credit, credits_full, first_credit + 2, credits_full + 1);
      $display("%0d: %s%s", cycle, where, window);
    end
    if (idle_misses > 0)
      fail($sformatf("%s: status_idle read %0d in %0d of %0d cycles, first in cycle %0d%s", where, idle_miss_value,
                     idle_misses, idle_judged, idle_first_miss, window));
    idle_watch = WATCH_OFF;
  endtask

  task automatic check_table(string where);
    table_check = where;
    step(1);
  endtask

  function automatic void run_home_check();
    for (int p = 0; p < LINK_COUNT; p++) begin
      if (want_dead_mask[p] || !neighbour[p].alive()) continue;
      for (int v = 0; v < VC_COUNT; v++) begin
        if (neighbour[p].credits[v] != BUFFER_DEPTH)
          fail($sformatf("%s: %s neighbour holds %0d credits on VC %0d", home_check, port_name[p],
                         neighbour[p].credits[v], v));
        if (sender_end[p][v] != BUFFER_DEPTH)
          fail($sformatf("%s: tile holds %0d credits on %s VC %0d", home_check, sender_end[p][v], port_name[p], v));
      end
    end
    if (!status_idle)
      fail($sformatf("%s: status_idle low with the tile empty", home_check));
    home_check = "";
  endfunction

  // status_idle against the watched links' counts, one cycle at a time. A credit on the pins
  // in cycle F is counted at the end of F, and status_idle is registered, so the first credit
  // shows as status_idle 0 in cycle F + 2 and the count that ends cycle L at BUFFER_DEPTH as 1
  // in cycle L + 2.
  function automatic void run_idle_watch();
    bit credit = 0;
    bit full = 1;
    bit expected;
    for (int p = 0; p < LINK_COUNT; p++) begin
      bit zero = 1;
      if (!watched[p]) continue;
      if (out_credit[p] != 0) credit = 1;
      for (int v = 0; v < VC_COUNT; v++) begin
        if (sender_end[p][v] != BUFFER_DEPTH) full = 0;
        if (sender_end[p][v] != 0) zero = 0;
      end
      if (idle_watch == WATCH_UNARMED && (!out_receiver_alive[p] || out_credit[p] != 0 || !zero))
        fail($sformatf("the receiver on %s is not alive and unarmed", port_name[p]));
    end

    case (idle_watch)
      WATCH_UNARMED: expected = 1;
      WATCH_HELD:    expected = 0;
      default: begin
        if (credit && first_credit < 0) first_credit = cycle;
        if (full && credits_full < 0) credits_full = cycle;
        expected = first_credit < 0 || cycle <= first_credit + 1 || credits_full >= 0 && cycle >= credits_full + 2;
      end
    endcase

    idle_judged++;
    if (status_idle != expected) begin
      if (idle_misses == 0) begin
        idle_first_miss = cycle;
        idle_miss_value = status_idle;
      end
      idle_misses++;
    end
  endfunction

  // The converged reference must hold the true distances of the bench ring.
  function automatic void run_table_check();
    int index = routes.differs(int'(want_ring_last_id) + 1, world_dead, self_id());
    if (index >= 0)
      fail($sformatf("%s: reference table holds %0d hops for id %0d, the bench ring %0d", table_check,
                     routes.hops[index], index,
                     bench_ring::hops(int'(want_ring_last_id) + 1, world_dead, self_id(), index)));
    for (int p = 0; p < LINK_COUNT; p++)
      if (!want_dead_mask[p] && advert_checked[p] < 64)
        fail($sformatf("%s: only %0d advertisements on %s compared", table_check, advert_checked[p], port_name[p]));
    table_check = "";
  endfunction

  // CONFIGURATION PROCEDURE
  // A configuration write sets every segment relearning, the tile and its neighbours alike, and
  // the next CONTROL write freezes the tables and arms the links.
  function automatic void relearn_tables();
    want_relearn = 1;
    for (int p = 0; p < LINK_COUNT; p++) neighbour[p].relearn = 1;
  endfunction

  function automatic void freeze_tables();
    want_relearn = 0;
    for (int p = 0; p < LINK_COUNT; p++) neighbour[p].relearn = 0;
  endfunction

  // A router marked dead drives random values, but only once the tile has taken
  // the mark, because the inputs count until then.
  task automatic configure(int index, int base, int last, logic [3:0] mask, logic [63:0] dead);
    relearn_tables();
    want_tile_index = 3'(index);
    want_segment_base = 6'(base);
    want_ring_last_id = 6'(last);
    want_dead_mask = mask;
    world_dead = dead;
    publish_world();
    for (int p = 0; p < LINK_COUNT; p++)
      if (!mask[p]) neighbour[p].garbage = 0;
    step(CONFIG_LATENCY + 1);
    for (int p = 0; p < LINK_COUNT; p++)
      if (mask[p]) neighbour[p].garbage = 1;
  endtask

  // Reset with every neighbour held, then neighbours up once the tile is alive.
  task automatic bring_up(int index, int base, int last, logic [3:0] mask, logic [63:0] dead);
    want_inject = 0;
    configure(index, base, last, mask, dead);
    want_rst_n = 0;
    step(10);
    want_rst_n = 1;
    wait_alive(40);
    step(4);
    for (int p = 0; p < LINK_COUNT; p++)
      if (!mask[p]) neighbour[p].power_up();
    wait_stable(STABLE_CYCLES + 2000);
    step(24);
    check_table("bring-up");
    for (int p = 0; p < LINK_COUNT; p++)
      if (credits_paid[p][0] != 0 || credits_paid[p][1] != 0)
        fail($sformatf("%s paid credits while the table relearned", port_name[p]));
    freeze_tables();
    step(24);
    check_credits_home("bring-up");
  endtask

  // Writes of CONTROL, which also end any relearning.
  task automatic enable_injection();
    want_inject = 1;
    freeze_tables();
    wait_ready(8);
  endtask

  task automatic disable_injection();
    want_inject = 0;
    freeze_tables();
  endtask

  // RESULT
  task automatic finish_run();
    step(4);
    if (pending_count != 0)
      fail($sformatf("%0d flits never left the tile", pending_count));
    if (drops_seen != drops_expected)
      fail($sformatf("%0d event_drop pulses for %0d dropped flits", drops_seen, drops_expected));
    for (int p = 0; p < PORT_COUNT; p++)
      if (events_seen[p] != delivered[p])
        fail($sformatf("%0d event_flit pulses on %s for %0d flits", events_seen[p], port_name[p], delivered[p]));
    $display("flits in %0d %0d %0d %0d %0d, out %0d %0d %0d %0d %0d, dropped %0d, lost in reset %0d",
             injected[0], injected[1], injected[2], injected[3], injected[4], delivered[0], delivered[1],
             delivered[2], delivered[3], delivered[4], drops_expected, lost_in_reset);
    $display("longest wait of a request with a credit %0d cycles", longest_wait);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // REGISTERED OUTPUTS PROBE
  // Inputs are turned over for part of the cycle and turned back before the
  // edge. Any output that moves has a path from an input that bypasses the flops.
  typedef struct packed {
    logic [LINK_COUNT-1:0][FLIT_WIDTH+ADV_WIDTH+1+VC_COUNT+1-1:0] links;
    logic [FLIT_WIDTH-1:0]                                        local_side;
  } outputs_t;

  function automatic outputs_t output_snapshot();
    outputs_t snapshot;
    for (int p = 0; p < LINK_COUNT; p++)
      snapshot.links[p] = {out_valid[p], out_vc[p], out_data[p], out_side[p], out_adv[p], out_alive[p], in_credit[p],
                           in_receiver_alive[p]};
    snapshot.local_side = {local_in_ready, local_out_valid, local_out_data, local_out_side};
    return snapshot;
  endfunction

  task automatic turn_inputs();
    local_in_valid = ~local_in_valid;
    local_in_data = ~local_in_data;
    local_in_side = ~local_in_side;
    local_out_ready = ~local_out_ready;
    for (int p = 0; p < LINK_COUNT; p++) begin
      in_valid[p] = ~in_valid[p];
      in_side[p] = ~in_side[p];
      in_adv[p] = ~in_adv[p];
      in_alive[p] = ~in_alive[p];
      out_credit[p] = ~out_credit[p];
      out_receiver_alive[p] = ~out_receiver_alive[p];
    end
  endtask

  always @(negedge clk) begin
    outputs_t settled;
    if (probe_on) begin
      settled = output_snapshot();
      turn_inputs();
      #(period_ns * 0.125 * 1ns);
      if (output_snapshot() != settled)
        fail("a registered output moved when inputs changed within the cycle");
      turn_inputs();
    end
  end

  // MEASUREMENT
  task automatic measure(int cycles);
    foreach (busy_in[p]) begin
      busy_in[p] = 0;
      busy_out[p] = 0;
      toggles_in[p] = 0;
    end
    measure_cycles = 0;
    measure_on = 1;
    step(cycles);
    measure_on = 0;
  endtask

  // Rate that the credit loop allows for a stream on the given number of VCs.
  function automatic int loop_permille(int port, int vcs);
    int loop = port >= PORT_EXPRESS_EAST && port < PORT_LOCAL ? 6 : 4;
    int rate = 1000 * vcs * BUFFER_DEPTH / loop;
    return port == PORT_LOCAL || rate > 1000 ? 1000 : rate;
  endfunction

  function automatic int permille(int count);
    return measure_cycles == 0 ? 0 : (1000 * count) / measure_cycles;
  endfunction

  function automatic void fairness_note(int in_port);
    bit backlog = core_queue.size() > 0;
    for (int p = 0; p < LINK_COUNT; p++)
      backlog &= neighbour[p].transmit.size() > 0;
    if (fairness_on && backlog && fairness_last[in_port] >= 0) begin
      int others = fairness_grants - fairness_last[in_port] - 1;
      if (others > fairness_worst) fairness_worst = others;
      if (others > PORT_COUNT - 1)
        fail($sformatf("%s waited %0d grants of the local output", port_name[in_port], others));
    end
    fairness_last[in_port] = fairness_grants;
    fairness_grants++;
  endfunction

  // VIRUS
  task automatic test_virus();
    longint start_ns;
    int idle_cycles = 0;
    watchdog_limit = 12000;
    bring_up(3, 0, 15, '0, NOBODY);
    enable_injection();

    // Each input alternates its two VCs, so every link runs at full rate once
    // 2 x BUFFER_DEPTH credits cover the express loop of 6 cycles.
    exact_latency = BUFFER_DEPTH >= 3;
    for (int p = 0; p < PORT_COUNT; p++)
      start_stream(p, virus_dest[p], virus_src[p][0], virus_src[p][1], -1);
    step(64);

    start_ns = longint'($realtime / 1ns);
    fork
      measure(2048);
      repeat (2048) begin
        step(1);
        idle_cycles += status_idle;
      end
    join
    $display("FIGURE virus_start_ns %0d", start_ns);
    $display("FIGURE virus_end_ns %0d", longint'($realtime / 1ns));
    stop_streams();
    exact_latency = 0;

    for (int p = 0; p < PORT_COUNT; p++) begin
      $display("busy %-12s in %4d permille, out %4d permille, %0.1f of 132 payload bits toggle per flit",
               port_name[p], permille(busy_in[p]), permille(busy_out[p]),
               busy_in[p] == 0 ? 0.0 : real'(toggles_in[p]) / busy_in[p]);
      if (permille(busy_in[p]) < loop_permille(p, 2) || permille(busy_out[p]) < loop_permille(p, 2))
        fail($sformatf("%s busy below the %0d permille that the pattern is built for", port_name[p],
                       loop_permille(p, 2)));
    end
    if (idle_cycles != 0)
      fail($sformatf("status_idle high in %0d cycles of full load", idle_cycles));

    drain(400);
    check_credits_home("after the virus");
  endtask

  // CREDITS
  task automatic test_credits();
    int paid [LINK_COUNT][VC_COUNT];
    watchdog_limit = 20000;
    bring_up(3, 0, 15, '0, NOBODY);

    // initial credits, one per cycle after arming
    for (int p = 0; p < LINK_COUNT; p++)
      for (int v = 0; v < VC_COUNT; v++)
        if (credits_paid[p][v] != BUFFER_DEPTH)
          fail($sformatf("%s paid %0d initial credits on VC %0d", port_name[p], credits_paid[p][v], v));

    // The routes are frozen since the bring-up, so a neighbour's reset does not move them.
    want_inject = 1;
    step(8);

    // one VC per link, limited by BUFFER_DEPTH credits over the loop of 4 or 6 cycles
    start_stream(PORT_RING_WEST, 4, 2, 2, -1);
    start_stream(PORT_RING_EAST, 2, 4, 4, -1);
    start_stream(PORT_EXPRESS_WEST, 5, 1, 1, -1);
    start_stream(PORT_EXPRESS_EAST, 1, 5, 5, -1);
    step(120);
    measure(1200);
    stop_streams();
    for (int p = 0; p < LINK_COUNT; p++) begin
      int goal = loop_permille(p, 1);
      $display("one VC on %-12s in %4d permille, out %4d permille", port_name[p], permille(busy_in[p]),
               permille(busy_out[p]));
      if (permille(busy_in[p]) < goal || permille(busy_out[mirror_port(p)]) < goal)
        fail($sformatf("one VC through %s below %0d permille", port_name[p], goal));
    end
    drain(400);
    check_credits_home("after the loops");

    // The tile as sender stops at exactly BUFFER_DEPTH flits per VC.
    neighbour[PORT_RING_EAST].stall = 1;
    neighbour[PORT_EXPRESS_EAST].stall = 1;
    for (int i = 0; i < 6 * BUFFER_DEPTH; i++) begin
      send_link(PORT_RING_WEST, i % 2 ? 1 : 2, 4);
      send_link(PORT_EXPRESS_WEST, i % 2 ? 0 : 1, 5);
    end
    step(80);
    for (int v = 0; v < VC_COUNT; v++) begin
      if (neighbour[PORT_RING_EAST].occupancy[v] != BUFFER_DEPTH
          || neighbour[PORT_EXPRESS_EAST].occupancy[v] != BUFFER_DEPTH)
        fail($sformatf("stalled neighbours hold %0d and %0d flits on VC %0d",
                       neighbour[PORT_RING_EAST].occupancy[v], neighbour[PORT_EXPRESS_EAST].occupancy[v], v));
      if (neighbour[PORT_RING_WEST].credits[v] != 0 || neighbour[PORT_EXPRESS_WEST].credits[v] != 0)
        fail($sformatf("senders into the full tile hold credits on VC %0d", v));
    end
    if (neighbour[PORT_RING_WEST].transmit.size() != 2 * BUFFER_DEPTH
        || neighbour[PORT_EXPRESS_WEST].transmit.size() != 2 * BUFFER_DEPTH)
      fail("the tile took more or fewer than BUFFER_DEPTH flits per VC behind the stall");
    if (status_idle) fail("status_idle high with flits held");

    // Sender-only reset while the tile holds a full buffer of that sender.
    paid = credits_paid;
    neighbour[PORT_RING_WEST].reset_pulse(6);
    neighbour[PORT_EXPRESS_WEST].reset_pulse(6);
    step(50);
    if (!neighbour[PORT_RING_WEST].alive() || !neighbour[PORT_EXPRESS_WEST].alive())
      fail("west neighbours not back from reset");
    for (int v = 0; v < VC_COUNT; v++)
      if (credits_paid[PORT_RING_WEST][v] != paid[PORT_RING_WEST][v]
          || credits_paid[PORT_EXPRESS_WEST][v] != paid[PORT_EXPRESS_WEST][v])
        fail($sformatf("the full tile paid credits on VC %0d to a sender that reset", v));
    neighbour[PORT_RING_EAST].stall = 0;
    neighbour[PORT_EXPRESS_EAST].stall = 0;
    drain(600);
    check_credits_home("sender-only reset");

    // Receiver-only reset in mid-stream, then the tile must use exactly the fresh credits.
    start_stream(PORT_RING_WEST, 4, 2, 1, -1);
    start_stream(PORT_EXPRESS_WEST, 5, 1, 0, -1);
    step(60);
    neighbour[PORT_RING_EAST].reset_pulse(6);
    neighbour[PORT_EXPRESS_EAST].reset_pulse(6);
    step(60);
    neighbour[PORT_RING_EAST].stall = 1;
    neighbour[PORT_EXPRESS_EAST].stall = 1;
    step(60);
    for (int v = 0; v < VC_COUNT; v++)
      if (neighbour[PORT_RING_EAST].occupancy[v] != BUFFER_DEPTH
          || neighbour[PORT_EXPRESS_EAST].occupancy[v] != BUFFER_DEPTH)
        fail($sformatf("after their reset, stalled neighbours hold %0d and %0d flits on VC %0d",
                       neighbour[PORT_RING_EAST].occupancy[v], neighbour[PORT_EXPRESS_EAST].occupancy[v], v));
    stop_streams();
    neighbour[PORT_RING_EAST].stall = 0;
    neighbour[PORT_EXPRESS_EAST].stall = 0;
    drain(800);
    check_credits_home("receiver-only reset");

    // receivers alive but unarmed, then arming
    watched[PORT_RING_EAST] = 1;
    watched[PORT_EXPRESS_EAST] = 1;
    unarm_watched();
    watch_idle(WATCH_UNARMED);
    step(100);
    end_idle_watch("ring_east and express_east unarmed, the tile empty");
    watch_idle(WATCH_ARMING);
    arm_watched();
    step(40);
    end_idle_watch("ring_east and express_east arming, the tile empty");
    check_credits_home("receivers armed late");

    // A held flit keeps the tile busy through the receivers' reset, relearn state and arming. The
    // flit for router 4 waits alone in the ring west buffer for a ring east credit for 40 cycles.
    eject_hold = 1;
    send_link(PORT_RING_WEST, neighbour_id(PORT_RING_WEST), self_id());
    step(20);
    watch_idle(WATCH_HELD);
    unarm_watched();
    send_link(PORT_RING_WEST, neighbour_id(PORT_RING_WEST), 4);
    step(20);
    eject_hold = 0;
    step(40);
    if (pending_count != 1)
      fail($sformatf("%0d flits inside with ring_east unarmed, expected the one for router 4", pending_count));
    eject_hold = 1;
    send_link(PORT_RING_WEST, neighbour_id(PORT_RING_WEST), self_id());
    step(20);
    arm_watched();
    step(40);
    end_idle_watch("flits held while ring_east and express_east reset, stay unarmed and arm");
    eject_hold = 0;
    drain(200);
    check_credits_home("receivers armed late, after the held flits");
    foreach (watched[p]) watched[p] = 0;

    // A masked link carries nothing and counts as home.
    want_inject = 0;
    step(8);
    pause_advertising(1);
    step(16);
    configure(3, 0, 15, 4'b0100, 64'(1) << 5);
    step(16);
    pause_advertising(0);
    step(300);
    if (!status_idle) fail("status_idle low with a masked link");
  endtask

  // The watched receivers reset and come back alive, and their relearn state keeps them unarmed.
  task automatic unarm_watched();
    for (int p = 0; p < LINK_COUNT; p++)
      if (watched[p]) begin
        neighbour[p].relearn = 1;
        neighbour[p].reset_pulse(6);
      end
    step(40);
  endtask

  task automatic arm_watched();
    for (int p = 0; p < LINK_COUNT; p++)
      if (watched[p]) neighbour[p].relearn = 0;
  endtask

  // ROUTES
  task automatic probe(int dest);
    int p = input_for(dest, dest);
    if (p < 0) begin
      fail($sformatf("no input can carry a probe to %0d", dest));
      return;
    end
    send_link(p, neighbour_id(p), dest);
  endtask

  task automatic settle_sweeps(int sweeps);
    step(sweeps * 64 * ADV_PERIOD + 40);
  endtask

  task automatic expect_entry(string where, int index, int hops, int port);
    if (routes.hops[index] != hops || (hops < HOPS_UNREACHABLE && routes.port[index] != port))
      fail($sformatf("%s: reference entry %0d is %0d hops via %0d, expected %0d via %0d", where, index,
                     routes.hops[index], routes.port[index], hops, port));
  endtask

  task automatic check_cleared(string where);
    int checked [LINK_COUNT];
    for (int p = 0; p < LINK_COUNT; p++) checked[p] = advert_checked[p];
    step(64 * ADV_PERIOD + 8);
    for (int index = 0; index < 64; index++)
      expect_entry(where, index, index == pin_self_id() ? 0 : HOPS_UNREACHABLE, PORT_LOCAL);
    for (int p = 0; p < LINK_COUNT; p++)
      if (!want_dead_mask[p] && advert_checked[p] - checked[p] < 64)
        fail($sformatf("%s: %0d advertisements compared on %s", where, advert_checked[p] - checked[p], port_name[p]));
    if (status_routes_stable) fail($sformatf("%s: routes still stable after the clear", where));
  endtask

  task automatic test_routes();
    longint frozen_change;
    watchdog_limit = 110000;
    bring_up(3, 0, 15, '0, NOBODY);
    settle_sweeps(1);

    // every id, from an input on the far side of its route, with bursts of
    // drops small enough for the event backlog of 15
    for (int dest = 0; dest < 64; dest++) begin
      probe(dest);
      if (dest % 12 == 11) begin
        drain(300);
        wait_drops(100);
      end
    end
    drain(300);
    wait_drops(100);
    if (drops_expected != 48) fail($sformatf("%0d probes dropped, expected 48", drops_expected));
    check_credits_home("probes");

    // The update rule needs a thawed table, which a configuration write of the same values gives.
    relearn_tables();

    // update rule on id 9, normally 3 hops via express east
    neighbour[PORT_RING_EAST].advertised[9] = 0;
    settle_sweeps(2);
    expect_entry("smaller offer", 9, 1, PORT_RING_EAST);
    probe(9);
    for (int p = 0; p < LINK_COUNT; p++)
      neighbour[p].advertised[9] = p == PORT_RING_EAST ? 20 : HOPS_UNREACHABLE;
    settle_sweeps(2);
    expect_entry("same port gets worse", 9, 21, PORT_RING_EAST);
    probe(9);
    neighbour[PORT_RING_EAST].advertised[9] = 61;
    settle_sweeps(2);
    expect_entry("worse again", 9, 62, PORT_RING_EAST);
    neighbour[PORT_RING_EAST].advertised[9] = 63;
    settle_sweeps(2);
    expect_entry("saturation", 9, HOPS_UNREACHABLE, PORT_RING_EAST);
    probe(9);
    drain(200);
    publish_world();
    settle_sweeps(2);
    expect_entry("restored", 9, 3, PORT_EXPRESS_EAST);
    probe(9);
    wait_stable(STABLE_CYCLES + 600);
    drain(200);

    // clear on each configuration change, with the neighbours quiet
    pause_advertising(1);
    step(16);
    want_ring_last_id = 14;
    step(16);
    check_cleared("ring_last_id change");
    want_ring_last_id = 15;
    step(16);
    check_cleared("ring_last_id back");

    want_segment_base = 1;
    publish_world();
    step(16);
    check_cleared("segment_base change");
    want_segment_base = 0;
    publish_world();
    step(16);
    check_cleared("segment_base back");

    configure(3, 0, 15, 4'b0001, 64'(1) << 4);
    step(16);
    check_cleared("dead_mask change");
    configure(3, 0, 15, 4'b0000, NOBODY);
    neighbour[PORT_RING_EAST].reset_pulse(4);
    step(16);
    check_cleared("dead_mask back");
    pause_advertising(0);
    settle_sweeps(2);
    check_table("after the clears");

    // link down while the table is not frozen
    pause_advertising(1);
    step(16);
    neighbour[PORT_RING_WEST].reset_pulse(6);
    step(64 * ADV_PERIOD + 16);
    expect_entry("link down", 2, HOPS_UNREACHABLE, PORT_RING_WEST);
    probe(2);
    drain(200);
    pause_advertising(0);
    settle_sweeps(2);
    check_table("after link down");
    wait_stable(STABLE_CYCLES + 600);

    // freeze: a worse offer on the entry's own port and a link down change nothing
    enable_injection();
    step(20);
    frozen_change = routes.last_change;
    neighbour[PORT_EXPRESS_EAST].advertised[9] = 30;
    neighbour[PORT_EXPRESS_WEST].reset_pulse(6);
    step(600);
    if (routes.last_change != frozen_change) fail("reference table moved while frozen");
    if (!status_routes_stable || !local_in_ready) fail("routes or local_in_ready fell while frozen");
    probe(9);
    drain(200);

    // Injection off alone leaves the table frozen, and a configuration write thaws it.
    disable_injection();
    settle_sweeps(2);
    expect_entry("injection off", 9, 3, PORT_EXPRESS_EAST);
    if (!status_routes_stable) fail("routes fell with injection off");
    pause_advertising(1);
    step(8);
    relearn_tables();
    step(16);
    pause_advertising(0);
    settle_sweeps(2);
    expect_entry("after thaw", 9, 4, PORT_RING_EAST);
    probe(9);
    wait_stable(STABLE_CYCLES + 600);
    publish_world();
    settle_sweeps(2);
    wait_stable(STABLE_CYCLES + 600);
    check_table("end");
    drain(200);
    check_credits_home("end");

    sweep_every_entry();
    check_credits_home("every entry");
  endtask

  // EVERY ENTRY THROUGH EVERY LINK
  // On a ring of 64 ids one link offers every id and the others offer none, so
  // every entry routes through that link. The two patterns offer complementary
  // hop counts, so every bit of every entry holds both values once.
  function automatic int sweep_offer(int index, int link, int pattern);
    int offer = 1 + (index * 5 + link * 3) % 62;
    return pattern ? HOPS_UNREACHABLE - offer : offer;
  endfunction

  task automatic offer_all_through(int link, int pattern);
    string where = $sformatf("every id through %s, pattern %0d", port_name[link], pattern);
    for (int p = 0; p < LINK_COUNT; p++)
      foreach (neighbour[p].advertised[index])
        neighbour[p].advertised[index] = p == link ? sweep_offer(index, link, pattern) - 1 : HOPS_UNREACHABLE;
    settle_sweeps(2);
    for (int index = 0; index < 64; index++)
      if (index != self_id())
        expect_entry(where, index, sweep_offer(index, link, pattern), link);
  endtask

  // First flow from in_port to out_port that arrives on in_vc and leaves on out_vc.
  function automatic bit find_flow(int in_port, int out_port, int in_vc, int out_vc, output int src, output int dest);
    int last = int'(want_ring_last_id);
    for (int d = 0; d <= last; d++) begin
      if (d == self_id() || route_of(d) != out_port) continue;
      for (int s = 0; s <= last; s++)
        if (upstream_vc(in_port, self_id(), s, d, last) == in_vc && dateline_vc(out_port, self_id(), s, d, last) == out_vc) begin
          src = s;
          dest = d;
          return 1;
        end
    end
    return 0;
  endfunction

  // Every input VC fills behind the stalled link with flits that alternate
  // their output VC, so every buffer entry is read behind a head with both.
  task automatic queue_behind(int link);
    int flows [LINK_COUNT][VC_COUNT][VC_COUNT][2];
    bit found [LINK_COUNT][VC_COUNT][VC_COUNT];
    for (int p = 0; p < LINK_COUNT; p++)
      foreach (found[p][a, b])
        found[p][a][b] = find_flow(p, link, a, b, flows[p][a][b][0], flows[p][a][b][1]);
    // The dateline rule leaves some pairs of VCs without a flow, and then the
    // other output VC stands in.
    for (int p = 0; p < LINK_COUNT; p++)
      for (int a = 0; a < VC_COUNT; a++)
        if (!found[p][a][0] && !found[p][a][1])
          fail($sformatf("no flow from %s VC %0d to %s", port_name[p], a, port_name[link]));
    neighbour[link].stall = 1;
    for (int k = 0; k < 2 * BUFFER_DEPTH; k++)
      for (int p = 0; p < LINK_COUNT; p++)
        for (int a = 0; a < VC_COUNT; a++) begin
          int b = found[p][a][k % 2] ? k % 2 : 1 - k % 2;
          if (found[p][a][b]) send_link(p, flows[p][a][b][0], flows[p][a][b][1]);
        end
    // local input, both dest parities
    for (int k = 0; k < 2 * BUFFER_DEPTH; k++) send_local(k % 2 ? 1 : 2);
    step(60);
    neighbour[link].stall = 0;
    drain(1000);
  endtask

  // One flow at a time fills its input VC behind the stalled link. Once the flow has spent the
  // link's credits, every flit behind the blocked head is read from its buffer entry. Each round
  // writes 2 x BUFFER_DEPTH + 1 entries, so the second starts one entry later and also covers the
  // entry that held the first round's head.
  task automatic entries_behind(int link);
    for (int p = 0; p < LINK_COUNT; p++)
      for (int a = 0; a < VC_COUNT; a++)
        for (int b = 0; b < VC_COUNT; b++) begin
          int src;
          int dest;
          if (!find_flow(p, link, a, b, src, dest)) continue;
          for (int round = 0; round < 2; round++) begin
            neighbour[link].stall = 1;
            repeat (2 * BUFFER_DEPTH + 1) send_link(p, src, dest);
            step(40);
            neighbour[link].stall = 0;
            drain(500);
          end
        end
  endtask

  // An advertisement that arrives up to one period before the fall of alive,
  // at each offset from the tile's own cadence, must not outlive the fall.
  task automatic links_down_after_offers(int link);
    for (int offset = 0; offset < ADV_PERIOD; offset++) begin
      string where = $sformatf("%s down %0d cycles after an offer", port_name[link], offset + 1);
      int checked [LINK_COUNT];
      for (int p = 0; p < LINK_COUNT; p++) checked[p] = advert_checked[p];
      while (cycle % ADV_PERIOD != 0) step(1);
      step(offset);
      neighbour[link].reset_pulse(64 * ADV_PERIOD + 40);
      step(64 * ADV_PERIOD + 30);
      for (int index = 0; index < 64; index++)
        if (index != self_id())
          expect_entry(where, index, HOPS_UNREACHABLE, link);
      for (int p = 0; p < LINK_COUNT; p++)
        if (advert_checked[p] - checked[p] < 64)
          fail($sformatf("%s: %0d advertisements compared on %s", where, advert_checked[p] - checked[p], port_name[p]));
      step(QUIET_CYCLES + 24);
      settle_sweeps(1);
    end
  endtask

  task automatic sweep_every_entry();
    pause_advertising(1);
    step(16);
    configure(3, 0, 63, '0, NOBODY);
    step(16);
    pause_advertising(0);
    for (int link = 0; link < LINK_COUNT; link++) begin
      $display("%0d: every id through %s", cycle, port_name[link]);
      offer_all_through(link, 0);

      // every input crowds the link, flits that turn back included
      wait_stable(STABLE_CYCLES + 600);
      enable_injection();
      uturn_on = 1;
      random_stall_on = 1;
      random_permille = 600;
      random_on = 1;
      step(400);
      random_on = 0;
      random_stall_on = 0;
      uturn_on = 0;
      for (int p = 0; p < LINK_COUNT; p++) neighbour[p].stall = 0;
      drain(1500);
      $display("%0d: queues behind %s", cycle, port_name[link]);
      queue_behind(link);
      entries_behind(link);

      disable_injection();
      relearn_tables();
      step(8);
      offer_all_through(link, 1);
      $display("%0d: %s down after offers", cycle, port_name[link]);
      links_down_after_offers(link);
    end
    publish_world();
    settle_sweeps(2);
    wait_stable(STABLE_CYCLES + 600);
    freeze_tables();
    step(24);
  endtask

  // DATELINE

  task automatic dateline_position(int base, int last, logic [3:0] mask, logic [63:0] dead);
    int ring_size = last + 1;
    pause_advertising(1);
    step(16);
    configure(0, base, last, mask, dead);
    step(16);
    pause_advertising(0);
    settle_sweeps(2);
    check_table($sformatf("id %0d of %0d", base, ring_size));

    for (int dest = 0; dest < ring_size; dest++)
      for (int src = 0; src < ring_size; src++) begin
        int route = route_of(dest);
        int p = input_for(dest, src);
        if (p < 0 || route == PORT_DROP) continue;
        if (route < LINK_COUNT)
          vc_cases[route][dateline_wraps(route, src, dest)][dateline_vc(route, self_id(), src, dest, last)]++;
        send_link(p, src, dest);
      end
    drain(2000);
  endtask

  task automatic test_dateline();
    int positions [8][2] = '{'{0, 15}, '{1, 15}, '{2, 15}, '{13, 15}, '{14, 15}, '{15, 15}, '{10, 11}, '{11, 11}};
    watchdog_limit = 30000;
    bring_up(0, 0, 15, '0, NOBODY);
    foreach (positions[i])
      dateline_position(positions[i][0], positions[i][1], '0, NOBODY);
    // Router 15 marked dead sends westward flits of router 1 over the ring link.
    dateline_position(1, 15, 4'b1000, 64'(1) << 15);
    for (int p = 0; p < LINK_COUNT; p++) begin
      $display("%-12s plain VC0 %3d VC1 %3d, wrapping VC0 %3d VC1 %3d", port_name[p], vc_cases[p][0][0],
               vc_cases[p][0][1], vc_cases[p][1][0], vc_cases[p][1][1]);
      foreach (vc_cases[p][w, v])
        if (vc_cases[p][w][v] == 0)
          fail($sformatf("no %s flit on %s VC %0d", w ? "wrapping" : "plain", port_name[p], v));
    end
    check_credits_home("end");
  endtask

  // LOCAL PORT
  task automatic test_local();
    int taken;
    watchdog_limit = 40000;
    send_local(3);
    bring_up(3, 0, 15, '0, NOBODY);
    if (local_taken != 0) fail("a local flit was taken before injection was enabled");
    probe_on = 1;
    enable_injection();
    drain(50);

    // zero-load latency to every output
    exact_latency = 1;
    foreach (virus_dest[p]) begin
      send_local(virus_dest[p]);
      step(12);
    end
    exact_latency = 0;
    drain(50);

    // full rate from the local port on one VC
    start_stream(PORT_LOCAL, 4, 3, 3, -1);
    step(40);
    measure(400);
    stop_streams();
    $display("local injection %0d permille", permille(busy_in[PORT_LOCAL]));
    if (busy_in[PORT_LOCAL] < measure_cycles) fail("local injection below full rate on one VC");
    drain(100);

    // flits to the own id and drops at injection
    foreach (virus_dest[p]) send_local(3);
    for (int dest = 40; dest < 46; dest++) send_local(dest);
    send_local(63);
    drain(100);

    // ejection under random stalls, then a full hold and the round robin after it
    core_offer_permille = 600;
    eject_ready_permille = 500;
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < LINK_COUNT; p++) send_link(p, neighbour_id(p), 3);
      send_local(3);
    end
    drain(1500);
    core_offer_permille = 1000;
    eject_ready_permille = 1000;
    eject_hold = 1;
    for (int i = 0; i < 30; i++) begin
      for (int p = 0; p < LINK_COUNT; p++) send_link(p, neighbour_id(p), 3);
      send_local(3);
    end
    step(80);
    if (status_idle) fail("status_idle high with the ejection queue held");
    foreach (fairness_last[p]) fairness_last[p] = -1;
    fairness_grants = 0;
    fairness_on = 1;
    eject_hold = 0;
    drain(400);
    fairness_on = 0;
    $display("local output round robin: at most %0d other grants between two of one input", fairness_worst);

    // The injection register fills behind a stalled output. One flow takes the
    // neighbour's credits, one VC buffer of the local input and the two entries.
    neighbour[PORT_RING_EAST].stall = 1;
    taken = local_taken;
    for (int i = 0; i < 40; i++) send_local(4);
    step(80);
    if (local_taken - taken != 2 * BUFFER_DEPTH + INJECT_ENTRIES || local_in_ready)
      fail($sformatf("local port took %0d flits behind a stalled output, expected %0d", local_taken - taken,
                     2 * BUFFER_DEPTH + INJECT_ENTRIES));
    neighbour[PORT_RING_EAST].stall = 0;
    drain(300);

    // inject_enable falls while the core offers
    start_stream(PORT_LOCAL, 2, 3, 3, -1);
    step(30);
    want_inject = 0;
    step(4);
    taken = local_taken;
    step(40);
    if (local_taken != taken) fail("local flits taken with injection disabled");
    want_inject = 1;
    wait_ready(8);
    step(30);
    stop_streams();
    drain(200);

    $display("%0d: arbitration rounds", cycle);
    arbitration_rounds();
    $display("%0d: floods with a rider", cycle);
    for (int p = 0; p < PORT_COUNT; p++) begin
      flood_with_rider(p, 0);
      flood_with_rider(p, 1);
    end
    probe_on = 0;
    check_credits_home("end");
  endtask

  // ARBITRATION
  function automatic int dest_through(int out_port);
    for (int dest = 0; dest <= int'(want_ring_last_id); dest++)
      if (route_of(dest) == out_port) return dest;
    fail($sformatf("no id routes through %s", port_name[out_port]));
    return self_id();
  endfunction

  function automatic void send_from(int in_port, int dest);
    if (in_port == PORT_LOCAL) send_local(dest);
    else send_link(in_port, neighbour_id(in_port) == dest ? self_id() : neighbour_id(in_port), dest);
  endfunction

  function automatic bit slow_to_head(int in_port);
    return in_port == PORT_LOCAL || in_port >= PORT_EXPRESS_EAST;
  endfunction

  // Flits on the express inputs and the local input take one cycle more to
  // reach the head than flits on the ring inputs, so they are sent first.
  task automatic send_together(int first, int second, int dest);
    if (slow_to_head(first)) send_from(first, dest);
    if (second != first && slow_to_head(second)) send_from(second, dest);
    step(1);
    if (!slow_to_head(first)) send_from(first, dest);
    if (second != first && !slow_to_head(second)) send_from(second, dest);
  endtask

  // Each output is requested by one input or two at once, from every position
  // of its pointer, which the previous lone winner sets. Inputs on the same side
  // as the output are included, because the crossbar connects every input to
  // every output.
  task automatic arbitration_rounds();
    for (int out_port = 0; out_port < PORT_COUNT; out_port++) begin
      int dest = dest_through(out_port);
      for (int last = 0; last < PORT_COUNT; last++)
        for (int first = 0; first < PORT_COUNT; first++)
          for (int second = first; second < PORT_COUNT; second++) begin
            send_from(last, dest);
            drain(60);
            send_together(first, second, dest);
            drain(60);
          end
    end
  endtask

  // VC FAIRNESS
  // One VC of an input floods the local output and the other carries a single
  // flit to a link output in the middle of the flood. The rider must pass
  // within the bound for both VCs of one input requesting at once.
  task automatic flood_with_rider(int in_port, int flood_vc);
    int last = int'(want_ring_last_id);
    int flood_src = -1;
    int rider_src = -1;
    int rider_dest = -1;
    int taken = local_taken;
    if (in_port == PORT_LOCAL) begin
      // Which buffer of the local input a flit takes is not specified, so
      // riders of both dest parities are tried.
      flood_src = self_id();
      for (int dest = 0; dest <= last && rider_dest < 0; dest++)
        if (route_of(dest) < LINK_COUNT && (dest % 2) == (self_id() + flood_vc + 1) % 2) rider_dest = dest;
    end else begin
      for (int src = 0; src <= last && flood_src < 0; src++)
        if (upstream_vc(in_port, self_id(), src, self_id(), last) == flood_vc) flood_src = src;
      for (int dest = 0; dest <= last && rider_dest < 0; dest++) begin
        int route = route_of(dest);
        if (route >= LINK_COUNT || is_east(route) == is_east(in_port)) continue;
        for (int src = 0; src <= last && rider_dest < 0; src++)
          if (upstream_vc(in_port, self_id(), src, dest, last) != flood_vc) begin
            rider_src = src;
            rider_dest = dest;
          end
      end
    end
    if (flood_src < 0 || rider_dest < 0) begin
      fail($sformatf("no flood and rider for %s VC %0d", port_name[in_port], flood_vc));
      return;
    end

    // The rider's flow first fills its stalled output link, and the flood then
    // fills its own VC buffer behind the held ejection queue. Both are released
    // together, so both VCs request from the same cycle on.
    neighbour[route_of(rider_dest)].stall = 1;
    eject_hold = 1;
    for (int i = 0; i <= BUFFER_DEPTH; i++)
      if (in_port == PORT_LOCAL) send_local(rider_dest);
      else send_link(in_port, rider_src, rider_dest);
    step(40);
    for (int i = 0; i < 140; i++)
      if (in_port == PORT_LOCAL) send_local(self_id());
      else send_link(in_port, flood_src, self_id());
    step(40);
    neighbour[route_of(rider_dest)].stall = 0;
    eject_hold = 0;
    drain(600);
  endtask

  // RESET
  task automatic release_with_arrivals();
    flit_t late;
    // The retimed neighbour launches one edge ahead of the ring neighbour, so
    // both flits are on the pins in the first cycle after rst_n rises.
    late = maker.make(PORT_EXPRESS_EAST, 5, 1, self_id(), int'(want_ring_last_id));
    doomed[data_tag(late.data)] = 1'b1;
    neighbour[PORT_EXPRESS_EAST].forced.push_back(late);
    want_rst_n = 1;
    step(1);
    late = maker.make(PORT_RING_WEST, 2, 4, self_id(), int'(want_ring_last_id));
    doomed[data_tag(late.data)] = 1'b1;
    neighbour[PORT_RING_WEST].forced.push_back(late);
    wait_alive(40);
  endtask

  task automatic test_reset();
    watchdog_limit = 30000;
    bring_up(3, 0, 15, '0, NOBODY);
    enable_injection();
    eject_ready_permille = 800;
    random_on = 1;
    step(300);

    // reset in mid-traffic, the core and the neighbours keep offering
    pause_advertising(1);
    want_rst_n = 0;
    step(6);
    release_with_arrivals();
    step(16);
    pause_advertising(0);
    wait_stable(STABLE_CYCLES + 600);
    wait_ready(8);
    step(300);

    // one-cycle reset under traffic
    pause_advertising(1);
    want_rst_n = 0;
    step(1);
    release_with_arrivals();
    step(16);
    pause_advertising(0);
    wait_stable(STABLE_CYCLES + 600);
    wait_ready(8);
    step(300);
    random_on = 0;
    eject_ready_permille = 1000;
    drain(600);
    check_credits_home("after the resets");

    // ring east and express west neighbours marked dead, their inputs random
    disable_injection();
    step(8);
    pause_advertising(1);
    step(16);
    configure(3, 0, 15, 4'b1001, (64'(1) << 4) | (64'(1) << 1));
    step(16);
    pause_advertising(0);
    wait_stable(STABLE_CYCLES + 1200);
    check_table("dead neighbours");
    enable_injection();
    random_on = 1;
    step(400);
    random_on = 0;
    drain(600);
    check_credits_home("dead neighbours");
  endtask

  // EDGE MASK
  // A router beyond a segment edge can be marked dead on this side and run on the
  // other. The neighbours here stay up through every mask, as that router does.
  task automatic check_masked_quiet(string where, int paid [LINK_COUNT][VC_COUNT]);
    for (int p = 0; p < LINK_COUNT; p++)
      for (int v = 0; v < VC_COUNT; v++) begin
        if (credits_paid[p][v] != paid[p][v])
          fail($sformatf("%s: %0d credits paid on masked %s VC %0d", where, credits_paid[p][v] - paid[p][v],
                         port_name[p], v));
        if (neighbour[p].credits[v] != 0)
          fail($sformatf("%s: the live router on masked %s holds %0d credits on VC %0d", where, port_name[p],
                         neighbour[p].credits[v], v));
      end
  endtask

  task automatic check_armed_once(string where, int paid [LINK_COUNT][VC_COUNT]);
    for (int p = 0; p < LINK_COUNT; p++)
      for (int v = 0; v < VC_COUNT; v++)
        if (credits_paid[p][v] - paid[p][v] != BUFFER_DEPTH)
          fail($sformatf("%s: %0d credits paid on %s VC %0d after the mask cleared, expected %0d", where,
                         credits_paid[p][v] - paid[p][v], port_name[p], v, BUFFER_DEPTH));
    check_credits_home(where);
  endtask

  // Both VCs of every link in both directions at the rate of the loop.
  task automatic stream_every_link(string where);
    for (int p = 0; p < LINK_COUNT; p++)
      start_stream(p, virus_dest[p], virus_src[p][0], virus_src[p][1], -1);
    step(64);
    measure(1200);
    stop_streams();
    for (int p = 0; p < LINK_COUNT; p++)
      if (permille(busy_in[p]) < loop_permille(p, 2) || permille(busy_out[p]) < loop_permille(p, 2))
        fail($sformatf("%s: %s carries %0d permille in and %0d out, below %0d", where, port_name[p],
                       permille(busy_in[p]), permille(busy_out[p]), loop_permille(p, 2)));
    drain(600);
    check_credits_home(where);
  endtask

  task automatic test_edge_mask();
    int paid [LINK_COUNT][VC_COUNT];
    watchdog_limit = 30000;

    // every link masked from reset while the far routers come up
    want_tile_index = 3'd3;
    want_segment_base = '0;
    want_ring_last_id = 6'd15;
    want_dead_mask = 4'b1111;
    world_dead = NOBODY;
    publish_world();
    want_inject = 0;
    relearn_tables();
    want_rst_n = 0;
    step(10);
    want_rst_n = 1;
    for (int p = 0; p < LINK_COUNT; p++) neighbour[p].power_up();
    paid = credits_paid;
    wait_stable(STABLE_CYCLES + 600);
    step(200);
    check_masked_quiet("masked from reset", paid);

    // mask cleared with the far routers still up, the links arming at the freeze
    want_dead_mask = '0;
    step(CONFIG_LATENCY + 1);
    wait_stable(STABLE_CYCLES + 2000);
    step(24);
    check_table("mask cleared after reset");
    check_masked_quiet("mask cleared, tables relearning", paid);
    freeze_tables();
    step(24);
    check_armed_once("mask cleared after reset", paid);
    stream_every_link("mask cleared after reset");

    // masked again while armed, then cleared
    pause_advertising(1);
    step(16);
    relearn_tables();
    want_dead_mask = 4'b1111;
    step(16);
    pause_advertising(0);
    paid = credits_paid;
    wait_stable(STABLE_CYCLES + 600);
    check_masked_quiet("masked while armed", paid);
    want_dead_mask = '0;
    step(CONFIG_LATENCY + 1);
    wait_stable(STABLE_CYCLES + 2000);
    step(24);
    check_table("mask cleared again");
    freeze_tables();
    step(24);
    check_armed_once("mask cleared again", paid);
    stream_every_link("mask cleared again");
  endtask

  // TABLE CLEARS WITH THE LINKS UP
  // A clear drops status_routes_stable on every link that is armed, and its rise
  // must not arm any of them again.
  task automatic test_table_clear();
    int paid [LINK_COUNT][VC_COUNT];
    watchdog_limit = 30000;
    bring_up(3, 0, 15, '0, NOBODY);
    paid = credits_paid;

    for (int clear = 0; clear < 2; clear++) begin
      pause_advertising(1);
      step(16);
      configure(3, 0, clear == 0 ? 31 : 15, '0, NOBODY);
      if (status_routes_stable) fail($sformatf("routes still stable after clear %0d", clear + 1));
      step(16);
      pause_advertising(0);
      wait_stable(STABLE_CYCLES + 2000);
      step(24);
    end
    check_table("two clears");
    freeze_tables();
    step(24);
    for (int p = 0; p < LINK_COUNT; p++)
      for (int v = 0; v < VC_COUNT; v++)
        if (credits_paid[p][v] != paid[p][v])
          fail($sformatf("%0d credits paid on %s VC %0d over two clears and the freeze with nothing sent",
                         credits_paid[p][v] - paid[p][v], port_name[p], v));
    check_credits_home("two clears");

    // Every receiver stalls and every input fills both VCs. The tile must take
    // exactly BUFFER_DEPTH flits per input VC beyond what the receivers hold.
    for (int p = 0; p < LINK_COUNT; p++) neighbour[p].stall = 1;
    for (int i = 0; i < 6 * BUFFER_DEPTH; i++)
      for (int p = 0; p < LINK_COUNT; p++)
        send_link(p, virus_src[p][i % 2], virus_dest[p]);
    step(100);
    for (int p = 0; p < LINK_COUNT; p++) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        if (neighbour[p].occupancy[v] != BUFFER_DEPTH)
          fail($sformatf("stalled receiver on %s holds %0d flits on VC %0d", port_name[p], neighbour[p].occupancy[v], v));
        if (neighbour[p].credits[v] != 0)
          fail($sformatf("sender into the full %s input holds %0d credits on VC %0d", port_name[p],
                         neighbour[p].credits[v], v));
      end
      if (neighbour[p].transmit.size() != 2 * BUFFER_DEPTH)
        fail($sformatf("the tile took %0d flits from %s behind the stall, expected %0d", 6 * BUFFER_DEPTH
                       - neighbour[p].transmit.size(), port_name[p], 4 * BUFFER_DEPTH));
    end
    for (int p = 0; p < LINK_COUNT; p++) neighbour[p].stall = 0;
    drain(800);
    check_credits_home("after the fill");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "virus";
    $display("fernie_tile_tb +test=%s, clock %0.4f ns", test_name, period_ns);
    step(2);
    case (test_name)
      "virus":    test_virus();
      "credits":  test_credits();
      "routes":   test_routes();
      "dateline": test_dateline();
      "local":    test_local();
      "reset":    test_reset();
      "edge_mask": test_edge_mask();
      "table_clear": test_table_clear();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
