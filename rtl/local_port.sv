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
  localparam int GROUP_WIDTH = 18;
  localparam int OUTPUT_GROUPS = (PAYLOAD_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  // INJECTION REGISTER
  // Two slots, each loaded straight from the pins through its own gates, so every data pin
  // drives only flops. The gates open on registered state alone, because the pins leave no
  // time for a gate enable.
  logic                     drain;
  logic [1:0]               slot_valid;
  logic                     write_slot;
  logic                     read_slot;
  logic [PAYLOAD_WIDTH-1:0] slot0_payload;
  logic [PAYLOAD_WIDTH-1:0] slot1_payload;

  assign drain = inject_valid & inject_taken;
  assign inject_valid = |slot_valid;
  assign {inject_data, inject_side} = read_slot ? slot1_payload : slot0_payload;

  // The write slot is the read slot moved on by the occupancy, so it needs no flop of its own.
  assign write_slot = read_slot ^ slot_valid[0] ^ slot_valid[1];

  // Each slot has a gate for every group of 18 bits, so that each gate drives its flops
  // without a tree below it and the slots take almost the whole lead of the early clock branch.
  logic [PAYLOAD_WIDTH-1:0] slot_input;
  logic                     slot0_enable;
  logic                     slot1_enable;

  assign slot_input = {local_in_data, local_in_side};

  assign slot0_enable = local_in_ready & ~slot_valid[0] & ~write_slot;
  assign slot1_enable = local_in_ready & ~slot_valid[1] & write_slot;

  for (genvar g = 0; g < OUTPUT_GROUPS; g++) begin : g_slot_group
    localparam int LOW = g * GROUP_WIDTH;
    localparam int HIGH = (LOW + GROUP_WIDTH < PAYLOAD_WIDTH) ? LOW + GROUP_WIDTH - 1 : PAYLOAD_WIDTH - 1;

    logic slot0_clk;
    logic slot1_clk;

    clock_gate u_slot0_gate (
        .clk       (clk),
        .enable    (slot0_enable),
        .force_open(~reset_n),
        .scan_en   (scan_en),
        .gated_clk (slot0_clk)
    );

    clock_gate u_slot1_gate (
        .clk       (clk),
        .enable    (slot1_enable),
        .force_open(~reset_n),
        .scan_en   (scan_en),
        .gated_clk (slot1_clk)
    );

    always_ff @(posedge slot0_clk) begin
      slot0_payload[HIGH:LOW] <= slot_input[HIGH:LOW];
    end

    always_ff @(posedge slot1_clk) begin
      slot1_payload[HIGH:LOW] <= slot_input[HIGH:LOW];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= read_slot ^ drain;
    end
  end

  // INJECTION FLAGS
  // local_in_valid reaches each flag through one pin_select cell and nothing else. Both
  // outcomes are formed from registered state and drain, and the reset is folded into
  // them, because a reset gate behind the cell would put a second cell on the pin.
  logic [1:0] slot_kept;
  logic [1:0] slot_written;
  logic [1:0] slot_valid_next;
  logic [1:0] count_kept;
  logic [1:0] count_accepted;
  logic       ready_kept;
  logic       ready_accepted;
  logic       ready_next;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_kept[s] = reset_n & slot_valid[s] & ~(drain & (read_slot == 1'(s)));
    assign slot_written[s] = reset_n & local_in_ready & (write_slot == 1'(s));

    pin_select #(
        .CLEAR(1'b0)
    ) u_valid_select (
        .pin   (local_in_valid),
        .enable(slot_written[s]),
        .base  (slot_kept[s]),
        .result(slot_valid_next[s])
    );
  end

  // An accept can only raise the count, so ready_accepted never exceeds ready_kept and the
  // pin only clears.
  assign count_kept = 2'(slot_valid[0]) + 2'(slot_valid[1]) - 2'(drain);
  assign count_accepted = count_kept + 2'(local_in_ready);
  assign ready_kept = reset_n & tile_ready & (count_kept < 2'd2);
  assign ready_accepted = reset_n & tile_ready & (count_accepted < 2'd2);

  pin_select #(
      .CLEAR(1'b1)
  ) u_ready_select (
      .pin   (local_in_valid),
      .enable(~ready_accepted),
      .base  (ready_kept),
      .result(ready_next)
  );

  always_ff @(posedge clk) begin
    slot_valid <= slot_valid_next;
    local_in_ready <= ready_next;
  end

  // EJECTION QUEUE
  // local_out_ready goes into copy flops alone, so the queue state lags the core by one
  // cycle: it holds the previous cycle's queue with that cycle's push, and whether its
  // head was offered. The copies then take the pop and choose the head. A flit pushed into
  // an empty queue is written into both entries, so either choice shows it.
  logic                     ready_seen;         // local_out_ready one cycle earlier, for the queue control
  logic                     eject_valid;
  logic [PAYLOAD_WIDTH-1:0] eject_payload;
  logic [PAYLOAD_WIDTH-1:0] first_entry;
  logic [PAYLOAD_WIDTH-1:0] second_entry;
  logic                     first_clk;
  logic                     second_clk;
  logic                     first_valid;        // at least one flit stored
  logic                     second_valid;       // two flits stored
  logic                     offered;            // local_out_valid in the previous cycle
  logic                     valid_if_ready;
  logic                     room_if_stalled;
  logic                     room_if_ready;
  logic                     pop;
  logic                     holds_one;
  logic                     holds_two;
  logic                     first_next;
  logic                     second_next;
  logic [PAYLOAD_WIDTH-1:0] head_payload;

  assign eject_valid = eject_flit[FLIT_WIDTH-1];
  assign eject_payload = eject_flit[PAYLOAD_WIDTH-1:0];

  always_ff @(posedge clk) begin
    ready_seen <= local_out_ready;
  end

  // Queue in this cycle
  assign pop = ready_seen & offered;
  assign holds_one = second_valid | (first_valid & ~pop);
  assign holds_two = second_valid & ~pop;

  assign eject_room = room_if_stalled | (ready_seen & room_if_ready);

  // Queue in the next cycle, before its pop
  assign first_next = holds_one | eject_valid;
  assign second_next = holds_two | (holds_one & eject_valid);

  clock_gate u_first_gate (
      .clk       (clk),
      .enable    ((pop & second_valid) | (~holds_one & eject_wanted)),
      .force_open(~reset_n),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
  );

  clock_gate u_second_gate (
      .clk       (clk),
      .enable    (~holds_two & eject_wanted),
      .force_open(~reset_n),
      .scan_en   (scan_en),
      .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_entry <= holds_one ? second_entry : eject_payload;
  end

  always_ff @(posedge second_clk) begin
    second_entry <= eject_payload;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      offered <= 1'b0;
      valid_if_ready <= 1'b0;
      room_if_stalled <= 1'b0;
      room_if_ready <= 1'b0;
    end else begin
      first_valid <= first_next;
      second_valid <= second_next;
      offered <= holds_one;
      valid_if_ready <= holds_one ? second_next : first_next;
      room_if_stalled <= ~second_next;
      room_if_ready <= holds_one | ~second_next;
    end
  end

  // HEAD TO THE CORE
  // Every group of output bits, and local_out_valid, reads its own copy of the pin.
  logic ready_valid_copy;   // as ready_seen, for local_out_valid alone

  for (genvar g = 0; g < OUTPUT_GROUPS; g++) begin : g_output
    localparam int LOW = g * GROUP_WIDTH;
    localparam int HIGH = (LOW + GROUP_WIDTH < PAYLOAD_WIDTH) ? LOW + GROUP_WIDTH - 1 : PAYLOAD_WIDTH - 1;

    logic ready_copy;   // as ready_seen, for this group alone

    always_ff @(posedge clk) begin
      ready_copy <= local_out_ready;
    end

    assign head_payload[HIGH:LOW] = ready_copy ? second_entry[HIGH:LOW] : first_entry[HIGH:LOW];
  end

  always_ff @(posedge clk) begin
    ready_valid_copy <= local_out_ready;
  end

  assign local_out_valid = ready_valid_copy ? valid_if_ready : first_valid;

  assign {local_out_data, local_out_side} = head_payload;

  assign empty = ~inject_valid & ~holds_one;

endmodule
