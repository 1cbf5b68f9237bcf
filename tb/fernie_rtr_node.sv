module fernie_rtr_node
  import fernie_pkg::*;
  import fernie_rtr_ref::*;
(
    input  logic                                   clk,
    input  logic                                   rst_n,           // sampled at every rising edge
    input  logic [ID_WIDTH-1:0]                    self_id,
    input  logic [ID_WIDTH-1:0]                    ring_last_id,
    input  logic [LINK_COUNT-1:0]                  dead_mask,
    input  logic                                   inject_enable,
    input  logic                                   relearn,         // the table follows advertisements while stable
    input  logic                                   credit_hold,     // owed credits wait, a slow receiver
    input  logic                                   defective,       // alive high, never a credit

    // LINKS
    output link_forward_t [LINK_COUNT-1:0]         out_forward,
    input  link_reverse_t [LINK_COUNT-1:0]         out_reverse,
    input  link_forward_t [LINK_COUNT-1:0]         in_forward,
    output link_reverse_t [LINK_COUNT-1:0]         in_reverse,

    // CORE
    input  logic                                   inject_valid,
    input  logic [DATA_WIDTH-1:0]                  inject_data,
    input  logic [SIDE_WIDTH-1:0]                  inject_side,
    output logic                                   inject_ready,
    output logic                                   eject_valid,     // the core never stalls
    output logic [DATA_WIDTH-1:0]                  eject_data,
    output logic [SIDE_WIDTH-1:0]                  eject_side,

    // EVENTS OF THE LAST EDGE
    output logic [PORT_COUNT-1:0][1:0]             event_kind,      // 1 written, 2 dropped unreachable, 3 lost
    output logic [PORT_COUNT-1:0]                  event_vc,
    output logic [PORT_COUNT-1:0][DATA_WIDTH-1:0]  event_data,
    output logic [PORT_COUNT-1:0][SIDE_WIDTH-1:0]  event_side,

    // STATUS
    output logic                                   alive,
    output logic                                   routes_stable,
    output logic                                   idle,
    output int                                     error_count
);

  localparam int EVENT_WRITTEN = 1;
  localparam int EVENT_DROPPED = 2;
  localparam int EVENT_LOST    = 3;

  typedef struct packed {
    logic [DATA_WIDTH-1:0] data;
    logic [SIDE_WIDTH-1:0] side;
    logic [2:0]            out_port;
    logic                  out_vc;
  } entry_t;

  typedef struct packed {
    logic [DATA_WIDTH-1:0] data;
    logic [SIDE_WIDTH-1:0] side;
  } injected_t;

  // STATE
  entry_t    buffer [PORT_COUNT][VC_COUNT][BUFFER_DEPTH];
  int        occupancy [PORT_COUNT][VC_COUNT];
  int        head [PORT_COUNT][VC_COUNT];
  injected_t inject_queue [INJECT_ENTRIES];
  int        inject_count;
  logic      ready_q;

  logic [HOPS_WIDTH-1:0] table_hops [ROUTER_COUNT];
  logic [2:0]            table_port [ROUTER_COUNT];
  logic [LINK_COUNT-1:0] mask_q;
  logic [ID_WIDTH-1:0]   ring_last_q;
  logic [ID_WIDTH-1:0]   self_q;
  int                    stable_count;
  logic                  stable_q;
  int                    advertise_phase;
  logic [ID_WIDTH-1:0]   advertise_index;
  logic [LINK_COUNT-1:0] sender_alive_q;

  int   quiet_count;
  logic alive_q;
  int   alive_low_cycles;
  logic [LINK_COUNT-1:0] port_open;     // a masked port drives both alive outputs low
  int   port_quiet [LINK_COUNT];
  int   port_low_cycles [LINK_COUNT];

  int   credit_count [LINK_COUNT][VC_COUNT];
  logic [LINK_COUNT-1:0] credited;      // a count has left zero since the link was last held
  int   owed [LINK_COUNT][VC_COUNT];
  logic armed [LINK_COUNT][VC_COUNT];
  int   granted [LINK_COUNT][VC_COUNT];   // credits paid to the sender and not yet used by a flit
  int   dropped_owed [LINK_COUNT][VC_COUNT];
  int   input_pointer [PORT_COUNT];
  int   output_pointer [PORT_COUNT];
  int   errors;

  function automatic void report(input string text);
    $display("BENCH ERROR %0t router %0d: %s", $time, self_id, text);
    errors++;
  endfunction

  function automatic void clear_table();
    for (int index = 0; index < ROUTER_COUNT; index++) begin
      table_hops[index] = HOPS_WIDTH'(HOPS_UNREACHABLE);
      table_port[index] = 3'(PORT_LOCAL);
    end
    table_hops[self_id] = '0;
    stable_count = 0;
    stable_q = 1'b0;
  endfunction

  function automatic void reset_state();
    for (int port = 0; port < PORT_COUNT; port++) begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        occupancy[port][vc] = 0;
        head[port][vc] = 0;
      end
      input_pointer[port] = 0;
      output_pointer[port] = 0;
    end
    for (int port = 0; port < LINK_COUNT; port++)
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        credit_count[port][vc] = 0;
        owed[port][vc] = 0;
        armed[port][vc] = 1'b0;
        granted[port][vc] = 0;
        dropped_owed[port][vc] = 0;
      end
    credited = '0;
    inject_count = 0;
    ready_q = 1'b0;
    clear_table();
    mask_q = dead_mask;
    ring_last_q = ring_last_id;
    self_q = self_id;
    advertise_phase = 0;
    advertise_index = '0;
    sender_alive_q = '0;
    quiet_count = 0;
    alive_q = 1'b0;
    port_open = '0;
    for (int port = 0; port < LINK_COUNT; port++)
      port_quiet[port] = 0;
  endfunction

  // A flit launched before the sender saw this router's alive fall lands within one loop time.
  function automatic int lost_grace(input int port);
    return (port == PORT_RING_EAST || port == PORT_RING_WEST) ? 4 : 6;
  endfunction

  function automatic int wrap(input int value, input int limit);
    return value >= limit ? value - limit : value;
  endfunction

  function automatic void push(input int port, input int vc, input entry_t entry);
    if (occupancy[port][vc] >= BUFFER_DEPTH) begin
      report($sformatf("buffer overflow on port %0d VC %0d", port, vc));
      return;
    end
    buffer[port][vc][wrap(head[port][vc] + occupancy[port][vc], BUFFER_DEPTH)] = entry;
    occupancy[port][vc]++;
  endfunction

  function automatic entry_t pop(input int port, input int vc);
    entry_t entry = buffer[port][vc][head[port][vc]];
    head[port][vc] = wrap(head[port][vc] + 1, BUFFER_DEPTH);
    occupancy[port][vc]--;
    return entry;
  endfunction

  // Route lookup and dateline VC at buffer write; returns 0 when the destination is unreachable.
  function automatic logic route(input logic [DATA_WIDTH-1:0] data, input logic [SIDE_WIDTH-1:0] side,
                                 output entry_t entry);
    logic [ID_WIDTH-1:0] dest = side[SIDE_DEST_LSB +: ID_WIDTH];
    logic [ID_WIDTH-1:0] src = side[SIDE_SRC_LSB +: ID_WIDTH];
    entry.data = data;
    entry.side = side;
    entry.out_port = table_port[dest];
    entry.out_vc = output_vc(self_id, int'(table_port[dest]), src, dest, ring_last_id);
    return table_hops[dest] != HOPS_WIDTH'(HOPS_UNREACHABLE);
  endfunction

  // The count starts below zero so that nothing on the links is judged before the first resets
  // have acted.
  initial begin
    errors = 0;
    alive_low_cycles = -16;
    for (int port = 0; port < LINK_COUNT; port++)
      port_low_cycles[port] = -16;
    reset_state();
  end

  always @(posedge clk) begin : cycle
    link_forward_t [LINK_COUNT-1:0] forward_next;
    link_reverse_t [LINK_COUNT-1:0] reverse_next;
    logic [PORT_COUNT-1:0][1:0] kind_next;
    logic [PORT_COUNT-1:0] vc_next;
    logic [PORT_COUNT-1:0][DATA_WIDTH-1:0] data_next;
    logic [PORT_COUNT-1:0][SIDE_WIDTH-1:0] side_next;
    logic eject_next;
    entry_t eject_entry;
    int chosen_vc [PORT_COUNT];
    int request [PORT_COUNT];
    logic frozen;
    logic changed;
    logic idle_next;
    logic [LINK_COUNT-1:0] link_alive;

    forward_next = '0;
    reverse_next = '0;
    kind_next = '0;
    vc_next = '0;
    data_next = '0;
    side_next = '0;
    eject_next = 1'b0;
    eject_entry = '0;
    idle_next = 1'b1;
    for (int port = 0; port < LINK_COUNT; port++)
      link_alive[port] = alive_q && port_open[port];

    if (!rst_n) begin
      reset_state();
      for (int port = 0; port < LINK_COUNT; port++)
        if (!dead_mask[port] && in_forward[port].valid) begin
          kind_next[port] = 2'(EVENT_LOST);
          vc_next[port] = in_forward[port].vc;
          data_next[port] = in_forward[port].data;
          side_next[port] = in_forward[port].side;
          if (alive_low_cycles > lost_grace(port))
            report($sformatf("flit on link port %0d while this router is in reset", port));
        end
    end else if (defective) begin
      // DEFECTIVE ROUTER
      for (int port = 0; port < LINK_COUNT; port++) begin
        if (in_forward[port].valid)
          report($sformatf("flit sent on link port %0d into a router marked dead", port));
        forward_next[port].valid = 1'($urandom);
        forward_next[port].vc = 1'($urandom);
        forward_next[port].data = {$urandom, $urandom, $urandom, $urandom};
        forward_next[port].side = 16'($urandom);
        forward_next[port].adv = {1'b1, 6'($urandom), 6'd0};
        forward_next[port].alive = 1'b1;
        reverse_next[port].credit = '0;
        reverse_next[port].receiver_alive = 1'b1;
      end
      alive_q = 1'b1;
      idle_next = 1'b0;
    end else begin
      // CONFIGURATION CHANGE
      if (dead_mask != mask_q || ring_last_id != ring_last_q || self_id != self_q) begin
        clear_table();
        mask_q = dead_mask;
        ring_last_q = ring_last_id;
        self_q = self_id;
      end
      frozen = stable_q && !relearn;
      changed = 1'b0;

      // DROPS OWE THEIR CREDIT ONE CYCLE LATER
      for (int port = 0; port < LINK_COUNT; port++)
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          if (armed[port][vc])
            owed[port][vc] += dropped_owed[port][vc];
          dropped_owed[port][vc] = 0;
        end

      // SWITCH ALLOCATION
      for (int port = 0; port < PORT_COUNT; port++) begin
        chosen_vc[port] = -1;
        request[port] = -1;
        for (int step = 0; step < VC_COUNT; step++) begin
          automatic int vc = wrap(input_pointer[port] + step, VC_COUNT);
          entry_t entry;
          if (occupancy[port][vc] == 0)
            continue;
          entry = buffer[port][vc][head[port][vc]];
          if (entry.out_port == 3'(PORT_LOCAL) || credit_count[entry.out_port][entry.out_vc] > 0) begin
            chosen_vc[port] = vc;
            request[port] = int'(entry.out_port);
            break;
          end
        end
      end
      for (int out_port = 0; out_port < PORT_COUNT; out_port++) begin
        for (int step = 0; step < PORT_COUNT; step++) begin
          automatic int in_port = wrap(output_pointer[out_port] + step, PORT_COUNT);
          entry_t entry;
          if (request[in_port] != out_port)
            continue;
          entry = pop(in_port, chosen_vc[in_port]);
          if (in_port < LINK_COUNT && armed[in_port][chosen_vc[in_port]])
            owed[in_port][chosen_vc[in_port]]++;
          input_pointer[in_port] = wrap(chosen_vc[in_port] + 1, VC_COUNT);
          output_pointer[out_port] = wrap(in_port + 1, PORT_COUNT);
          if (out_port == PORT_LOCAL) begin
            eject_next = 1'b1;
            eject_entry = entry;
          end else begin
            forward_next[out_port].valid = 1'b1;
            forward_next[out_port].vc = entry.out_vc;
            forward_next[out_port].data = entry.data;
            forward_next[out_port].side = entry.side;
            credit_count[out_port][entry.out_vc]--;
          end
          break;
        end
      end

      // LINK ARRIVALS
      for (int port = 0; port < LINK_COUNT; port++) begin
        automatic link_forward_t arriving = in_forward[port];
        entry_t entry;
        if (dead_mask[port] || !arriving.valid)
          continue;
        vc_next[port] = arriving.vc;
        data_next[port] = arriving.data;
        side_next[port] = arriving.side;
        if (!arriving.alive)
          report($sformatf("flit on link port %0d while its sender's alive is low", port));
        if (!link_alive[port]) begin
          kind_next[port] = 2'(EVENT_LOST);
          if (alive_low_cycles > lost_grace(port) || alive_q && port_low_cycles[port] > lost_grace(port))
            report($sformatf("flit on link port %0d %0d cycles after this router's alive fell", port,
                             alive_q ? port_low_cycles[port] : alive_low_cycles));
          continue;
        end
        if (granted[port][arriving.vc] == 0)
          report($sformatf("flit on link port %0d VC %0d without a credit", port, arriving.vc));
        else
          granted[port][arriving.vc]--;
        if (route(arriving.data, arriving.side, entry)) begin
          kind_next[port] = 2'(EVENT_WRITTEN);
          push(port, int'(arriving.vc), entry);
        end else begin
          kind_next[port] = 2'(EVENT_DROPPED);
          dropped_owed[port][arriving.vc]++;
        end
      end

      // LOCAL INJECTION
      if (inject_count > 0) begin
        entry_t entry;
        automatic logic reachable = route(inject_queue[0].data, inject_queue[0].side, entry);
        automatic int vc = int'(entry.out_vc);
        if (!reachable || occupancy[PORT_LOCAL][vc] < BUFFER_DEPTH) begin
          data_next[PORT_LOCAL] = inject_queue[0].data;
          side_next[PORT_LOCAL] = inject_queue[0].side;
          if (reachable) begin
            kind_next[PORT_LOCAL] = 2'(EVENT_WRITTEN);
            push(PORT_LOCAL, vc, entry);
          end else begin
            kind_next[PORT_LOCAL] = 2'(EVENT_DROPPED);
          end
          inject_queue[0] = inject_queue[1];
          inject_count--;
        end
      end
      if (inject_valid && ready_q) begin
        inject_queue[inject_count] = '{data: inject_data, side: inject_side};
        inject_count++;
      end

      // CREDITS RECEIVED
      for (int port = 0; port < LINK_COUNT; port++)
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          if (!link_alive[port] || !out_reverse[port].receiver_alive || dead_mask[port]) begin
            credit_count[port][vc] = 0;
            credited[port] = 1'b0;
            continue;
          end
          credit_count[port][vc] += int'(out_reverse[port].credit[vc]);
          if (credit_count[port][vc] != 0)
            credited[port] = 1'b1;
          if (credit_count[port][vc] > BUFFER_DEPTH)
            report($sformatf("more than %0d credits on link port %0d VC %0d", BUFFER_DEPTH, port, vc));
        end

      // CREDITS OWED
      for (int port = 0; port < LINK_COUNT; port++)
        for (int vc = 0; vc < VC_COUNT; vc++) begin
          if (!link_alive[port] || !in_forward[port].alive || dead_mask[port]) begin
            owed[port][vc] = 0;
            armed[port][vc] = 1'b0;
            granted[port][vc] = 0;
            continue;
          end
          if (!armed[port][vc] && !(stable_q && !relearn))
            continue;
          if (!armed[port][vc]) begin
            owed[port][vc] = BUFFER_DEPTH - occupancy[port][vc];
            armed[port][vc] = 1'b1;
          end
          if (owed[port][vc] > 0 && !credit_hold) begin
            reverse_next[port].credit[vc] = 1'b1;
            owed[port][vc]--;
            granted[port][vc]++;
          end
        end

      // ROUTE UNIT
      for (int port = 0; port < LINK_COUNT; port++) begin
        automatic link_forward_t arriving = in_forward[port];
        if (dead_mask[port])
          continue;
        if (!frozen && arriving.alive && arriving.adv[12]) begin
          automatic logic [ID_WIDTH-1:0] index = arriving.adv[11:6];
          automatic logic [HOPS_WIDTH-1:0] offer = (arriving.adv[5:0] >= 6'(HOPS_UNREACHABLE - 1))
                                         ? HOPS_WIDTH'(HOPS_UNREACHABLE) : arriving.adv[5:0] + 1'b1;
          if (index != self_id && (offer < table_hops[index] || int'(table_port[index]) == port)
              && (offer != table_hops[index] || int'(table_port[index]) != port)) begin
            table_hops[index] = offer;
            table_port[index] = 3'(port);
            changed = 1'b1;
          end
        end
        if (!frozen && sender_alive_q[port] && !arriving.alive)
          for (int index = 0; index < ROUTER_COUNT; index++)
            if (index != int'(self_id) && int'(table_port[index]) == port
                && table_hops[index] != HOPS_WIDTH'(HOPS_UNREACHABLE)) begin
              table_hops[index] = HOPS_WIDTH'(HOPS_UNREACHABLE);
              changed = 1'b1;
            end
        sender_alive_q[port] = arriving.alive;
      end
      if (changed) begin
        stable_count = 0;
        stable_q = 1'b0;
      end else if (stable_count < STABLE_CYCLES) begin
        stable_count++;
        if (stable_count == STABLE_CYCLES)
          stable_q = 1'b1;
      end

      // ADVERTISEMENTS
      if (advertise_phase == 0)
        for (int port = 0; port < LINK_COUNT; port++)
          if (!dead_mask[port])
            forward_next[port].adv = {1'b1, advertise_index, table_hops[advertise_index]};
      if (advertise_phase == 0)
        advertise_index++;
      advertise_phase = wrap(advertise_phase + 1, ADV_PERIOD);

      // ALIVE
      if (quiet_count < QUIET_CYCLES)
        quiet_count++;
      else
        alive_q = 1'b1;
      for (int port = 0; port < LINK_COUNT; port++) begin
        if (dead_mask[port]) begin
          port_quiet[port] = 0;
          port_open[port] = 1'b0;
        end else if (!port_open[port]) begin
          if (port_quiet[port] < QUIET_CYCLES - 1)
            port_quiet[port]++;
          else
            port_open[port] = 1'b1;
        end
        forward_next[port].alive = alive_q && port_open[port];
        reverse_next[port].receiver_alive = alive_q && port_open[port];
        if (dead_mask[port])
          reverse_next[port].credit = '0;
      end

      // READY AND IDLE
      ready_q = inject_count < INJECT_ENTRIES && stable_q && inject_enable;
      for (int port = 0; port < PORT_COUNT; port++)
        for (int vc = 0; vc < VC_COUNT; vc++)
          if (occupancy[port][vc] != 0)
            idle_next = 1'b0;
      // A link whose receiver has paid no credit since the link was last held carries none of this
      // router's flits, so it counts as home like a masked one.
      for (int port = 0; port < LINK_COUNT; port++) begin
        if (forward_next[port].valid)
          idle_next = 1'b0;
        for (int vc = 0; vc < VC_COUNT; vc++)
          if (!dead_mask[port] && out_reverse[port].receiver_alive && credited[port]
              && credit_count[port][vc] != BUFFER_DEPTH)
            idle_next = 1'b0;
      end
      if (inject_count != 0 || eject_next)
        idle_next = 1'b0;
    end

    alive_low_cycles = alive_q ? 0 : alive_low_cycles + 1;
    for (int port = 0; port < LINK_COUNT; port++)
      port_low_cycles[port] = alive_q && port_open[port] ? 0 : port_low_cycles[port] + 1;

    out_forward <= forward_next;
    in_reverse <= reverse_next;
    inject_ready <= ready_q && rst_n && !defective;
    eject_valid <= eject_next;
    eject_data <= eject_entry.data;
    eject_side <= eject_entry.side;
    event_kind <= kind_next;
    event_vc <= vc_next;
    event_data <= data_next;
    event_side <= side_next;
    alive <= alive_q;
    routes_stable <= stable_q && rst_n && !defective;
    idle <= idle_next && rst_n;
    error_count <= errors;
  end

endmodule
