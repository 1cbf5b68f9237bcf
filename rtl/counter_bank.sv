// Flit and drop counters of one router tile.
module counter_bank
  import fernie_pkg::*;
(
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                scan_en,
    input  logic [PORT_COUNT-1:0]               event_flit,
    input  logic                                event_drop,
    output logic [COUNTERS_PER_TILE-1:0][31:0]  count      // output ports 0 to 4, then drops
);

  logic [COUNTERS_PER_TILE-1:0] events;
  logic [COUNTERS_PER_TILE-1:0] counter_clk;

  assign events = {event_drop, event_flit};

  // Each counter has its own gate, so it is clocked only in cycles with its event.
  // The gate is forced open in reset to let the clear through.
  for (genvar n = 0; n < COUNTERS_PER_TILE; n++) begin : g_counter
    logic counter_reset_n;   // reset copy beside the gate
    logic event_seen;

    // The reset and the event pass a register beside the gate, because the reset comes from the middle of the
    // strip, the tile raises event_drop late in its cycle, and the gate's enable must settle ahead of the clock.
    // A flit then counts two cycles after its event, and the counter follows the reset one cycle late.
    always_ff @(posedge clk) begin
      counter_reset_n <= rst_n;
      if (!counter_reset_n) begin
        event_seen <= 1'b0;
      end else begin
        event_seen <= events[n];
      end
    end

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (event_seen),
        .force_open(!counter_reset_n),
        .scan_en   (scan_en),
        .gated_clk (counter_clk[n])
    );

    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;     // low is all ones, so the next event carries into high

    // The carry into the upper half comes from a flag registered with the lower half, so
    // neither half waits on the other's adder. The flag is set by the event that brings
    // the lower half to all ones (0xFFFE before the event). The flag enters as a carry
    // rather than an enable, which saves a multiplexer on every upper bit.
    always_ff @(posedge counter_clk[n]) begin
      if (!counter_reset_n) begin
        low <= '0;
        high <= '0;
        low_full <= 1'b0;
      end else begin
        low <= low + 16'd1;
        low_full <= low == 16'hFFFE;
        high <= high + 16'(low_full);
      end
    end

    assign count[n] = {high, low};
  end

endmodule
