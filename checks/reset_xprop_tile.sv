module reset_xprop_tile;
  timeunit 1ns;
  timeprecision 1ps;
  import fernie_pkg::*;

  // SCHEDULE, IN CLK CYCLES
  localparam int RESET_CYCLES  = 16;
  localparam int SETTLE_CYCLES = 2;      // rst_n to the output flops
  localparam int STALL_CYCLES  = 64;     // local_out_ready low after reset
  localparam int STABLE_WAIT   = STABLE_CYCLES + 600;
  localparam int DRAIN_CYCLES  = 200;
  localparam real PERIOD = 0.7407;

  // STRAPS
  localparam logic [2:0]          TILE_INDEX   = 3'd3;
  localparam logic [ID_WIDTH-1:0] SEGMENT_BASE = 6'd8;
  localparam logic [ID_WIDTH-1:0] SELF         = SEGMENT_BASE + ID_WIDTH'(TILE_INDEX);

  // CLOCK
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // TILE PINS
  logic                        rst_n = 1'b0;
  logic                        scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic [2:0]                  tile_index = TILE_INDEX;
  logic [ID_WIDTH-1:0]         segment_base = SEGMENT_BASE;
  logic [ID_WIDTH-1:0]         ring_last_id = 6'd63;
  logic [LINK_COUNT-1:0]       dead_mask = 4'b0000;
  logic                        inject_enable = 1'b0;
  logic                        relearn = 1'b0;
  logic                        status_idle;
  logic                        status_routes_stable;
  logic [PORT_COUNT-1:0]       event_flit;
  logic                        event_drop;

