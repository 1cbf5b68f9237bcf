module config_sync_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import fernie_pkg::*;

  localparam real CLK_PERIOD  = 0.7407;
  localparam real PCLK_PERIOD = 10.0;
  localparam int  JOB_TIMEOUT = 400;       // pclk cycles
  localparam logic [31:0] COUNT_BEFORE = 32'h00C4_00C4;
  localparam logic [31:0] COUNT_AFTER  = 32'h0002_0002;

  // CLOCKS
  // pclk starts at an odd offset, and the two periods keep no fixed ratio, so every handshake
  // meets the clk edges at another phase.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(3.31);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // RESETS
  logic                  rst_n = 1'b0;
  logic                  presetn = 1'b0;
  logic                  scan_mode = 1'b0;
  logic                  clk_reset_n;
  logic                  clk_running;
  logic                  pclk_reset_n;
  logic [TILE_COUNT-1:0] tile_reset_n;

  // PCLK SIDE
  logic                       saved_inject_enable;
  logic [FAULT_MAP_WIDTH-1:0] saved_fault_map;
  logic [ID_WIDTH-1:0]        saved_segment_base;
  logic [ID_WIDTH-1:0]        saved_ring_last_id;
  logic                       saved_map_loaded;
  logic                       saved_relearn;
  logic                       job_start = 1'b0;
  logic                       job_write = 1'b0;
  logic                       job_guarded = 1'b0;
  logic [5:0]                 job_counter = '0;
  logic                       job_inject_enable = 1'b0;
  logic [FAULT_MAP_WIDTH-1:0] job_fault_map = '0;
  logic [ID_WIDTH-1:0]        job_segment_base = '0;
  logic [ID_WIDTH-1:0]        job_ring_last_id = '0;
  logic                       job_map_loaded = 1'b0;
  logic                       job_relearn = 1'b0;
  logic                       access_open;
  logic                       job_ready;
  logic                       job_done;
  logic                       job_error;
  logic [31:0]                job_data;
  logic                       commit;
  logic                       commit_inject_enable;
  logic [FAULT_MAP_WIDTH-1:0] commit_fault_map;
  logic [ID_WIDTH-1:0]        commit_segment_base;
  logic [ID_WIDTH-1:0]        commit_ring_last_id;
  logic                       commit_map_loaded;
  logic                       commit_relearn;
  logic                       clk_side_running;
  logic                       clk_side_ready;
  logic                       status_idle;
  logic                       status_routes_stable;
  logic                       status_map_loaded;
  logic                       status_inject_enabled;

  // CLK SIDE
  logic                                          idle = 1'b1;
  logic                                          routes_stable = 1'b1;
  logic [TILE_COUNT*COUNTERS_PER_TILE-1:0][31:0] counters;
  logic                                          inject_enable;
  logic [FAULT_MAP_WIDTH-1:0]                    fault_map;
  logic [ID_WIDTH-1:0]                           segment_base;
  logic [ID_WIDTH-1:0]                           ring_last_id;
  logic                                          map_loaded;
  logic                                          relearn;

  // The ports are joined by name, so that the bench takes the crossing with or without the
  // relearn state in its configuration word.
  reset_control u_reset_control (
      .tile_dead(fault_map[TILE_COUNT-1:0]),
      .*
  );

  config_sync u_config_sync (.*);

  // COUNTERS
  // Every counter holds one value up to the cut, is cleared by the reset and holds a second value
  // after it, so that a read shows which side of the reset it was taken on.
  logic before_cut = 1'b1;

  for (genvar index = 0; index < TILE_COUNT * COUNTERS_PER_TILE; index++) begin : g_counter
    assign counters[index] = !clk_reset_n ? '0 : before_cut ? COUNT_BEFORE + index : COUNT_AFTER + index;
  end

  // PCLK COPY
  // The register file's copy of the configuration, loaded on commit as the APB registers load it.
  always @(posedge pclk)
    if (!pclk_reset_n) begin
      saved_inject_enable <= 1'b0;
      saved_fault_map <= '0;
      saved_segment_base <= '0;
      saved_ring_last_id <= 6'd63;
      saved_map_loaded <= 1'b0;
      saved_relearn <= 1'b0;
    end else if (commit) begin
      saved_inject_enable <= commit_inject_enable;
      saved_fault_map <= commit_fault_map;
      saved_segment_base <= commit_segment_base;
      saved_ring_last_id <= commit_ring_last_id;
      saved_map_loaded <= commit_map_loaded;
      saved_relearn <= commit_relearn;
    end

  // REPORTING
  int errors = 0;
  int violations = 0;

  function automatic void fail(input string text);
    $display("ERROR %0.3f ns: %s", $realtime, text);
    errors++;
  endfunction

  // RESPONSE STABILITY
  // The pclk side may sample the response words at any pclk edge from the clk side's answer to
  // the fall of its request, so they must not change in between, whatever resets the clk side
  // meanwhile. The check samples just after every edge of either clock.
  logic        answered = 1'b0;
  logic [31:0] held_response;
  logic        held_refused;
  realtime     answered_at;

  always @(posedge clk or posedge pclk) begin
    #(0.001);
    if (answered && (u_config_sync.response !== held_response || u_config_sync.response_refused !== held_refused)) begin
      violations++;
      fail($sformatf("response %h refused %0d changed to %h refused %0d while request is high, %0.3f ns after the answer",
                     held_response, held_refused, u_config_sync.response, u_config_sync.response_refused,
                     $realtime - answered_at));
      held_response = u_config_sync.response;
      held_refused = u_config_sync.response_refused;
    end
    if (u_config_sync.request !== 1'b1)
      answered = 1'b0;
    else if (!answered && u_config_sync.acknowledge === 1'b1) begin
      answered = 1'b1;
      answered_at = $realtime;
      held_response = u_config_sync.response;
      held_refused = u_config_sync.response_refused;
    end
  end

  // JOBS
  typedef struct packed {
    logic                       inject_enable;
    logic [FAULT_MAP_WIDTH-1:0] fault_map;
    logic [ID_WIDTH-1:0]        segment_base;
    logic [ID_WIDTH-1:0]        ring_last_id;
    logic                       map_loaded;
  } config_t;

  localparam config_t RESET_CONFIG = '{1'b0, '0, '0, 6'd63, 1'b0};

  function automatic config_t pclk_copy();
    return '{saved_inject_enable, saved_fault_map, saved_segment_base, saved_ring_last_id, saved_map_loaded};
  endfunction

  function automatic config_t clk_copy();
    return '{inject_enable, fault_map, segment_base, ring_last_id, map_loaded};
  endfunction

  function automatic string show(input config_t value);
    return $sformatf("inject %0d map %h base %0d last %0d loaded %0d", value.inject_enable, value.fault_map,
                     value.segment_base, value.ring_last_id, value.map_loaded);
  endfunction

  // One job as the register file starts it: request fields set while job_ready is 1, job_start
  // for one pclk cycle, then the result at job_done.
  task automatic run_job(input logic write, input logic guarded, input int counter, input config_t value,
                         output logic error, output logic [31:0] data, output logic done);
    int waited = 0;
    done = 1'b0;
    error = 1'b0;
    data = '0;
    @(negedge pclk);
    while (!(job_ready === 1'b1 && access_open === 1'b1)) begin
      if (++waited > JOB_TIMEOUT) begin
        fail("job_ready stays low");
        return;
      end
      @(negedge pclk);
    end
    job_write = write;
    job_guarded = guarded;
    job_counter = 6'(counter);
    job_inject_enable = value.inject_enable;
    job_fault_map = value.fault_map;
    job_segment_base = value.segment_base;
    job_ring_last_id = value.ring_last_id;
    job_map_loaded = value.map_loaded || guarded;
    job_relearn = guarded;
    job_start = 1'b1;
    @(negedge pclk);
    job_start = 1'b0;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (job_done === 1'b1) begin
        error = job_error;
        data = job_data;
        done = 1'b1;
        return;
      end
      if (!pclk_reset_n || ++waited > JOB_TIMEOUT)
        return;
    end
  endtask

  // Both sides out of reset, the clk side fetched and no job running.
  task automatic wait_settled();
    int waited = 0;
    do begin
      @(negedge pclk);
      if (++waited > JOB_TIMEOUT) begin
        fail("the crossing does not settle after a reset");
        return;
      end
    end while (!(job_ready === 1'b1 && access_open === 1'b1 && clk_side_ready === 1'b1));
    repeat (4) @(negedge pclk);
  endtask

  // rst_n falls offset_ps after the clk side answers the next request and stays low width_ps.
  task automatic cut_after_answer(input int offset_ps, input int width_ps);
    fork
      begin
        @(posedge u_config_sync.acknowledge);
        #(offset_ps * 1ps);
        rst_n = 1'b0;
        before_cut = 1'b0;
        #(width_ps * 1ps);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic check_agreement(input string where);
    if (pclk_copy() != clk_copy())
      fail($sformatf("%s: pclk copy %s, clk side %s", where, show(pclk_copy()), show(clk_copy())));
  endtask

  config_t in_use;
  int      outcome_counts [3][2];     // read, write, fetch; first and second outcome

  // COUNTER READ MET BY A CLK RESET
  // PSLVERR, or OKAY with the count taken before the reset.
  task automatic cut_read(input int offset_ps, input int width_ps);
    logic error;
    logic [31:0] data;
    logic done;
    wait_settled();
    before_cut = 1'b1;
    repeat (8) @(posedge clk);
    cut_after_answer(offset_ps, width_ps);
    run_job(1'b0, 1'b0, 7, in_use, error, data, done);
    if (!done)
      fail($sformatf("COUNTER read cut %0d ps after the answer for %0d ps never completed", offset_ps, width_ps));
    else if (!error && data !== COUNT_BEFORE + 7)
      fail($sformatf("COUNTER read cut %0d ps after the answer for %0d ps: OKAY with %h, the count before the reset is %h",
                     offset_ps, width_ps, data, COUNT_BEFORE + 7));
    else
      outcome_counts[0][error]++;
    wait_settled();
    check_agreement("after a cut read");
  endtask

  // CONFIGURATION WRITE MET BY A CLK RESET
  // PSLVERR with the old value on both sides, or OKAY with the new value on both.
  task automatic cut_write(input int offset_ps, input int width_ps, input logic guarded);
    logic error;
    logic [31:0] data;
    logic done;
    config_t next;
    config_t expected;
    wait_settled();
    if (guarded && in_use.inject_enable) begin
      next = in_use;
      next.inject_enable = 1'b0;
      run_job(1'b1, 1'b0, 0, next, error, data, done);
      if (!done || error)
        fail("a CONTROL write that clears INJECT_ENABLE was refused");
      wait_settled();
      in_use = pclk_copy();
    end
    next = in_use;
    if (guarded)
      next.segment_base = in_use.segment_base + 6'd1;
    else
      next.inject_enable = !in_use.inject_enable;
    cut_after_answer(offset_ps, width_ps);
    run_job(1'b1, guarded, 0, next, error, data, done);
    if (!done) begin
      fail($sformatf("write cut %0d ps after the answer for %0d ps never completed", offset_ps, width_ps));
      return;
    end
    outcome_counts[1][error]++;
    wait_settled();
    expected = error ? in_use : next;
    expected.map_loaded = 1'b1;
    if (pclk_copy() != expected || clk_copy() != expected)
      fail($sformatf("%s write cut %0d ps after the answer for %0d ps ended with PSLVERR %0d: pclk copy %s, clk side %s, expected %s on both",
                     guarded ? "SEGMENT_BASE" : "CONTROL", offset_ps, width_ps, error, show(pclk_copy()),
                     show(clk_copy()), show(expected)));
    in_use = pclk_copy();
  endtask

  // FETCH AFTER PRESETN MET BY A CLK RESET
  // Both sides end with the reset values or with the values in use, and never disagree.
  task automatic cut_fetch(input int offset_ps, input int width_ps);
    logic error;
    logic [31:0] data;
    logic done;
    wait_settled();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    cut_after_answer(offset_ps, width_ps);
    presetn = 1'b1;
    wait_settled();
    check_agreement($sformatf("fetch cut %0d ps after the answer for %0d ps", offset_ps, width_ps));
    if (pclk_copy() == in_use)
      outcome_counts[2][0]++;
    else if (pclk_copy() == RESET_CONFIG)
      outcome_counts[2][1]++;
    else
      fail($sformatf("fetch cut %0d ps after the answer for %0d ps ended with %s, neither the values in use %s nor the reset values",
                     offset_ps, width_ps, show(pclk_copy()), show(in_use)));
    if (pclk_copy() != in_use) begin
      run_job(1'b1, 1'b1, 0, in_use, error, data, done);
      if (!done || error)
        fail("the configuration cannot be written back after a fetch that ended with the reset values");
      wait_settled();
      in_use = pclk_copy();
    end
  endtask

  // SWEEP
  // The clk side answers within two clk cycles of the request, and the pclk side finishes one to
  // two pclk cycles later, so cuts up to 12 ns after the answer fall inside the handshake. The
  // width moves the clk side's release, and with it any second answer, across the pclk edges.
  initial begin
    int offsets_ps [] = '{200, 1500, 3000, 4500, 6000, 8200, 10000, 12000};
    int widths_ps [] = '{400, 2500, 6000, 9000, 12000, 14000, 15500, 16000, 16300, 16600, 16900, 17200, 17500, 19000,
                         21000};
    logic error;
    logic [31:0] data;
    logic done;

    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    in_use = '{1'b0, 12'h100, 6'd8, 6'd23, 1'b1};
    wait_settled();
    run_job(1'b1, 1'b1, 0, in_use, error, data, done);
    if (!done || error)
      fail("the first configuration write was refused");
    wait_settled();
    in_use = pclk_copy();

    foreach (offsets_ps[offset])
      foreach (widths_ps[width]) begin
        cut_read(offsets_ps[offset], widths_ps[width]);
        cut_write(offsets_ps[offset], widths_ps[width], 1'b0);
        cut_write(offsets_ps[offset], widths_ps[width], 1'b1);
        cut_fetch(offsets_ps[offset], widths_ps[width]);
      end

    $display("COUNTER reads met by rst_n: %0d OKAY with the count before the reset, %0d PSLVERR",
             outcome_counts[0][0], outcome_counts[0][1]);
    $display("configuration writes met by rst_n: %0d OKAY, %0d PSLVERR", outcome_counts[1][0], outcome_counts[1][1]);
    $display("fetches met by rst_n: %0d with the values in use, %0d with the reset values", outcome_counts[2][0],
             outcome_counts[2][1]);
    $display("response changes while the pclk side could sample them: %0d", violations);
    if (errors == 0)
      $display("CONFIG SYNC PASS");
    else begin
      $display("CONFIG SYNC FAIL, %0d errors", errors);
      $error("config_sync_tb failed");
    end
    $finish;
  end

  initial begin
    #(2ms);
    fail("watchdog");
    $display("CONFIG SYNC FAIL, watchdog");
    $error("config_sync_tb watchdog");
    $finish;
  end

endmodule
