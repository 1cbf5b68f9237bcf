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
    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (events[n]),
        .force_open(!rst_n),
        .scan_en   (scan_en),
        .gated_clk (counter_clk[n])
    );

    logic [31:0] value;

    always_ff @(posedge counter_clk[n]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[n] = value;
  end

endmodule
