// Injection register and ejection queue between the tile and its core.
module local_port
  import fernie_pkg::*;
(
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  scan_en,
    input  logic                  tile_ready,        // alive, routes stable and injection enabled

    // CORE SIDE
    input  logic                  local_in_valid,
    output logic                  local_in_ready,
    input  logic [DATA_WIDTH-1:0] local_in_data,
    input  logic [SIDE_WIDTH-1:0] local_in_side,
    output logic                  local_out_valid,
    input  logic                  local_out_ready,
    output logic [DATA_WIDTH-1:0] local_out_data,
    output logic [SIDE_WIDTH-1:0] local_out_side,

    // TILE SIDE
    output logic                  inject_valid,
    output logic [DATA_WIDTH-1:0] inject_data,
    output logic [SIDE_WIDTH-1:0] inject_side,
    input  logic                  inject_taken,
    input  logic [FLIT_WIDTH-1:0] eject_flit,        // from the crossbar
    input  logic                  eject_wanted,      // some head is bound here
    output logic                  eject_room,
    output logic                  empty
);

  localparam int PAYLOAD_WIDTH = DATA_WIDTH + SIDE_WIDTH;

  // INJECTION REGISTER
  // The gates open on registered state alone. local_in_valid only reaches the valid flags
  // and local_in_ready, because the pins leave no time for a gate enable.
  logic                     accept;
  logic                     inject_keep;
  logic                     inject_tail_valid;
  logic                     inject_head_load;
  logic                     inject_tail_load;
  logic [1:0]               inject_count_next;
  logic [PAYLOAD_WIDTH-1:0] inject_tail;
  logic                     inject_head_clk;
  logic                     inject_tail_clk;

  assign accept = local_in_valid & local_in_ready;
  assign inject_keep = inject_valid & ~inject_taken;
  assign inject_head_load = ~inject_keep & (inject_tail_valid | local_in_ready);
  assign inject_tail_load = ~inject_tail_valid & local_in_ready;
  assign inject_count_next = 2'(inject_valid) + 2'(inject_tail_valid) + 2'(accept) - 2'(inject_taken);

  clock_gate u_inject_head_gate (
      .clk       (clk),
      .enable    (inject_head_load),
      .force_open(~reset_n),
      .scan_en   (scan_en),
      .gated_clk (inject_head_clk)
  );

  clock_gate u_inject_tail_gate (
      .clk       (clk),
      .enable    (inject_tail_load),
      .force_open(~reset_n),
      .scan_en   (scan_en),
      .gated_clk (inject_tail_clk)
  );

  always_ff @(posedge inject_head_clk) begin
    {inject_data, inject_side} <= inject_tail_valid ? inject_tail : {local_in_data, local_in_side};
  end

  always_ff @(posedge inject_tail_clk) begin
    inject_tail <= {local_in_data, local_in_side};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_valid <= 1'b0;
      inject_tail_valid <= 1'b0;
      local_in_ready <= 1'b0;
    end else begin
      inject_valid <= inject_keep | inject_tail_valid | accept;
      inject_tail_valid <= inject_keep ? (inject_tail_valid | accept) : (inject_tail_valid & accept);
      local_in_ready <= tile_ready & (inject_count_next < 2'd2);
    end
  end

  // EJECTION QUEUE
  // The crossbar writes here directly, and eject_room is a flop, so the allocator never
  // waits on local_out_ready. The pin only selects between two outcomes formed without it,
  // because it arrives with little of the cycle left.
  logic                     eject_valid;
  logic [PAYLOAD_WIDTH-1:0] eject_payload;
  logic                     eject_tail_valid;
  logic                     eject_head_load;
  logic                     eject_tail_load;
  logic [PAYLOAD_WIDTH-1:0] eject_tail;
  logic [PAYLOAD_WIDTH-1:0] eject_next;
  logic [PAYLOAD_WIDTH-1:0] eject_held;
  logic                     eject_head_clk;
  logic                     eject_tail_clk;
  logic                     moved_valid;
  logic                     moved_tail_valid;
  logic                     moved_room;
  logic                     held_valid;
  logic                     held_tail_valid;
  logic                     held_room;

  assign eject_valid = eject_flit[FLIT_WIDTH-1];
  assign eject_payload = eject_flit[PAYLOAD_WIDTH-1:0];
  assign eject_head_load = eject_tail_valid | eject_wanted;
  assign eject_tail_load = ~eject_tail_valid & eject_wanted;
  assign eject_next = eject_tail_valid ? eject_tail : eject_payload;
  assign eject_held = local_out_valid ? {local_out_data, local_out_side} : eject_next;

  // Head delivered or empty
  assign moved_valid = eject_tail_valid | eject_valid;
  assign moved_tail_valid = eject_tail_valid & eject_valid;
  assign moved_room = ~moved_tail_valid;

  // Head held while local_out_ready is low
  assign held_valid = local_out_valid | moved_valid;
  assign held_tail_valid = local_out_valid ? moved_valid : moved_tail_valid;
  assign held_room = local_out_valid ? ~moved_valid : moved_room;

  clock_gate u_eject_head_gate (
      .clk       (clk),
      .enable    (eject_head_load),
      .force_open(~reset_n),
      .scan_en   (scan_en),
      .gated_clk (eject_head_clk)
  );

  clock_gate u_eject_tail_gate (
      .clk       (clk),
      .enable    (eject_tail_load),
      .force_open(~reset_n),
      .scan_en   (scan_en),
      .gated_clk (eject_tail_clk)
  );

  always_ff @(posedge eject_head_clk) begin
    {local_out_data, local_out_side} <= local_out_ready ? eject_next : eject_held;
  end

  always_ff @(posedge eject_tail_clk) begin
    eject_tail <= eject_payload;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      local_out_valid <= 1'b0;
      eject_tail_valid <= 1'b0;
      eject_room <= 1'b0;
    end else begin
      local_out_valid <= local_out_ready ? moved_valid : held_valid;
      eject_tail_valid <= local_out_ready ? moved_tail_valid : held_tail_valid;
      eject_room <= local_out_ready ? moved_room : held_room;
    end
  end

  assign empty = ~inject_valid & ~inject_tail_valid & ~local_out_valid & ~eject_tail_valid;

endmodule
