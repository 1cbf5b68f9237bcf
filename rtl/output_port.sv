// Link output register and the credit counters of its two VCs.
module output_port
  import fernie_pkg::*;
(
    input  logic                    clk,
    input  logic                    reset_n,
    input  logic                    scan_en,
    input  logic                    alive,
    input  logic                    dead,
    input  logic [FLIT_WIDTH-1:0]   flit_in,         // from the crossbar
    input  logic                    flit_wanted,     // some head is bound here
    input  logic [VC_COUNT-1:0]     credit_in,
    input  logic                    receiver_alive,
    output logic                    out_valid,
    output logic                    out_vc,
    output logic [DATA_WIDTH-1:0]   out_data,
    output logic [SIDE_WIDTH-1:0]   out_side,
    output logic [VC_COUNT-1:0]     ready,           // a credit is held for the next allocation
    output logic                    credits_home
);

  localparam int PAYLOAD_WIDTH = DATA_WIDTH + SIDE_WIDTH;

  logic                     flit_valid;
  logic                     flit_vc;
  logic [PAYLOAD_WIDTH-1:0] flit_payload;

  assign flit_valid = flit_in[FLIT_WIDTH-1];
  assign flit_vc = flit_in[FLIT_WIDTH-2];
  assign flit_payload = flit_in[PAYLOAD_WIDTH-1:0];

  // OUTPUT REGISTER
  logic payload_clk;

  clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (flit_wanted),
      .force_open(~reset_n),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_vc <= flit_vc;
    out_data <= flit_payload[SIDE_WIDTH+:DATA_WIDTH];
    out_side <= flit_payload[SIDE_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= flit_valid;
    end
  end

  // CREDIT COUNTERS
  logic                                  blocked;
  logic [VC_COUNT-1:0][CREDIT_WIDTH-1:0] count;
  logic [VC_COUNT-1:0][CREDIT_WIDTH-1:0] count_next;
  logic [VC_COUNT-1:0]                   depart;
  logic [VC_COUNT-1:0]                   home;

  // Held at zero while either end is not alive or the far router is marked dead.
  assign blocked = ~alive | ~receiver_alive | dead;

  logic [VC_COUNT-1:0][CREDIT_WIDTH-1:0] count_kept;
  logic [VC_COUNT-1:0]                   ready_next;

  // The departure comes late from the grant, so both outcomes of the ready flag are
  // formed first and the departure only selects one.
  always_comb begin
    for (int c = 0; c < VC_COUNT; c++) begin
      depart[c] = flit_valid & (flit_vc == 1'(c));
      count_kept[c] = count[c] + CREDIT_WIDTH'(credit_in[c]);
      if (blocked) begin
        count_next[c] = '0;
        ready_next[c] = 1'b0;
      end else if (depart[c]) begin
        count_next[c] = count_kept[c] - 1'b1;
        ready_next[c] = count_kept[c] > CREDIT_WIDTH'(1);
      end else begin
        count_next[c] = count_kept[c];
        ready_next[c] = count_kept[c] != '0;
      end
      home[c] = count[c] == CREDIT_WIDTH'(BUFFER_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < VC_COUNT; c++) begin
      if (!reset_n) begin
        count[c] <= '0;
        ready[c] <= 1'b0;
      end else begin
        count[c] <= count_next[c];
        ready[c] <= ready_next[c];
      end
    end
  end

  // RECEIVER PAID
  // A link whose receiver has paid no credit since the link came up carries none of this
  // port's flits, so it counts as home. A receiver held unarmed by its relearn state would
  // otherwise keep the segment from ever reading idle.
  logic credited;
  logic credited_now;

  assign credited_now = credited | (|count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credited <= 1'b0;
    end else begin
      credited <= ~blocked & credited_now;
    end
  end

  assign credits_home = ~receiver_alive | dead | ~credited_now | (&home);

endmodule
