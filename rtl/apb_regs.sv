// APB4 register file of the segment on pclk.
module apb_regs
  import fernie_pkg::*;
(
    input  logic                       pclk,
    input  logic                       rst_n,

    // APB
    input  logic [11:0]                paddr,
    input  logic                       psel,
    input  logic                       penable,
    input  logic                       pwrite,
    input  logic [31:0]                pwdata,
    input  logic [3:0]                 pstrb,
    output logic [31:0]                prdata,
    output logic                       pready,
    output logic                       pslverr,

    // PCLK COPY OF THE CONFIGURATION
    output logic                       inject_enable,
    output logic [FAULT_MAP_WIDTH-1:0] fault_map,
    output logic [ID_WIDTH-1:0]        segment_base,
    output logic [ID_WIDTH-1:0]        ring_last_id,
    output logic                       map_loaded,
    output logic                       relearn,          // tables follow advertisements until injection is enabled
    input  logic                       commit,
    input  logic                       commit_inject_enable,
    input  logic [FAULT_MAP_WIDTH-1:0] commit_fault_map,
    input  logic [ID_WIDTH-1:0]        commit_segment_base,
    input  logic [ID_WIDTH-1:0]        commit_ring_last_id,
    input  logic                       commit_map_loaded,
    input  logic                       commit_relearn,

    // CLK SIDE JOBS
    input  logic                       access_open,
    input  logic                       clk_side_running,
    input  logic                       job_ready,
    output logic                       job_start,
    output logic                       job_write,
    output logic                       job_guarded,
    output logic [5:0]                 job_counter,
    output logic                       job_inject_enable,
    output logic [FAULT_MAP_WIDTH-1:0] job_fault_map,
    output logic [ID_WIDTH-1:0]        job_segment_base,
    output logic [ID_WIDTH-1:0]        job_ring_last_id,
    output logic                       job_map_loaded,
    output logic                       job_relearn,
    input  logic                       job_done,
    input  logic                       job_error,
    input  logic [31:0]                job_data,

    // STATUS
    input  logic                       status_idle,
    input  logic                       status_routes_stable,
    input  logic                       status_clk_ready,
    input  logic                       status_map_loaded,
    input  logic                       status_inject_enabled
);

  localparam logic [31:0] ID_VALUE = 32'h4652_0001;

  // WORD ADDRESSES
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_FAULT_MAP = 10'h002;
  localparam logic [9:0] WORD_SEGMENT_BASE = 10'h003;
  localparam logic [9:0] WORD_RING_LAST_ID = 10'h004;
  localparam logic [9:0] WORD_STATUS = 10'h005;
  localparam logic [5:0] COUNTER_COUNT = 6'(TILE_COUNT * COUNTERS_PER_TILE);

  logic [9:0]  word;
  logic        counter_hit;
  logic        register_hit;
  logic        writable_hit;
  logic        mapped;
  logic        needs_clk;
  logic        access;
  logic        respond_now;
  logic        waiting;           // a clk side job holds the current access
  logic [31:0] read_value;

  // DECODE
  assign word = paddr[11:2];
  assign counter_hit = paddr[11:8] == 4'h1 && paddr[7:2] < COUNTER_COUNT;
  assign register_hit = word <= WORD_STATUS;
  assign writable_hit = word >= WORD_CONTROL && word <= WORD_RING_LAST_ID;
  assign mapped = paddr[1:0] == 2'b00 && (register_hit || counter_hit);
  assign needs_clk = pwrite ? writable_hit : counter_hit;

  // ACCESS
  // Every access takes at least one wait state, because pready and prdata come from flops.
  assign access = psel && penable && !pready && !waiting && access_open;
  assign respond_now = access && (!mapped || !needs_clk || !clk_side_running);
  assign job_start = access && mapped && needs_clk && clk_side_running && job_ready;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      waiting <= 1'b0;
    end else begin
      pready <= respond_now || job_done;
      pslverr <= (respond_now && (!mapped || needs_clk)) || (job_done && job_error);
      if (respond_now && mapped && !pwrite) begin
        prdata <= read_value;
      end else if (job_done && !job_error && !pwrite) begin
        prdata <= job_data;
      end else begin
        prdata <= '0;
      end
      if (job_start) begin
        waiting <= 1'b1;
      end else if (job_done) begin
        waiting <= 1'b0;
      end
    end
  end

  // WRITE DATA MERGED UNDER THE STROBES
  assign job_write = pwrite;
  assign job_guarded = word == WORD_FAULT_MAP || word == WORD_SEGMENT_BASE || word == WORD_RING_LAST_ID;
  assign job_counter = paddr[7:2];
  assign job_inject_enable = word == WORD_CONTROL && pstrb[0] ? pwdata[0] : inject_enable;
  assign job_fault_map[7:0] = word == WORD_FAULT_MAP && pstrb[0] ? pwdata[7:0] : fault_map[7:0];
  assign job_fault_map[11:8] = word == WORD_FAULT_MAP && pstrb[1] ? pwdata[11:8] : fault_map[11:8];
  assign job_segment_base = word == WORD_SEGMENT_BASE && pstrb[0] ? pwdata[5:0] : segment_base;
  assign job_ring_last_id = word == WORD_RING_LAST_ID && pstrb[0] ? pwdata[5:0] : ring_last_id;
  assign job_map_loaded = map_loaded || word == WORD_FAULT_MAP;

  // An accepted FAULT_MAP, SEGMENT_BASE or RING_LAST_ID write lets the tables relearn, even
  // when it changes no value, and the next CONTROL write freezes them again. Other segments'
  // tables must follow a fault-map change too, so the change is written in every segment,
  // and every segment is frozen before any is enabled.
  assign job_relearn = job_guarded || (relearn && !(word == WORD_CONTROL && pstrb[0]));

  // PCLK COPY
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      inject_enable <= 1'b0;
      fault_map <= '0;
      segment_base <= '0;
      ring_last_id <= 6'd63;
      map_loaded <= 1'b0;
      relearn <= 1'b0;
    end else if (commit) begin
      inject_enable <= commit_inject_enable;
      fault_map <= commit_fault_map;
      segment_base <= commit_segment_base;
      ring_last_id <= commit_ring_last_id;
      map_loaded <= commit_map_loaded;
      relearn <= commit_relearn;
    end
  end

  // READ DATA
  always_comb begin
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = {31'd0, inject_enable};
      WORD_FAULT_MAP: read_value = {20'd0, fault_map};
      WORD_SEGMENT_BASE: read_value = {26'd0, segment_base};
      WORD_RING_LAST_ID: read_value = {26'd0, ring_last_id};
      WORD_STATUS: read_value = {27'd0, status_inject_enabled, status_map_loaded, !status_clk_ready, status_routes_stable, status_idle};
      default: read_value = '0;
    endcase
  end

endmodule
