// Per-VC input buffers of one tile port, with route lookup at write and credit return.
module input_port
  import fernie_pkg::*;
#(
    parameter bit LOCAL = 1'b0   // injection port: no link credits, buffer chosen by the plain VC
) (
    input  logic                                              clk,
    input  logic                                              reset_n,
    input  logic                                              scan_en,
    input  logic                                              alive,
    input  logic                                              dead,
    input  logic                                              routes_stable,
    input  logic [LINK_COUNT-1:0][ID_WIDTH-1:0]               far_id,

    // ARRIVALS
    input  logic                                              in_valid,
    input  logic                                              in_vc,
    input  logic [DATA_WIDTH-1:0]                             in_data,
    input  logic [SIDE_WIDTH-1:0]                             in_side,
    input  logic                                              in_alive,
    output logic                                              in_accept,
    output logic [VC_COUNT-1:0]                               credit_out,
    output logic [VC_COUNT-1:0]                               dropped,

    // ROUTE LOOKUP
    output logic [ID_WIDTH-1:0]                               lookup_dest,
    input  logic [PORT_COUNT-1:0]                             lookup_route,   // one-hot, zero when unreachable

    // ALLOCATION
    output logic [VC_COUNT-1:0][PORT_COUNT-1:0]               head_route,     // one-hot, zero for a drop
    output logic [VC_COUNT-1:0][LINK_COUNT-1:0]               head_link_vc,   // output VC on each link
    input  logic [VC_COUNT-1:0]                               vc_pick,
    input  logic [VC_COUNT-1:0]                               vc_grant,
    output logic [FLIT_WIDTH-1:0]                             head_flit,
    output logic                                              empty
);

  localparam int PAYLOAD_WIDTH = DATA_WIDTH + SIDE_WIDTH;
  localparam int COUNT_WIDTH = CREDIT_WIDTH + 1;

  logic [VC_COUNT-1:0] head_valid;

  // OUTPUT VC BY THE DATELINE RULE
  logic [ID_WIDTH-1:0]   dest;
  logic [ID_WIDTH-1:0]   source;
  logic                  east_wraps;
  logic                  west_wraps;
  logic                  plain_vc;
  logic [LINK_COUNT-1:0] link_vc;

  assign dest = in_side[SIDE_DEST_LSB+:ID_WIDTH];
  assign source = in_side[SIDE_SRC_LSB+:ID_WIDTH];
  assign lookup_dest = dest;

  assign east_wraps = dest < source;
  assign west_wraps = dest > source;
  assign plain_vc = source[0] ^ dest[0];

  // The VC of every link is formed beside the table read and stored with the route, so
  // nothing follows the read in this cycle. Allocation picks the VC of the routed link.
  always_comb begin
    for (int p = 0; p < LINK_COUNT; p++) begin
      if (p == PORT_RING_EAST || p == PORT_EXPRESS_EAST) begin
        link_vc[p] = east_wraps ? (far_id[p] <= dest) : plain_vc;
      end else begin
        link_vc[p] = west_wraps ? (far_id[p] >= dest) : plain_vc;
      end
    end
  end

  // ARRIVAL
  // A flit with no route is still written. It leaves as a drop when it reaches the head,
  // which keeps the table read out of the pointer, count and credit logic.
  logic                write_vc;
  logic                arrival;
  logic [VC_COUNT-1:0] write;
  logic [VC_COUNT-1:0] room;
  logic [VC_COUNT-1:0] drop;
  logic [VC_COUNT-1:0] pop;

  // Flits of one flow share a plain VC, and choosing the injection buffer by it keeps their order.
  if (LOCAL) begin : g_local_write
    assign write_vc = plain_vc;
    assign arrival = in_valid & alive & room[plain_vc];
  end else begin : g_link_write
    assign write_vc = in_vc;
    assign arrival = in_valid & alive & ~dead;
  end

  assign in_accept = arrival;

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      write[v] = arrival & (write_vc == 1'(v));
      drop[v] = head_valid[v] & ~|head_route[v];
      pop[v] = vc_grant[v] | drop[v];
    end
  end

  assign dropped = drop;

  // VC BUFFERS
  logic [VC_COUNT-1:0][BUFFER_DEPTH-1:0]                    write_pointer;
  logic [VC_COUNT-1:0][BUFFER_DEPTH-1:0]                    read_pointer;
  logic [VC_COUNT-1:0][CREDIT_WIDTH-1:0]                    count;
  logic [VC_COUNT-1:0][CREDIT_WIDTH-1:0]                    count_kept;
  logic [VC_COUNT-1:0][CREDIT_WIDTH-1:0]                    count_next;
  logic [VC_COUNT-1:0]                                      head_valid_next;
  logic [VC_COUNT-1:0][BUFFER_DEPTH-1:0][PAYLOAD_WIDTH-1:0] payload;
  logic [VC_COUNT-1:0][BUFFER_DEPTH-1:0][PORT_COUNT-1:0]    entry_route;
  logic [VC_COUNT-1:0][BUFFER_DEPTH-1:0][LINK_COUNT-1:0]    entry_link_vc;

  for (genvar v = 0; v < VC_COUNT; v++) begin : g_vc
    for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
      logic                     entry_clk;
      logic [PAYLOAD_WIDTH-1:0] stored_payload;
      logic [PORT_COUNT-1:0]    stored_route;
      logic [LINK_COUNT-1:0]    stored_link_vc;

      clock_gate u_entry_gate (
          .clk       (clk),
          .enable    (write[v] & write_pointer[v][e]),
          .force_open(~reset_n),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_payload <= {in_data, in_side};
        stored_route <= lookup_route;
        stored_link_vc <= link_vc;
      end

      assign payload[v][e] = stored_payload;
      assign entry_route[v][e] = stored_route;
      assign entry_link_vc[v][e] = stored_link_vc;
    end
  end

  // The pop arrives late from the grant and only picks between sums formed without it.
  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      count_kept[v] = count[v] + CREDIT_WIDTH'(write[v]);
      if (pop[v]) begin
        count_next[v] = count_kept[v] - 1'b1;
        head_valid_next[v] = count_kept[v] > CREDIT_WIDTH'(1);
      end else begin
        count_next[v] = count_kept[v];
        head_valid_next[v] = count_kept[v] != '0;
      end
      room[v] = count[v] != CREDIT_WIDTH'(BUFFER_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VC_COUNT; v++) begin
      if (!reset_n) begin
        write_pointer[v] <= BUFFER_DEPTH'(1);
        read_pointer[v] <= BUFFER_DEPTH'(1);
        count[v] <= '0;
      end else begin
        if (write[v]) begin
          write_pointer[v] <= {write_pointer[v][BUFFER_DEPTH-2:0], write_pointer[v][BUFFER_DEPTH-1]};
        end
        if (pop[v]) begin
          read_pointer[v] <= {read_pointer[v][BUFFER_DEPTH-2:0], read_pointer[v][BUFFER_DEPTH-1]};
        end
        count[v] <= count_next[v];
      end
    end
  end

  // HEAD ROUTE
  // The head's route and link VCs sit in their own registers, loaded from the entry behind
  // the head or from the arriving flit, so that allocation starts from flops. The arriving
  // flit enters at the last select, because the table read comes latest.
  logic [VC_COUNT-1:0][PORT_COUNT-1:0] second_route;
  logic [VC_COUNT-1:0][LINK_COUNT-1:0] second_link_vc;
  logic [VC_COUNT-1:0][PORT_COUNT-1:0] kept_route;
  logic [VC_COUNT-1:0][LINK_COUNT-1:0] kept_link_vc;
  logic [VC_COUNT-1:0]                 load_arrival;

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      second_route[v] = '0;
      second_link_vc[v] = '0;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        if (read_pointer[v][(e + BUFFER_DEPTH - 1) % BUFFER_DEPTH]) begin
          second_route[v] = second_route[v] | entry_route[v][e];
          second_link_vc[v] = second_link_vc[v] | entry_link_vc[v][e];
        end
      end
      if (pop[v]) begin
        load_arrival[v] = write[v] & (count[v] == CREDIT_WIDTH'(1));
        kept_route[v] = (count[v] > CREDIT_WIDTH'(1)) ? second_route[v] : '0;
        kept_link_vc[v] = (count[v] > CREDIT_WIDTH'(1)) ? second_link_vc[v] : '0;
      end else begin
        load_arrival[v] = write[v] & (count[v] == '0);
        kept_route[v] = head_route[v];
        kept_link_vc[v] = head_link_vc[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VC_COUNT; v++) begin
      if (!reset_n) begin
        head_valid[v] <= 1'b0;
        head_route[v] <= '0;
        head_link_vc[v] <= '0;
      end else begin
        head_valid[v] <= head_valid_next[v];
        if (load_arrival[v]) begin
          head_route[v] <= lookup_route;
          head_link_vc[v] <= link_vc;
        end else begin
          head_route[v] <= kept_route[v];
          head_link_vc[v] <= kept_link_vc[v];
        end
      end
    end
  end

  // HEAD FLIT TO THE CROSSBAR
  logic [VC_COUNT-1:0][PAYLOAD_WIDTH-1:0] head_payload;
  logic [VC_COUNT-1:0]                    head_vc;
  logic [PAYLOAD_WIDTH-1:0]               picked_payload;
  logic                                   picked_vc;

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      head_payload[v] = '0;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        head_payload[v] = head_payload[v] | (payload[v][e] & {PAYLOAD_WIDTH{read_pointer[v][e]}});
      end
      head_vc[v] = |(head_route[v][LINK_COUNT-1:0] & head_link_vc[v]);
    end
    picked_payload = '0;
    picked_vc = 1'b0;
    for (int v = 0; v < VC_COUNT; v++) begin
      picked_payload = picked_payload | (head_payload[v] & {PAYLOAD_WIDTH{vc_pick[v]}});
      picked_vc = picked_vc | (head_vc[v] & vc_pick[v]);
    end
  end

  assign head_flit = {1'b1, picked_vc, picked_payload};
  assign empty = ~|head_valid;

  // CREDIT RETURN
  if (LOCAL) begin : g_no_credits
    assign credit_out = '0;
  end else begin : g_credits
    logic                                 link_up;
    logic                                 armed;
    logic                                 armed_next;
    logic [VC_COUNT-1:0][COUNT_WIDTH-1:0] owed;
    logic [VC_COUNT-1:0][COUNT_WIDTH-1:0] base;
    logic [VC_COUNT-1:0]                  base_owed;
    logic [VC_COUNT-1:0][COUNT_WIDTH-1:0] owed_next;
    logic [VC_COUNT-1:0]                  credit_next;

    assign link_up = alive & in_alive & ~dead;
    assign armed_next = link_up & (armed | routes_stable);

    // On arming the free slots are owed, and after that every departure or drop adds one.
    // One credit is paid per cycle, and the late pop only picks the outcome.
    always_comb begin
      for (int v = 0; v < VC_COUNT; v++) begin
        if (armed) begin
          base[v] = owed[v];
        end else begin
          base[v] = COUNT_WIDTH'(BUFFER_DEPTH) - COUNT_WIDTH'(count[v]) - COUNT_WIDTH'(write[v]);
        end
        base_owed[v] = base[v] != '0;
        if (!armed_next) begin
          owed_next[v] = '0;
          credit_next[v] = 1'b0;
        end else if (pop[v]) begin
          owed_next[v] = base[v];
          credit_next[v] = 1'b1;
        end else begin
          owed_next[v] = base[v] - COUNT_WIDTH'(base_owed[v]);
          credit_next[v] = base_owed[v];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        armed <= 1'b0;
        owed <= '0;
        credit_out <= '0;
      end else begin
        armed <= armed_next;
        owed <= owed_next;
        credit_out <= credit_next;
      end
    end
  end

endmodule
