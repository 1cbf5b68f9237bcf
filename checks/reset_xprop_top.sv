module reset_xprop_top;
  timeunit 1ns;
  timeprecision 1ps;
  import fernie_pkg::*;

  // SCHEDULE
  localparam real PERIOD        = 0.7407;  // clk
  localparam real APB_PERIOD    = 10.0;    // pclk
  localparam int  SETTLE_CYCLES = 4;       // rst_n to the tiles' internal reset, at most
  localparam real RESET_END     = 100.0;
  localparam int  STALL_CYCLES  = 64;      // local_out_ready low after reset
  localparam int  STATUS_POLLS  = 80;
  localparam int  POLL_GAP      = 8;       // pclk cycles between STATUS reads
  localparam int  DRAIN_CYCLES  = 200;

  // TRAFFIC AND REGISTERS
  localparam int          SOURCE    = 0;
  localparam int          DEST      = 3;
  localparam logic [11:0] CONTROL   = 12'h004;
  localparam logic [11:0] FAULT_MAP = 12'h008;
  localparam logic [11:0] STATUS    = 12'h014;
  localparam logic [11:0] DEST_EJECTIONS = 12'h100 + 12'(4 * (COUNTERS_PER_TILE * DEST + PORT_LOCAL));

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // SEGMENT PINS
  logic                   rst_n = 1'b0;
  logic                   presetn = 1'b0;
  logic                   scan_clk = 1'b0;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [11:0] apb_paddr = 'x;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'bx;
  logic [31:0] apb_pwdata = 'x;
  logic [3:0]  apb_pstrb = 'x;
  logic [2:0]  apb_pprot = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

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

  `LINK_PINS(west_ring)
  `LINK_PINS(west_express0)
  `LINK_PINS(west_express1)
  `LINK_PINS(east_ring)
  `LINK_PINS(east_express6)
  `LINK_PINS(east_express7)

  logic [2:0] east_wait_out;
  logic [2:0] east_wait_in;
  logic [2:0] west_wait_out;
  logic [2:0] west_wait_in;

  // Cores offer nothing unless a step below says so, and take ejected flits after the stall.
  logic cores_ready = 1'b0;

