// Configuration, counter and status transfer between the pclk and clk sides of the segment.
module config_sync
  import fernie_pkg::*;
(
    // PCLK SIDE
    input  logic                                  pclk,
    input  logic                                  pclk_reset_n,
    input  logic                                  saved_inject_enable,
    input  logic [FAULT_MAP_WIDTH-1:0]            saved_fault_map,
    input  logic [ID_WIDTH-1:0]                   saved_segment_base,
    input  logic [ID_WIDTH-1:0]                   saved_ring_last_id,
    input  logic                                  saved_map_loaded,
    input  logic                                  saved_relearn,
    input  logic                                  job_start,
    input  logic                                  job_write,
    input  logic                                  job_guarded,
    input  logic [5:0]                            job_counter,
    input  logic                                  job_inject_enable,
    input  logic [FAULT_MAP_WIDTH-1:0]            job_fault_map,
    input  logic [ID_WIDTH-1:0]                   job_segment_base,
    input  logic [ID_WIDTH-1:0]                   job_ring_last_id,
    input  logic                                  job_map_loaded,
    input  logic                                  job_relearn,
    output logic                                  access_open,      // configuration fetched back after presetn
    output logic                                  job_ready,
    output logic                                  job_done,
    output logic                                  job_error,
    output logic [31:0]                           job_data,
    output logic                                  commit,
    output logic                                  commit_inject_enable,
    output logic [FAULT_MAP_WIDTH-1:0]            commit_fault_map,
    output logic [ID_WIDTH-1:0]                   commit_segment_base,
    output logic [ID_WIDTH-1:0]                   commit_ring_last_id,
    output logic                                  commit_map_loaded,
    output logic                                  commit_relearn,
    output logic                                  clk_side_running,
    output logic                                  clk_side_ready,
    output logic                                  status_idle,
    output logic                                  status_routes_stable,
    output logic                                  status_map_loaded,
    output logic                                  status_inject_enabled,

    // CLK SIDE
    input  logic                                  clk,
    input  logic                                  clk_reset_n,
    input  logic                                  clk_running,
    input  logic                                  idle,
    input  logic                                  routes_stable,
    input  logic [TILE_COUNT*COUNTERS_PER_TILE-1:0][31:0] counters,
    output logic                                  inject_enable,
    output logic [FAULT_MAP_WIDTH-1:0]            fault_map,
    output logic [ID_WIDTH-1:0]                   segment_base,
    output logic [ID_WIDTH-1:0]                   ring_last_id,
    output logic                                  map_loaded,
    output logic                                  relearn
);

  // Configuration word: relearn, map_loaded, ring_last_id, segment_base, fault_map, inject_enable.
  localparam int CONFIG_WIDTH = 3 + FAULT_MAP_WIDTH + 2 * ID_WIDTH;
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {1'b0, 1'b0, 6'd63, 6'd0, 12'd0, 1'b0};

  localparam logic [2:0] OP_FETCH = 3'd0;
  localparam logic [2:0] OP_COUNTER = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_WRITE_GUARDED = 3'd3;
  localparam logic [2:0] OP_REFRESH = 3'd4;

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    BUSY,
    RELEASE
  } pclk_state_t;

  // PCLK SIDE STATE
  pclk_state_t             state;
  logic [1:0]              settle_count;
  logic                    settled;
  logic                    request;
  logic [2:0]              request_op;
  logic [CONFIG_WIDTH-1:0] request_config;
  logic [5:0]              request_counter;
  logic                    acknowledge_sync;
  logic                    start_fetch;
  logic                    skip_fetch;
  logic                    start_refresh;
  logic                    finish;
  logic                    abort;
  logic                    apb_op;
  logic                    write_op;

  // CLK SIDE STATE
  logic                    request_sync;
  logic                    acknowledge;
  logic                    ready;
  logic [CONFIG_WIDTH-1:0] clk_config;
  logic                    idle_held;
  logic                    routes_stable_held;
  logic [31:0]             response;
  logic                    response_refused;
  logic                    take;
  logic                    accept_write;
  logic [63:0][31:0]       counter_table;     // padded to the index range

  // CLK TO PCLK SYNCHRONIZERS
  sync_cell u_acknowledge_sync (
      .clk     (pclk),
      .reset_n (pclk_reset_n),
      .data_in (acknowledge),
      .data_out(acknowledge_sync)
  );

  sync_cell u_clk_ready_sync (
      .clk     (pclk),
      .reset_n (pclk_reset_n),
      .data_in (ready),
      .data_out(clk_side_ready)
  );

  sync_cell u_clk_running_sync (
      .clk     (pclk),
      .reset_n (pclk_reset_n),
      .data_in (clk_running),
      .data_out(clk_side_running)
  );

  sync_cell u_idle_sync (
      .clk     (pclk),
      .reset_n (pclk_reset_n),
      .data_in (idle_held),
      .data_out(status_idle)
  );

  sync_cell u_routes_stable_sync (
      .clk     (pclk),
      .reset_n (pclk_reset_n),
      .data_in (routes_stable_held),
      .data_out(status_routes_stable)
  );

  sync_cell u_map_loaded_sync (
      .clk     (pclk),
      .reset_n (pclk_reset_n),
      .data_in (map_loaded),
      .data_out(status_map_loaded)
  );

  sync_cell u_inject_enabled_sync (
      .clk     (pclk),
      .reset_n (pclk_reset_n),
      .data_in (inject_enable),
      .data_out(status_inject_enabled)
  );

  // PCLK SIDE SEQUENCE
  // The synchronizers read low for two cycles after presetn, so no decision is taken
  // before settle_count has run out.
  assign settled = settle_count == 2'd3;
  assign start_fetch = state == SETTLE && settled && clk_side_ready && !acknowledge_sync;
  assign skip_fetch = state == SETTLE && settled && !clk_side_ready;
  assign start_refresh = state == IDLE && !acknowledge_sync && !clk_side_ready && clk_side_running;
  assign job_ready = state == IDLE && !acknowledge_sync && clk_side_ready;
  assign apb_op = request_op == OP_COUNTER || request_op == OP_WRITE || request_op == OP_WRITE_GUARDED;
  assign write_op = request_op == OP_WRITE || request_op == OP_WRITE_GUARDED;
  assign finish = state == BUSY && acknowledge_sync;

  // A refresh is never abandoned, because the clk side answers it as soon as it leaves reset.
  assign abort = state == BUSY && !acknowledge_sync && !clk_side_ready && request_op != OP_REFRESH;

  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      state <= SETTLE;
      settle_count <= '0;
      request <= 1'b0;
      access_open <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
      case (state)
        SETTLE: begin
          if (start_fetch) begin
            request <= 1'b1;
            state <= BUSY;
          end else if (skip_fetch) begin
            access_open <= 1'b1;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start_refresh || job_start) begin
            request <= 1'b1;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (finish || abort) begin
            request <= 1'b0;
            state <= RELEASE;
            if (request_op == OP_FETCH) begin
              access_open <= 1'b1;
            end
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST CONTENTS
  // Loaded only while request is low and held until the next request. They are not
  // reset, so a clk side that saw request high just before presetn still reads the
  // operation that was asked for.
  always_ff @(posedge pclk) begin
    if (start_fetch) begin
      request_op <= OP_FETCH;
    end else if (start_refresh) begin
      request_op <= OP_REFRESH;
      request_config <= {saved_relearn, saved_map_loaded, saved_ring_last_id, saved_segment_base, saved_fault_map, saved_inject_enable};
    end else if (job_start) begin
      request_op <= !job_write ? OP_COUNTER : job_guarded ? OP_WRITE_GUARDED : OP_WRITE;
      request_config <= {job_relearn, job_map_loaded, job_ring_last_id, job_segment_base, job_fault_map, job_inject_enable};
      request_counter <= job_counter;
    end
  end

  // RESULTS
  assign job_done = (finish || abort) && apb_op;
  assign job_error = abort || response_refused;
  assign job_data = response;
  assign commit = finish && !response_refused && (request_op == OP_FETCH || write_op);
  assign {commit_relearn, commit_map_loaded, commit_ring_last_id, commit_segment_base, commit_fault_map, commit_inject_enable} =
      request_op == OP_FETCH ? response[CONFIG_WIDTH-1:0] : request_config;

  // PCLK TO CLK SYNCHRONIZER
  sync_cell u_request_sync (
      .clk     (clk),
      .reset_n (clk_reset_n),
      .data_in (request),
      .data_out(request_sync)
  );

  // CLK SIDE
  // After its own reset the clk side refuses every operation but a refresh, so a request
  // that was raised before the reset can never load a configuration that pclk does not hold.
  // It also takes no request but a refresh until it has seen request low, because the pclk
  // side may still be finishing a request answered before the reset and sampling the
  // response. A refresh is never abandoned by the pclk side, so it is taken at once. The
  // request synchronizer reads low for two cycles after the reset, so they do not count.
  logic [1:0] clk_settle_count;
  logic       request_seen_low;

  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      clk_settle_count <= '0;
      request_seen_low <= 1'b0;
    end else if (clk_settle_count != 2'd3) begin
      clk_settle_count <= clk_settle_count + 2'd1;
    end else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  assign counter_table = {{(64 - TILE_COUNT * COUNTERS_PER_TILE) {32'd0}}, counters};
  assign take = request_sync && !acknowledge && (request_seen_low || request_op == OP_REFRESH);
  assign accept_write = ready && (request_op == OP_WRITE || (request_op == OP_WRITE_GUARDED && !clk_config[0] && idle_held));

  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      acknowledge <= 1'b0;
      ready <= 1'b0;
      clk_config <= CONFIG_RESET;
      idle_held <= 1'b1;
      routes_stable_held <= 1'b0;
    end else begin
      idle_held <= idle;
      routes_stable_held <= routes_stable;
      if (take) begin
        acknowledge <= 1'b1;
        if (request_op == OP_REFRESH) begin
          clk_config <= request_config;
          ready <= 1'b1;
        end else if (accept_write) begin
          clk_config <= request_config;
        end
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Response and refusal are read by pclk only while acknowledge is high, so they need no reset.
  always_ff @(posedge clk) begin
    if (take) begin
      if (request_op == OP_COUNTER) begin
        response <= counter_table[request_counter];
      end else begin
        response <= {{(32 - CONFIG_WIDTH) {1'b0}}, clk_config};
      end
      if (request_op == OP_REFRESH) begin
        response_refused <= 1'b0;
      end else if (write_op) begin
        response_refused <= !accept_write;
      end else begin
        response_refused <= !ready;
      end
    end
  end

  assign {relearn, map_loaded, ring_last_id, segment_base, fault_map, inject_enable} = clk_config;

endmodule
