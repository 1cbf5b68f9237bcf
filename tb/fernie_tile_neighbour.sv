package fernie_tile_neighbour;
  import fernie_pkg::*;
  import fernie_tile_reference::*;

  // One router at the far end of a tile link, as sender into the tile's input
  // and receiver of the tile's output, with the express retiming stage when set.
  class neighbour_model;
    int  port;
    bit  retimed;

    // CONTROL
    bit  powered;
    int  reset_left;
    int  quiet_left;
    bit  stall;              // hold every received flit, so no credit goes back
    bit  garbage;            // random values on every wire toward the tile
    bit  advertise_pause;
    bit  relearn;            // its segment relearns, so its inputs wait to arm
    int  advertised [64];

    // SENDER
    flit_t  transmit [$];
    flit_t  forced [$];      // sent without a credit, for the drop checks
    int     credits [VC_COUNT];

    // RECEIVER
    int     occupancy [VC_COUNT];
    int     owed [VC_COUNT];
    bit     armed;
    int     order [$];
    longint alive_fell;

    // LINK REGISTERS
    forward_t forward_q;     // own output register toward the tile
    reverse_t reverse_q;
    forward_t stage_in;      // retiming stage on the tile's output
    reverse_t stage_return;

    // REPORTS
    flit_t   launched [$];
    string   errors [$];

    function new(int link_port, bit link_retimed);
      port = link_port;
      retimed = link_retimed;
      powered = 0;
      reset_left = 0;
      quiet_left = 0;
      stall = 0;
      garbage = 0;
      advertise_pause = 0;
      relearn = 0;
      foreach (advertised[i]) advertised[i] = HOPS_UNREACHABLE;
      foreach (credits[v]) begin
        credits[v] = 0;
        occupancy[v] = 0;
        owed[v] = 0;
      end
      armed = 0;
      alive_fell = 0;
      forward_q = '0;
      reverse_q = '0;
      stage_in = '0;
      stage_return = '0;
    endfunction

    function bit alive();
      return forward_q.alive;
    endfunction

    function void power_up();
      powered = 1;
      reset_left = 2;
      quiet_left = QUIET_CYCLES;
    endfunction

    function void reset_pulse(int cycles);
      reset_left = cycles;
      quiet_left = QUIET_CYCLES;
    endfunction

    function void publish(int ring_size, logic [63:0] dead, int id);
      foreach (advertised[index])
        advertised[index] = bench_ring::hops(ring_size, dead, id, index);
    endfunction

    function int held();
      return garbage ? 0 : order.size();
    endfunction

    // One clock edge. from_tile and tile_return are the tile's pins in the
    // cycle that ends here. to_tile and to_tile_return are the values for
    // the tile's pins in the next cycle.
    function void tick(longint now, forward_t from_tile, reverse_t tile_return,
                       output forward_t to_tile, output reverse_t to_tile_return);
      forward_t seen;
      reverse_t seen_return;
      forward_t forward_d;
      reverse_t reverse_d;
      bit in_reset;
      bit alive_now;
      bit alive_next;
      bit connected;
      int departed [VC_COUNT];

      // RETIMING FROM THE TILE
      if (retimed) begin
        seen = stage_in;
        seen_return = stage_return;
        stage_in = from_tile;
        stage_return = tile_return;
      end else begin
        seen = from_tile;
        seen_return = tile_return;
      end

      forward_d = '0;
      reverse_d = '0;

      if (garbage) begin
        forward_d.valid = $urandom_range(1);
        forward_d.vc = $urandom_range(1);
        forward_d.data = {$urandom, $urandom, $urandom, $urandom};
        forward_d.side = $urandom;
        forward_d.adv = $urandom;
        forward_d.alive = $urandom_range(1);
        reverse_d.credit = $urandom;
        reverse_d.alive = $urandom_range(1);
        if (seen.valid)
          errors.push_back($sformatf("flit sent toward masked port %0d", port));
      end else begin
        in_reset = !powered || reset_left > 0;
        alive_now = forward_q.alive;

        // RECEIVE
        foreach (departed[v]) departed[v] = 0;
        if (in_reset) begin
          foreach (occupancy[v]) occupancy[v] = 0;
          order.delete();
        end else if (!stall && order.size() > 0) begin
          int vc = order.pop_front();
          occupancy[vc]--;
          departed[vc] = 1;
        end

        if (seen.valid && powered) begin
          if (!alive_now) begin
            if (now > alive_fell + 2 * retimed + 2)
              errors.push_back($sformatf("flit sent on port %0d %0d cycles after the receiver's alive fell",
                                         port, now - alive_fell));
          end else if (occupancy[seen.vc] >= BUFFER_DEPTH) begin
            errors.push_back($sformatf("overrun on port %0d VC %0d", port, seen.vc));
          end else begin
            occupancy[seen.vc]++;
            order.push_back(seen.vc);
          end
        end

        // OWED CREDITS
        // A link arms only once the receiver's table is frozen, and stays armed through relearning.
        connected = alive_now && seen.alive && !in_reset;
        foreach (owed[v]) begin
          if (!connected || !armed && relearn) begin
            owed[v] = 0;
          end else begin
            if (!armed) owed[v] = BUFFER_DEPTH - occupancy[v];
            else owed[v] += departed[v];
            if (owed[v] > 0) begin
              reverse_d.credit[v] = 1'b1;
              owed[v]--;
            end
          end
        end
        armed = connected && (armed || !relearn);

        // SEND
        if (forced.size() > 0) begin
          flit_t flit = forced.pop_front();
          forward_d.valid = 1'b1;
          forward_d.vc = flit.in_vc[0];
          forward_d.data = flit.data;
          forward_d.side = flit.side;
        end else if (!in_reset && alive_now && seen_return.alive && transmit.size() > 0
                     && credits[transmit[0].in_vc] > 0) begin
          flit_t flit = transmit.pop_front();
          credits[flit.in_vc]--;
          forward_d.valid = 1'b1;
          forward_d.vc = flit.in_vc[0];
          forward_d.data = flit.data;
          forward_d.side = flit.side;
          flit.entered = now + 1 + retimed;
          launched.push_back(flit);
        end

        foreach (credits[v]) begin
          if (in_reset || !alive_now || !seen_return.alive) begin
            credits[v] = 0;
          end else begin
            credits[v] += seen_return.credit[v];
            if (credits[v] > BUFFER_DEPTH)
              errors.push_back($sformatf("port %0d VC %0d holds %0d credits", port, v, credits[v]));
          end
        end

        // ADVERTISE
        if (!in_reset && !advertise_pause && now % ADV_PERIOD == 0) begin
          int index = (int'(now / ADV_PERIOD) + 16 * port) % 64;
          int hops = advertised[index] > HOPS_UNREACHABLE ? HOPS_UNREACHABLE : advertised[index];
          forward_d.adv = {1'b1, index[5:0], hops[5:0]};
        end

        // RESET AND QUIET WINDOW
        if (powered) begin
          if (reset_left > 0) reset_left--;
          else if (quiet_left > 0) quiet_left--;
        end
        alive_next = powered && reset_left == 0 && quiet_left == 0;
        if (alive_now && !alive_next)
          alive_fell = now;
        forward_d.alive = alive_next;
        reverse_d.alive = alive_next;
      end

      // RETIMING TOWARD THE TILE
      if (retimed) begin
        to_tile = forward_q;
        to_tile_return = reverse_q;
      end else begin
        to_tile = forward_d;
        to_tile_return = reverse_d;
      end
      forward_q = forward_d;
      reverse_q = reverse_d;
    endfunction
  endclass

endpackage