`define LOCAL_PINS(k) \
  logic                  local``k``_in_valid = 1'b0; \
  logic                  local``k``_in_ready; \
  logic [DATA_WIDTH-1:0] local``k``_in_data = 'x; \
  logic [SIDE_WIDTH-1:0] local``k``_in_side = 'x; \
  logic                  local``k``_out_valid; \
  wire                   local``k``_out_ready = cores_ready; \
  logic [DATA_WIDTH-1:0] local``k``_out_data; \
  logic [SIDE_WIDTH-1:0] local``k``_out_side;

  `LOCAL_PINS(0)
  `LOCAL_PINS(1)
  `LOCAL_PINS(2)
  `LOCAL_PINS(3)
  `LOCAL_PINS(4)
  `LOCAL_PINS(5)
  `LOCAL_PINS(6)
  `LOCAL_PINS(7)

  fernie_rtr u_dut (.*);

  // ABUTTING SEGMENTS
  // They send no flit and no advertisement, so everything they qualify stays unknown. They come alive after the
  // segment's reset and never return a credit.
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

  `QUIET_NEIGHBOUR(west_ring)
  `QUIET_NEIGHBOUR(west_express0)
  `QUIET_NEIGHBOUR(west_express1)
  `QUIET_NEIGHBOUR(east_ring)
  `QUIET_NEIGHBOUR(east_express6)
  `QUIET_NEIGHBOUR(east_express7)

  // The neighbours wait for no segment.
  assign east_wait_in = '0;
  assign west_wait_in = '0;

  // UNKNOWN OUTPUTS
  typedef enum int {VALID, READY, ALIVE, RECEIVER_ALIVE, CREDIT, ADV_VALID, WAIT, APB, PAYLOAD, GROUPS} group_t;

  string   group_name [GROUPS] = '{"valid", "ready", "alive", "receiver_alive", "credit", "adv valid", "wait",
                                   "apb_pready/pslverr", "payload while valid"};
  int      outputs [GROUPS] = '{default: 0};
  longint  samples [GROUPS] = '{default: 0};
  longint  misses [GROUPS] = '{default: 0};
  string   first_name [GROUPS];
  realtime first_time [GROUPS];
  bit      checking = 1'b0;
  bit      apb_checking = 1'b0;
  bit      counted = 1'b0;
  bit      apb_counted = 1'b0;

  function automatic void note(group_t group, string name, logic unknown, bit count);
    if (count) outputs[group]++;
    samples[group]++;
    if (unknown) begin
      if (misses[group] == 0) begin
        first_name[group] = name;
        first_time[group] = $realtime;
      end
      misses[group]++;
    end
  endfunction

  // Payload is checked only in cycles in which its valid is 1, as the link and APB protocols allow.
  function automatic void payload(string name, logic valid, logic unknown);
    if (valid === 1'b1) note(PAYLOAD, name, unknown, 1'b0);
  endfunction

`define CHECK_LINK(name) \
  note(VALID, `"name``_out_valid`", $isunknown(name``_out_valid), !counted); \
  note(ALIVE, `"name``_out_alive`", $isunknown(name``_out_alive), !counted); \
  note(RECEIVER_ALIVE, `"name``_in_receiver_alive`", $isunknown(name``_in_receiver_alive), !counted); \
  note(CREDIT, `"name``_in_credit`", $isunknown(name``_in_credit), !counted); \
  note(ADV_VALID, `"name``_out_adv[12]`", $isunknown(name``_out_adv[ADV_WIDTH-1]), !counted); \
  payload(`"name``_out_vc/data/side`", name``_out_valid, $isunknown({name``_out_vc, name``_out_data, name``_out_side})); \
  payload(`"name``_out_adv[11:0]`", name``_out_adv[ADV_WIDTH-1], $isunknown(name``_out_adv[ADV_WIDTH-2:0]));

`define CHECK_LOCAL(k) \
  note(READY, `"local``k``_in_ready`", $isunknown(local``k``_in_ready), !counted); \
  note(VALID, `"local``k``_out_valid`", $isunknown(local``k``_out_valid), !counted); \
  payload(`"local``k``_out_data/side`", local``k``_out_valid, $isunknown({local``k``_out_data, local``k``_out_side}));

  always @(negedge clk) begin
    if (checking) begin
      `CHECK_LINK(west_ring)
      `CHECK_LINK(west_express0)
      `CHECK_LINK(west_express1)
      `CHECK_LINK(east_ring)
      `CHECK_LINK(east_express6)
      `CHECK_LINK(east_express7)
      note(WAIT, "east_wait_out", $isunknown(east_wait_out), !counted);
      note(WAIT, "west_wait_out", $isunknown(west_wait_out), !counted);
      `CHECK_LOCAL(0)
      `CHECK_LOCAL(1)
      `CHECK_LOCAL(2)
      `CHECK_LOCAL(3)
      `CHECK_LOCAL(4)
      `CHECK_LOCAL(5)
      `CHECK_LOCAL(6)
      `CHECK_LOCAL(7)
      counted = 1'b1;
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      note(APB, "apb_pready", $isunknown(apb_pready), !apb_counted);
      note(APB, "apb_pslverr", $isunknown(apb_pslverr), !apb_counted);
      payload("apb_prdata", apb_pready === 1'b1 && apb_pwrite === 1'b0, $isunknown(apb_prdata));
      apb_counted = 1'b1;
    end
  end

  // APB MASTER
  // Address, data and direction are unknown whenever no access is under way.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    apb_pstrb = write ? 4'hf : 4'h0;
    apb_pprot = 3'b000;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int wait_state = 0; wait_state < 200; wait_state++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    read_data = apb_prdata;
    error = apb_pready === 1'b1 ? apb_pslverr : 1'bx;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
    apb_pprot = 'x;
  endtask

  // SEQUENCE
  // Both resets from an all-unknown start, then the first FAULT_MAP write releases the tiles. Once the routes are
  // stable one flit goes from core 0 to core 3, so that the payload check sees a valid flit.
  int          delivered = 0;
  logic [31:0] read_data;
  logic        error;
  logic [31:0] status = '0;
  logic [31:0] count = 'x;
  string       steps = "";

  always @(negedge clk) begin
    if (local3_out_valid === 1'b1 && cores_ready === 1'b1) delivered++;
  end

  initial begin
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
  end

  initial begin
    @(posedge pclk);
    apb_checking = 1'b1;
  end

  initial begin
    #(RESET_END);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(16 * PERIOD);
    neighbours_alive = 1'b1;
    #(STALL_CYCLES * PERIOD);
    cores_ready = 1'b1;

    apb_access(1'b1, FAULT_MAP, 32'h0, read_data, error);
    steps = {steps, $sformatf(" FAULT_MAP write pslverr %b,", error)};
    apb_access(1'b1, CONTROL, 32'h1, read_data, error);
    steps = {steps, $sformatf(" CONTROL write pslverr %b,", error)};
    for (int poll = 0; poll < STATUS_POLLS && status[1] !== 1'b1; poll++) begin
      repeat (POLL_GAP) @(posedge pclk);
      apb_access(1'b0, STATUS, 'x, status, error);
    end
    steps = {steps, $sformatf(" STATUS %h,", status)};

    if (status[1] === 1'b1) begin
      for (int cycle = 0; cycle < 100 && local0_in_ready !== 1'b1; cycle++) @(posedge clk);
      #0.1;
      local0_in_valid = 1'b1;
      local0_in_data = {4{32'hc3c3_a5a5}};
      local0_in_side = {4'h9, 6'(SOURCE), 6'(DEST)};
      @(posedge clk);
      #0.1;
      local0_in_valid = 1'b0;
      local0_in_data = 'x;
      local0_in_side = 'x;
      repeat (DRAIN_CYCLES) @(posedge clk);
      apb_access(1'b0, DEST_EJECTIONS, 'x, count, error);
      steps = {steps, $sformatf(" COUNTER %0d %0d = %0d", DEST, PORT_LOCAL, count)};
    end
    finish();
  end

  initial begin
    #(RESET_END + 100_000.0);
    $display("FAIL watchdog");
    $fatal(1, "reset_xprop_top: watchdog");
  end

  // RESULTS
  task automatic finish();
    int failures = 0;
    $display("fernie_rtr from an all-unknown start, checked from clk cycle %0d and pclk cycle 1 of reset to %0.1f ns:%s",
             SETTLE_CYCLES, $realtime, steps);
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
      $display("FAIL the test flit from core %0d to core %0d was delivered %0d times, so the valid phase was not reached",
               SOURCE, DEST, delivered);
    end
    if (failures != 0) begin
      $display("RESET XPROP FAIL fernie_rtr");
      $error("reset_xprop_top: %0d failures", failures);
    end else begin
      $display("RESET XPROP PASS fernie_rtr");
    end
    $finish;
  endtask

endmodule
