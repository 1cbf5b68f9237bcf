// Distance-vector route table of one router, with its advertisements and lookups.
module route_unit
  import fernie_pkg::*;
(
    input  logic                                  clk,
    input  logic                                  reset_n,
    input  logic                                  clear,
    input  logic [ID_WIDTH-1:0]                   self_id,
    input  logic [LINK_COUNT-1:0]                 dead,
    input  logic                                  relearn,

    // ADVERTISEMENTS
    input  logic [LINK_COUNT-1:0][ADV_WIDTH-1:0]  adv_in,
    input  logic [LINK_COUNT-1:0]                 sender_alive,
    output logic [LINK_COUNT-1:0]                 adv_valid,
    output logic [ADV_WIDTH-2:0]                  adv_entry,     // index and hops, shared by all links

    // LOOKUPS
    input  logic [PORT_COUNT-1:0][ID_WIDTH-1:0]   lookup_dest,
    output logic [PORT_COUNT-1:0][PORT_COUNT-1:0] lookup_route,  // one-hot output port, zero when unreachable

    output logic                                  routes_stable
);

  localparam logic [HOPS_WIDTH-1:0] UNREACHABLE = HOPS_WIDTH'(HOPS_UNREACHABLE);
  localparam int PHASE_WIDTH = $clog2(ADV_PERIOD);
  localparam int STABLE_WIDTH = $clog2(STABLE_CYCLES);

  logic [ROUTER_COUNT-1:0][HOPS_WIDTH-1:0] table_hops;
  logic [ROUTER_COUNT-1:0][2:0]            table_port;
  logic                                    frozen;

  // Stable routes are frozen outside reconfiguration. A flit's output port is fixed at its
  // lookup, so a table that changed under buffered flits could close a cycle of buffers
  // on transient routes, for example when a neighbour segment resets during a drain.
  assign frozen = routes_stable & ~relearn;

  // LOOKUPS
  // Every entry is decoded to a one-hot route ahead of the read, so a lookup is a single
  // 64-to-1 select of five bits.
  logic [ROUTER_COUNT-1:0][PORT_COUNT-1:0] entry_route;

  always_comb begin
    for (int e = 0; e < ROUTER_COUNT; e++) begin
      for (int o = 0; o < PORT_COUNT; o++) begin
        entry_route[e][o] = (table_port[e] == 3'(o)) & (table_hops[e] != UNREACHABLE);
      end
    end
    for (int k = 0; k < PORT_COUNT; k++) begin
      lookup_route[k] = entry_route[lookup_dest[k]];
    end
  end

  // SEND
  // The phase also picks which link's received advertisement is applied this cycle.
  logic [PHASE_WIDTH-1:0] phase;
  logic [ID_WIDTH-1:0]    send_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
      send_index <= '0;
      adv_valid <= '0;
      adv_entry <= '0;
    end else begin
      phase <= phase + 1'b1;
      if (phase == PHASE_WIDTH'(ADV_PERIOD - 1)) begin
        adv_valid <= ~dead;
        adv_entry <= {send_index, table_hops[send_index]};
        send_index <= send_index + 1'b1;
      end else begin
        adv_valid <= '0;
      end
    end
  end

  // RECEIVE
  logic [LINK_COUNT-1:0]                 link_up;
  logic [LINK_COUNT-1:0]                 link_up_seen;
  logic [LINK_COUNT-1:0]                 link_up_before;
  logic [LINK_COUNT-1:0]                 link_fall;
  logic [LINK_COUNT-1:0]                 pending;
  logic [LINK_COUNT-1:0][ID_WIDTH-1:0]   pending_index;
  logic [LINK_COUNT-1:0][HOPS_WIDTH-1:0] pending_offer;
  logic [LINK_COUNT-1:0]                 served;

  assign link_up = sender_alive & ~dead;
  // A fall is taken from registered copies of alive, one cycle after the pin, because the
  // whole table and the stability count hang on it.
  assign link_fall = link_up_before & ~link_up_seen & {LINK_COUNT{~frozen}};

  always_comb begin
    for (int p = 0; p < LINK_COUNT; p++) begin
      served[p] = phase == PHASE_WIDTH'(p);
    end
  end

  // An offer is one hop more than advertised, saturating at unreachable.
  always_ff @(posedge clk) begin
    for (int p = 0; p < LINK_COUNT; p++) begin
      if (!reset_n) begin
        pending[p] <= 1'b0;
        pending_index[p] <= '0;
        pending_offer[p] <= '0;
        link_up_seen[p] <= 1'b0;
        link_up_before[p] <= 1'b0;
      end else begin
        link_up_seen[p] <= link_up[p];
        link_up_before[p] <= link_up_seen[p];
        if (adv_in[p][ADV_WIDTH-1] & link_up[p]) begin
          pending[p] <= 1'b1;
          pending_index[p] <= adv_in[p][HOPS_WIDTH+:ID_WIDTH];
          if (adv_in[p][HOPS_WIDTH-1:0] == UNREACHABLE) begin
            pending_offer[p] <= UNREACHABLE;
          end else begin
            pending_offer[p] <= adv_in[p][HOPS_WIDTH-1:0] + 1'b1;
          end
        end else if (served[p] | ~link_up[p]) begin
          pending[p] <= 1'b0;
        end
      end
    end
  end

  // APPLY ONE LINK PER CYCLE
  // The advertisement of the served link is registered first and compared with the table
  // in the next cycle, which keeps the 4-to-1 select out of the table update.
  logic                  apply_valid;
  logic [1:0]            apply_port;
  logic [ID_WIDTH-1:0]   apply_index;
  logic [HOPS_WIDTH-1:0] apply_offer;
  logic                  apply;
  logic [HOPS_WIDTH-1:0] old_hops;
  logic [2:0]            old_port;
  logic                  take;
  logic                  take_changes;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_valid <= 1'b0;
      apply_port <= '0;
      apply_index <= '0;
      apply_offer <= '0;
    end else begin
      apply_valid <= pending[phase];
      apply_port <= 2'(phase);
      apply_index <= pending_index[phase];
      apply_offer <= pending_offer[phase];
    end
  end

  assign apply = apply_valid & link_up_seen[apply_port] & ~frozen;
  assign old_hops = table_hops[apply_index];
  assign old_port = table_port[apply_index];

  // A route also gets worse when its own port offers more.
  assign take = apply & (apply_index != self_id) & ((apply_offer < old_hops) | (old_port == {1'b0, apply_port}));
  assign take_changes = take & ((apply_offer != old_hops) | (old_port != {1'b0, apply_port}));

  // TABLE
  logic [ROUTER_COUNT-1:0] entry_take;
  logic [ROUTER_COUNT-1:0] entry_fall;
  logic                    fall_changes;

  always_comb begin
    fall_changes = 1'b0;
    for (int e = 0; e < ROUTER_COUNT; e++) begin
      entry_take[e] = take & (apply_index == ID_WIDTH'(e));
      entry_fall[e] = (table_port[e] < 3'(LINK_COUNT)) & link_fall[table_port[e][1:0]] & ~entry_take[e];
      fall_changes = fall_changes | (entry_fall[e] & (table_hops[e] != UNREACHABLE));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ROUTER_COUNT; e++) begin
      if (!reset_n | clear) begin
        table_port[e] <= 3'(PORT_LOCAL);
        if (self_id == ID_WIDTH'(e)) begin
          table_hops[e] <= '0;
        end else begin
          table_hops[e] <= UNREACHABLE;
        end
      end else if (entry_take[e]) begin
        table_port[e] <= {1'b0, apply_port};
        table_hops[e] <= apply_offer;
      end else if (entry_fall[e]) begin
        table_hops[e] <= UNREACHABLE;
      end
    end
  end

  // STABILITY
  logic [STABLE_WIDTH-1:0] stable_count;

  always_ff @(posedge clk) begin
    if (!reset_n | clear | take_changes | fall_changes) begin
      stable_count <= '0;
      routes_stable <= 1'b0;
    end else if (!routes_stable) begin
      stable_count <= stable_count + 1'b1;
      if (stable_count == STABLE_WIDTH'(STABLE_CYCLES - 1)) begin
        routes_stable <= 1'b1;
      end
    end
  end

endmodule
