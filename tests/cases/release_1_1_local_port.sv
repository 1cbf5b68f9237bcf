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
  // Two slots, each loaded straight from the pins through its own gate, so every input pin
  // drives only flops and can take hold padding without touching a setup path. The gates
  // open on registered state alone, because the pins leave no time for a gate enable.
  logic                     accept;
  logic                     drain;
  logic [1:0]               slot_valid;
  logic                     write_slot;
  logic                     read_slot;
  logic [1:0]               inject_count_next;
  logic [PAYLOAD_WIDTH-1:0] slot0_payload;
  logic [PAYLOAD_WIDTH-1:0] slot1_payload;
  logic                     slot0_clk;
  logic                     slot1_clk;

  assign accept = local_in_valid & local_in_ready;
  assign drain = inject_valid & inject_taken;
  assign inject_valid = |slot_valid;
  assign {inject_data, inject_side} = read_slot ? slot1_payload : slot0_payload;
  assign inject_count_next = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(accept) - 2'(drain);

  clock_gate u_slot0_gate (
      .clk       (clk),
      .enable    (local_in_ready & ~slot_valid[0] & ~write_slot),
      .force_open(~reset_n),
      .scan_en   (scan_en),
      .gated_clk (slot0_clk)
  );

  clock_gate u_slot1_gate (
      .clk       (clk),
      .enable    (local_in_ready & ~slot_valid[1] & write_slot),
      .force_open(~reset_n),
      .scan_en   (scan_en),
      .gated_clk (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_payload <= {local_in_data, local_in_side};
  end

  always_ff @(posedge slot1_clk) begin
    slot1_payload <= {local_in_data, local_in_side};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      local_in_ready <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (accept & (write_slot == 1'(s))) begin
          slot_valid[s] <= 1'b1;
        end else if (drain & (read_slot == 1'(s))) begin
          slot_valid[s] <= 1'b0;
        end
      end
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ drain;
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

  assign empty = ~inject_valid & ~local_out_valid & ~eject_tail_valid;

endmodule
