// Configuration registers, reset tree, alive and status of one router tile.
module tile_control
  import fernie_pkg::*;
#(
    parameter int RESET_COPIES = 12
) (
    input  logic                                clk,
    input  logic                                rst_n,

    // STRAPS AND CONFIGURATION
    input  logic [2:0]                          tile_index,
    input  logic [ID_WIDTH-1:0]                 segment_base,
    input  logic [ID_WIDTH-1:0]                 ring_last_id,
    input  logic [LINK_COUNT-1:0]               dead_mask,
    input  logic                                inject_enable,
    input  logic                                relearn,
    output logic [ID_WIDTH-1:0]                 self_id,
    output logic [LINK_COUNT-1:0][ID_WIDTH-1:0] far_id,
    output logic [LINK_COUNT-1:0]               dead,
    output logic                                inject_enabled,
    output logic                                relearning,
    output logic                                clear,

    // RESET AND ALIVE
    output logic [RESET_COPIES-1:0]             unit_reset_n,
    output logic                                alive,
    output logic [LINK_COUNT-1:0]               link_alive,       // both alive outputs of each link port

    // STATUS AND EVENTS
    input  logic                                datapath_empty,
    input  logic                                credits_home,
    input  logic [PORT_COUNT-1:0]               flit_sent,
    input  logic [PORT_COUNT*VC_COUNT-1:0]      flit_dropped,
    output logic                                status_idle,
    output logic [PORT_COUNT-1:0]               event_flit,
    output logic                                event_drop
);

  localparam int QUIET_WIDTH = $clog2(QUIET_CYCLES);
  localparam int DROP_WIDTH = 4;

  // RESET TREE
  logic control_reset_n;

  always_ff @(posedge clk) begin
    control_reset_n <= rst_n;
    unit_reset_n <= {RESET_COPIES{rst_n}};
  end

  // CONFIGURATION
  // Far ids are taken modulo the ring size, which puts the dateline after ring_last_id.
  // They follow self_id by one cycle. That is harmless because the configuration only
  // changes while the network is drained.
  logic [ID_WIDTH-1:0] base_seen;
  logic [ID_WIDTH-1:0] last_seen;
  logic                changed;
  logic [ID_WIDTH:0]   ring_size;
  logic [ID_WIDTH:0]   east_one;
  logic [ID_WIDTH:0]   east_two;

  assign changed = (segment_base != base_seen) | (ring_last_id != last_seen) | (dead_mask != dead);
  assign ring_size = {1'b0, last_seen} + 1'b1;
  assign east_one = {1'b0, self_id} + 1'b1;
  assign east_two = {1'b0, self_id} + (ID_WIDTH + 1)'(2);

  always_ff @(posedge clk) begin
    base_seen <= segment_base;
    last_seen <= ring_last_id;
    dead <= dead_mask;
    inject_enabled <= inject_enable;
    relearning <= relearn;
    self_id <= segment_base + ID_WIDTH'(tile_index);
    if (east_one > {1'b0, last_seen}) begin
      far_id[PORT_RING_EAST] <= ID_WIDTH'(east_one - ring_size);
    end else begin
      far_id[PORT_RING_EAST] <= ID_WIDTH'(east_one);
    end
    if (east_two > {1'b0, last_seen}) begin
      far_id[PORT_EXPRESS_EAST] <= ID_WIDTH'(east_two - ring_size);
    end else begin
      far_id[PORT_EXPRESS_EAST] <= ID_WIDTH'(east_two);
    end
    if (self_id >= ID_WIDTH'(1)) begin
      far_id[PORT_RING_WEST] <= self_id - 1'b1;
    end else begin
      far_id[PORT_RING_WEST] <= ID_WIDTH'({1'b0, self_id} + ring_size - 1'b1);
    end
    if (self_id >= ID_WIDTH'(2)) begin
      far_id[PORT_EXPRESS_WEST] <= self_id - ID_WIDTH'(2);
    end else begin
      far_id[PORT_EXPRESS_WEST] <= ID_WIDTH'({1'b0, self_id} + ring_size - (ID_WIDTH + 1)'(2));
    end
  end

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      clear <= 1'b0;
    end else begin
      clear <= changed;
    end
  end

  // QUIET WINDOW
  logic [QUIET_WIDTH-1:0] quiet_count;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      quiet_count <= '0;
      alive <= 1'b0;
    end else if (!alive) begin
      quiet_count <= quiet_count + 1'b1;
      if (quiet_count == QUIET_WIDTH'(QUIET_CYCLES - 1)) begin
        alive <= 1'b1;
      end
    end
  end

  // LINK ALIVE
  // A port marked dead drives both of its alive outputs low and raises them a full quiet
  // window after the mark clears. A far router that its own fault map still counts as
  // live then neither arms nor pays credits into a port that drops them. The mark is taken
  // from the pin, so alive falls in the cycle in which the port starts to ignore its inputs.
  logic [LINK_COUNT-1:0][QUIET_WIDTH-1:0] link_quiet_count;

  always_ff @(posedge clk) begin
    for (int p = 0; p < LINK_COUNT; p++) begin
      if (!control_reset_n || dead_mask[p]) begin
        link_quiet_count[p] <= '0;
        link_alive[p] <= 1'b0;
      end else if (!link_alive[p]) begin
        link_quiet_count[p] <= link_quiet_count[p] + 1'b1;
        if (link_quiet_count[p] == QUIET_WIDTH'(QUIET_CYCLES - 1)) begin
          link_alive[p] <= 1'b1;
        end
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= ~alive | (datapath_empty & credits_home);
    end
  end

  // EVENTS
  // Drops at several ports in one cycle leave one pulse per cycle, and the excess waits
  // in a small saturating count.
  logic [DROP_WIDTH-1:0] drop_backlog;
  logic [DROP_WIDTH:0]   drop_total;

  always_comb begin
    drop_total = {1'b0, drop_backlog};
    for (int k = 0; k < PORT_COUNT * VC_COUNT; k++) begin
      drop_total = drop_total + (DROP_WIDTH + 1)'(flit_dropped[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      event_flit <= '0;
      event_drop <= 1'b0;
      drop_backlog <= '0;
    end else begin
      event_flit <= flit_sent;
      event_drop <= drop_total != '0;
      if (drop_total == '0) begin
        drop_backlog <= '0;
      end else if (drop_total > (DROP_WIDTH + 1)'({DROP_WIDTH{1'b1}}) + 1'b1) begin
        drop_backlog <= '1;
      end else begin
        drop_backlog <= DROP_WIDTH'(drop_total - 1'b1);
      end
    end
  end

endmodule