`define LINK_PINS(name) \
  logic                  name``_out_valid; \
  logic                  name``_out_vc; \
  logic [DATA_WIDTH-1:0] name``_out_data; \
  logic [SIDE_WIDTH-1:0] name``_out_side; \
  logic [ADV_WIDTH-1:0]  name``_out_adv; \
  logic                  name``_out_alive; \
  logic [VC_COUNT-1:0]   name``_out_credit; \
  logic                  name``_out_receiver_alive; \
  logic                  name``_in_valid; \
  logic                  name``_in_vc; \
  logic [DATA_WIDTH-1:0] name``_in_data; \
  logic [SIDE_WIDTH-1:0] name``_in_side; \
  logic [ADV_WIDTH-1:0]  name``_in_adv; \
  logic                  name``_in_alive; \
  logic [VC_COUNT-1:0]   name``_in_credit; \
  logic                  name``_in_receiver_alive;

  `LINK_PINS(ring_east)
  `LINK_PINS(ring_west)
  `LINK_PINS(express_east)
  `LINK_PINS(express_west)

  logic                  local_in_valid = 1'b0;
  logic                  local_in_ready;
  logic [DATA_WIDTH-1:0] local_in_data = 'x;
  logic [SIDE_WIDTH-1:0] local_in_side = 'x;
  logic                  local_out_valid;
  logic                  local_out_ready = 1'b0;
  logic [DATA_WIDTH-1:0] local_out_data;
  logic [SIDE_WIDTH-1:0] local_out_side;

  fernie_tile u_dut (.*);

  // NEIGHBOURS
  // They send no flit and no advertisement, so everything they qualify stays unknown. They come alive after the
  // tile's reset and never return a credit.
  logic neighbours_alive = 1'b0;

`define QUIET_NEIGHBOUR(name) \
  always_comb begin \
    name``_in_valid = 1'b0; \
    name``_in_vc = 1'bx; \
    name``_in_data = 'x; \
    name``_in_side = 'x; \
    name``_in_adv = {1'b0, {(ADV_WIDTH - 1){1'bx}}}; \
    name``_in_alive = neighbours_alive; \
    name``_out_credit = '0; \
    name``_out_receiver_alive = neighbours_alive; \
  end

  `QUIET_NEIGHBOUR(ring_east)
  `QUIET_NEIGHBOUR(ring_west)
  `QUIET_NEIGHBOUR(express_east)
  `QUIET_NEIGHBOUR(express_west)

  // UNKNOWN OUTPUTS
  typedef enum int {VALID, READY, ALIVE, RECEIVER_ALIVE, CREDIT, ADV_VALID, STATUS, EVENT, PAYLOAD, GROUPS} group_t;

  string  group_name [GROUPS] = '{"valid", "ready", "alive", "receiver_alive", "credit", "adv valid", "status",
                                  "event", "payload while valid"};
  int     outputs [GROUPS] = '{default: 0};
  longint samples [GROUPS] = '{default: 0};
  longint misses [GROUPS] = '{default: 0};
  string  first_name [GROUPS];
  realtime first_time [GROUPS];
  bit     checking = 1'b0;
  bit     counted = 1'b0;

  function automatic void note(group_t group, string name, logic unknown);
    if (!counted) outputs[group]++;
    samples[group]++;
    if (unknown) begin
      if (misses[group] == 0) begin
        first_name[group] = name;
        first_time[group] = $realtime;
      end
      misses[group]++;
    end
  endfunction

  // Payload is checked only in cycles in which its valid is 1, as the link protocol allows.
  function automatic void payload(string name, logic valid, logic unknown);
    if (valid === 1'b1) note(PAYLOAD, name, unknown);
  endfunction

`define CHECK_LINK(name) \
  note(VALID, `"name``_out_valid`", $isunknown(name``_out_valid)); \
  note(ALIVE, `"name``_out_alive`", $isunknown(name``_out_alive)); \
  note(RECEIVER_ALIVE, `"name``_in_receiver_alive`", $isunknown(name``_in_receiver_alive)); \
  note(CREDIT, `"name``_in_credit`", $isunknown(name``_in_credit)); \
  note(ADV_VALID, `"name``_out_adv[12]`", $isunknown(name``_out_adv[ADV_WIDTH-1])); \
  payload(`"name``_out_vc/data/side`", name``_out_valid, $isunknown({name``_out_vc, name``_out_data, name``_out_side})); \
  payload(`"name``_out_adv[11:0]`", name``_out_adv[ADV_WIDTH-1], $isunknown(name``_out_adv[ADV_WIDTH-2:0]));

  always @(negedge clk) begin
    if (checking) begin
      `CHECK_LINK(ring_east)
      `CHECK_LINK(ring_west)
      `CHECK_LINK(express_east)
      `CHECK_LINK(express_west)
      note(READY, "local_in_ready", $isunknown(local_in_ready));
      note(VALID, "local_out_valid", $isunknown(local_out_valid));
      payload("local_out_data/side", local_out_valid, $isunknown({local_out_data, local_out_side}));
      note(STATUS, "status_idle", $isunknown(status_idle));
      note(STATUS, "status_routes_stable", $isunknown(status_routes_stable));
      note(EVENT, "event_flit", $isunknown(event_flit));
      note(EVENT, "event_drop", $isunknown(event_drop));
      counted = 1'b1;
    end
  end

  // SEQUENCE
  // Reset from an all-unknown start, then wait for stable routes and send one flit to the tile's own core, so that
  // the payload check sees a valid flit.
  int delivered = 0;

  always @(negedge clk) begin
    if (local_out_valid === 1'b1 && local_out_ready === 1'b1) delivered++;
  end

  initial begin
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    inject_enable = 1'b1;
    repeat (QUIET_CYCLES + 4) @(posedge clk);
    #0.1 neighbours_alive = 1'b1;
    repeat (STALL_CYCLES) @(posedge clk);
    #0.1 local_out_ready = 1'b1;

    for (int cycle = 0; cycle < STABLE_WAIT && local_in_ready !== 1'b1; cycle++) @(posedge clk);
    if (local_in_ready === 1'b1) begin
      #0.1;
      local_in_valid = 1'b1;
      local_in_data = {4{32'h5a5a_0f0f}};
      local_in_side = {4'h3, SELF, SELF};
      @(posedge clk);
      #0.1;
      local_in_valid = 1'b0;
      local_in_data = 'x;
      local_in_side = 'x;
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    finish();
  end

  initial begin
    #((RESET_CYCLES + QUIET_CYCLES + STALL_CYCLES + STABLE_WAIT + DRAIN_CYCLES + 100) * PERIOD);
    $display("FAIL watchdog");
    $fatal(1, "reset_xprop_tile: watchdog");
  end

  // RESULTS
  task automatic finish();
    int failures = 0;
    $display("fernie_tile from an all-unknown start, checked from clk cycle %0d of reset to %0.1f ns", SETTLE_CYCLES,
             $realtime);
    for (int group = 0; group < PAYLOAD; group++) begin
      if (misses[group] != 0) begin
        failures++;
        $display("FAIL %s: %0d outputs, %0d of %0d samples unknown, first %s at %0.3f ns", group_name[group],
                 outputs[group], misses[group], samples[group], first_name[group], first_time[group]);
      end else begin
        $display("PASS %s: %0d outputs, %0d samples", group_name[group], outputs[group], samples[group]);
      end
    end
    if (misses[PAYLOAD] != 0) begin
      failures++;
      $display("FAIL %s: %0d of %0d samples unknown, first %s at %0.3f ns", group_name[PAYLOAD], misses[PAYLOAD],
               samples[PAYLOAD], first_name[PAYLOAD], first_time[PAYLOAD]);
    end else begin
      $display("PASS %s: %0d samples", group_name[PAYLOAD], samples[PAYLOAD]);
    end
    if (delivered != 1) begin
      failures++;
      $display("FAIL the test flit to the own core was delivered %0d times, so the valid phase was not reached", delivered);
    end
    if (failures != 0) begin
      $display("RESET XPROP FAIL fernie_tile");
      $error("reset_xprop_tile: %0d failures", failures);
    end else begin
      $display("RESET XPROP PASS fernie_tile");
    end
    $finish;
  endtask

endmodule
