// One segment of the bypass ring: eight router tiles, express retiming, APB registers and counters.
module fernie_rtr
  import fernie_pkg::*;
(
    // CLOCKS, RESETS AND TEST
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          pclk,
    input  logic                          presetn,
    input  logic                          scan_clk,
    input  logic                          scan_mode,
    input  logic                          scan_en,
    input  logic [SCAN_CHAINS-1:0]        scan_in,
    output logic [SCAN_CHAINS-1:0]        scan_out,

    // APB
    input  logic [11:0]                   apb_paddr,
    input  logic                          apb_psel,
    input  logic                          apb_penable,
    input  logic                          apb_pwrite,
    input  logic [31:0]                   apb_pwdata,
    input  logic [3:0]                    apb_pstrb,
    input  logic [2:0]                    apb_pprot,
    output logic [31:0]                   apb_prdata,
    output logic                          apb_pready,
    output logic                          apb_pslverr,

    // WEST RING: ring link to router -1
    output logic                          west_ring_out_valid,
    output logic                          west_ring_out_vc,
    output logic [DATA_WIDTH-1:0]         west_ring_out_data,
    output logic [SIDE_WIDTH-1:0]         west_ring_out_side,
    output logic [ADV_WIDTH-1:0]          west_ring_out_adv,
    output logic                          west_ring_out_alive,
    input  logic [VC_COUNT-1:0]           west_ring_out_credit,
    input  logic                          west_ring_out_receiver_alive,
    input  logic                          west_ring_in_valid,
    input  logic                          west_ring_in_vc,
    input  logic [DATA_WIDTH-1:0]         west_ring_in_data,
    input  logic [SIDE_WIDTH-1:0]         west_ring_in_side,
    input  logic [ADV_WIDTH-1:0]          west_ring_in_adv,
    input  logic                          west_ring_in_alive,
    output logic [VC_COUNT-1:0]           west_ring_in_credit,
    output logic                          west_ring_in_receiver_alive,

    // WEST EXPRESS0: express link between tile 0 and router -2
    output logic                          west_express0_out_valid,
    output logic                          west_express0_out_vc,
    output logic [DATA_WIDTH-1:0]         west_express0_out_data,
    output logic [SIDE_WIDTH-1:0]         west_express0_out_side,
    output logic [ADV_WIDTH-1:0]          west_express0_out_adv,
    output logic                          west_express0_out_alive,
    input  logic [VC_COUNT-1:0]           west_express0_out_credit,
    input  logic                          west_express0_out_receiver_alive,
    input  logic                          west_express0_in_valid,
    input  logic                          west_express0_in_vc,
    input  logic [DATA_WIDTH-1:0]         west_express0_in_data,
    input  logic [SIDE_WIDTH-1:0]         west_express0_in_side,
    input  logic [ADV_WIDTH-1:0]          west_express0_in_adv,
    input  logic                          west_express0_in_alive,
    output logic [VC_COUNT-1:0]           west_express0_in_credit,
    output logic                          west_express0_in_receiver_alive,

    // WEST EXPRESS1: express link between tile 1 and router -1, retimed over tile 0
    output logic                          west_express1_out_valid,
    output logic                          west_express1_out_vc,
    output logic [DATA_WIDTH-1:0]         west_express1_out_data,
    output logic [SIDE_WIDTH-1:0]         west_express1_out_side,
    output logic [ADV_WIDTH-1:0]          west_express1_out_adv,
    output logic                          west_express1_out_alive,
    input  logic [VC_COUNT-1:0]           west_express1_out_credit,
    input  logic                          west_express1_out_receiver_alive,
    input  logic                          west_express1_in_valid,
    input  logic                          west_express1_in_vc,
    input  logic [DATA_WIDTH-1:0]         west_express1_in_data,
    input  logic [SIDE_WIDTH-1:0]         west_express1_in_side,
    input  logic [ADV_WIDTH-1:0]          west_express1_in_adv,
    input  logic                          west_express1_in_alive,
    output logic [VC_COUNT-1:0]           west_express1_in_credit,
    output logic                          west_express1_in_receiver_alive,

    // EAST RING: ring link to router +8
    output logic                          east_ring_out_valid,
    output logic                          east_ring_out_vc,
    output logic [DATA_WIDTH-1:0]         east_ring_out_data,
    output logic [SIDE_WIDTH-1:0]         east_ring_out_side,
    output logic [ADV_WIDTH-1:0]          east_ring_out_adv,
    output logic                          east_ring_out_alive,
    input  logic [VC_COUNT-1:0]           east_ring_out_credit,
    input  logic                          east_ring_out_receiver_alive,
    input  logic                          east_ring_in_valid,
    input  logic                          east_ring_in_vc,
    input  logic [DATA_WIDTH-1:0]         east_ring_in_data,
    input  logic [SIDE_WIDTH-1:0]         east_ring_in_side,
    input  logic [ADV_WIDTH-1:0]          east_ring_in_adv,
    input  logic                          east_ring_in_alive,
    output logic [VC_COUNT-1:0]           east_ring_in_credit,
    output logic                          east_ring_in_receiver_alive,

    // EAST EXPRESS6: express link between tile 6 and router +8, retimed over tile 7
    output logic                          east_express6_out_valid,
    output logic                          east_express6_out_vc,
    output logic [DATA_WIDTH-1:0]         east_express6_out_data,
    output logic [SIDE_WIDTH-1:0]         east_express6_out_side,
    output logic [ADV_WIDTH-1:0]          east_express6_out_adv,
    output logic                          east_express6_out_alive,
    input  logic [VC_COUNT-1:0]           east_express6_out_credit,
    input  logic                          east_express6_out_receiver_alive,
    input  logic                          east_express6_in_valid,
    input  logic                          east_express6_in_vc,
    input  logic [DATA_WIDTH-1:0]         east_express6_in_data,
    input  logic [SIDE_WIDTH-1:0]         east_express6_in_side,
    input  logic [ADV_WIDTH-1:0]          east_express6_in_adv,
    input  logic                          east_express6_in_alive,
    output logic [VC_COUNT-1:0]           east_express6_in_credit,
    output logic                          east_express6_in_receiver_alive,

    // EAST EXPRESS7: express link between tile 7 and router +9
    output logic                          east_express7_out_valid,
    output logic                          east_express7_out_vc,
    output logic [DATA_WIDTH-1:0]         east_express7_out_data,
    output logic [SIDE_WIDTH-1:0]         east_express7_out_side,
    output logic [ADV_WIDTH-1:0]          east_express7_out_adv,
    output logic                          east_express7_out_alive,
    input  logic [VC_COUNT-1:0]           east_express7_out_credit,
    input  logic                          east_express7_out_receiver_alive,
    input  logic                          east_express7_in_valid,
    input  logic                          east_express7_in_vc,
    input  logic [DATA_WIDTH-1:0]         east_express7_in_data,
    input  logic [SIDE_WIDTH-1:0]         east_express7_in_side,
    input  logic [ADV_WIDTH-1:0]          east_express7_in_adv,
    input  logic                          east_express7_in_alive,
    output logic [VC_COUNT-1:0]           east_express7_in_credit,
    output logic                          east_express7_in_receiver_alive,

    // SEGMENT WAIT: distances 1 to 7, 0 for none
    output logic [2:0]                    east_wait_out,
    input  logic [2:0]                    east_wait_in,
    output logic [2:0]                    west_wait_out,
    input  logic [2:0]                    west_wait_in,

    // LOCAL PORT 0
    input  logic                          local0_in_valid,
    output logic                          local0_in_ready,
    input  logic [DATA_WIDTH-1:0]         local0_in_data,
    input  logic [SIDE_WIDTH-1:0]         local0_in_side,
    output logic                          local0_out_valid,
    input  logic                          local0_out_ready,
    output logic [DATA_WIDTH-1:0]         local0_out_data,
    output logic [SIDE_WIDTH-1:0]         local0_out_side,

    // LOCAL PORT 1
    input  logic                          local1_in_valid,
    output logic                          local1_in_ready,
    input  logic [DATA_WIDTH-1:0]         local1_in_data,
    input  logic [SIDE_WIDTH-1:0]         local1_in_side,
    output logic                          local1_out_valid,
    input  logic                          local1_out_ready,
    output logic [DATA_WIDTH-1:0]         local1_out_data,
    output logic [SIDE_WIDTH-1:0]         local1_out_side,

    // LOCAL PORT 2
    input  logic                          local2_in_valid,
    output logic                          local2_in_ready,
    input  logic [DATA_WIDTH-1:0]         local2_in_data,
    input  logic [SIDE_WIDTH-1:0]         local2_in_side,
    output logic                          local2_out_valid,
    input  logic                          local2_out_ready,
    output logic [DATA_WIDTH-1:0]         local2_out_data,
    output logic [SIDE_WIDTH-1:0]         local2_out_side,

    // LOCAL PORT 3
    input  logic                          local3_in_valid,
    output logic                          local3_in_ready,
    input  logic [DATA_WIDTH-1:0]         local3_in_data,
    input  logic [SIDE_WIDTH-1:0]         local3_in_side,
    output logic                          local3_out_valid,
    input  logic                          local3_out_ready,
    output logic [DATA_WIDTH-1:0]         local3_out_data,
    output logic [SIDE_WIDTH-1:0]         local3_out_side,

    // LOCAL PORT 4
    input  logic                          local4_in_valid,
    output logic                          local4_in_ready,
    input  logic [DATA_WIDTH-1:0]         local4_in_data,
    input  logic [SIDE_WIDTH-1:0]         local4_in_side,
    output logic                          local4_out_valid,
    input  logic                          local4_out_ready,
    output logic [DATA_WIDTH-1:0]         local4_out_data,
    output logic [SIDE_WIDTH-1:0]         local4_out_side,

    // LOCAL PORT 5
    input  logic                          local5_in_valid,
    output logic                          local5_in_ready,
    input  logic [DATA_WIDTH-1:0]         local5_in_data,
    input  logic [SIDE_WIDTH-1:0]         local5_in_side,
    output logic                          local5_out_valid,
    input  logic                          local5_out_ready,
    output logic [DATA_WIDTH-1:0]         local5_out_data,
    output logic [SIDE_WIDTH-1:0]         local5_out_side,

    // LOCAL PORT 6
    input  logic                          local6_in_valid,
    output logic                          local6_in_ready,
    input  logic [DATA_WIDTH-1:0]         local6_in_data,
    input  logic [SIDE_WIDTH-1:0]         local6_in_side,
    output logic                          local6_out_valid,
    input  logic                          local6_out_ready,
    output logic [DATA_WIDTH-1:0]         local6_out_data,
    output logic [SIDE_WIDTH-1:0]         local6_out_side,

    // LOCAL PORT 7
    input  logic                          local7_in_valid,
    output logic                          local7_in_ready,
    input  logic [DATA_WIDTH-1:0]         local7_in_data,
    input  logic [SIDE_WIDTH-1:0]         local7_in_side,
    output logic                          local7_out_valid,
    input  logic                          local7_out_ready,
    output logic [DATA_WIDTH-1:0]         local7_out_data,
    output logic [SIDE_WIDTH-1:0]         local7_out_side
);

  typedef struct packed {
    logic                  valid;
    logic                  vc;
    logic [DATA_WIDTH-1:0] data;
    logic [SIDE_WIDTH-1:0] side;
    logic [ADV_WIDTH-1:0]  adv;
    logic                  alive;
  } forward_t;

  typedef struct packed {
    logic [VC_COUNT-1:0] credit;
    logic                receiver_alive;
  } reverse_t;

  // CLOCKS AND RESETS
  logic                   clk_core;
  logic                   pclk_core;
  logic                   clk_reset_n;
  logic                   clk_running;
  logic                   pclk_reset_n;
  logic [TILE_COUNT-1:0]  tile_reset_n;

  // PCLK COPY OF THE CONFIGURATION
  logic                       saved_inject_enable;
  logic [FAULT_MAP_WIDTH-1:0] saved_fault_map;
  logic [ID_WIDTH-1:0]        saved_segment_base;
  logic [ID_WIDTH-1:0]        saved_ring_last_id;
  logic                       saved_map_loaded;
  logic                       saved_relearn;

  // CLK SIDE JOBS
  logic                       access_open;
  logic                       clk_side_running;
  logic                       clk_side_ready;
  logic                       job_ready;
  logic                       job_start;
  logic                       job_write;
  logic                       job_guarded;
  logic [5:0]                 job_counter;
  logic                       job_inject_enable;
  logic [FAULT_MAP_WIDTH-1:0] job_fault_map;
  logic [ID_WIDTH-1:0]        job_segment_base;
  logic [ID_WIDTH-1:0]        job_ring_last_id;
  logic                       job_map_loaded;
  logic                       job_relearn;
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
  logic                       status_idle;
  logic                       status_routes_stable;
  logic                       status_map_loaded;
  logic                       status_inject_enabled;

  // CLK SIDE CONFIGURATION AND STATUS
  logic                                          inject_enable;
  logic [FAULT_MAP_WIDTH-1:0]                    fault_map;
  logic [ID_WIDTH-1:0]                           segment_base;
  logic [ID_WIDTH-1:0]                           ring_last_id;
  logic                                          map_loaded;
  logic                                          relearn;
  logic [FAULT_MAP_WIDTH-1:0]                    position_dead;     // routers -2 to +9 in ring order
  logic [TILE_COUNT-1:0][LINK_COUNT-1:0]         dead_mask;
  logic [TILE_COUNT-1:0]                         tile_idle;
  logic [TILE_COUNT-1:0]                         tile_routes_stable;
  logic [TILE_COUNT-1:0]                         stage_idle;
  logic [TILE_COUNT-1:0]                         slice_idle;         // registered under each tile
  logic [TILE_COUNT-1:0]                         slice_routes_stable;
  logic [ID_WIDTH-1:0]                           tile_segment_base [TILE_COUNT];
  logic [ID_WIDTH-1:0]                           tile_ring_last_id [TILE_COUNT];
  logic [LINK_COUNT-1:0]                         tile_dead_mask [TILE_COUNT];
  logic [TILE_COUNT-1:0]                         slice_relearn;
  logic [TILE_COUNT-1:0]                         slice_inject_enable;
  logic                                          segment_idle;
  logic                                          segment_routes_stable;
  logic [TILE_COUNT-1:0][LINK_COUNT-1:0]         link_in_alive;
  logic [TILE_COUNT-1:0][LINK_COUNT-1:0]         slice_alive;
  logic [TILE_COUNT-1:0][LINK_COUNT-1:0]         slice_counted;     // not masked dead, tile not held
  logic [TILE_COUNT-1:0][LINK_COUNT-1:0]         links_up;
  logic [TILE_COUNT-1:0][LINK_COUNT-1:0]         links_up_before;
  logic [2:0]                                    east_counted;
  logic [2:0]                                    east_alive;
  logic [2:0]                                    west_counted;
  logic [2:0]                                    west_alive;
  logic                                          edge_down;         // every counted link of one edge down
  logic [$clog2(STABLE_CYCLES+1)-1:0]            settle_count;      // cycles since a link last came up
  logic                                          links_settled;
  logic                                          link_rise;
  logic                                          links_wait;        // tables kept unfrozen, injection off
  logic [2:0]                                    east_wait_heard;   // port registers of the wait inputs
  logic [2:0]                                    west_wait_heard;
  logic [2:0]                                    east_wait_middle;  // their copies in the middle of the strip
  logic [2:0]                                    west_wait_middle;
  logic                                          wait_copy;
  logic                                          wait_down;         // waiting with an edge down
  logic [2:0]                                    east_wait_step;
  logic [2:0]                                    west_wait_step;
  logic [2:0]                                    east_wait_next;
  logic [2:0]                                    west_wait_next;
  logic                                          wait_heard;
  logic                                          routes_ready;
  logic                                          tile_relearn;
  logic                                          tile_inject_enable;
  logic [PORT_COUNT-1:0]                         event_flit [TILE_COUNT];
  logic [TILE_COUNT-1:0]                         event_drop;
  logic [TILE_COUNT*COUNTERS_PER_TILE-1:0][31:0] counters;

  // TILE LINK BUNDLES
  forward_t ring_east_out_forward [TILE_COUNT];
  reverse_t ring_east_out_reverse [TILE_COUNT];
  forward_t ring_east_in_forward [TILE_COUNT];
  reverse_t ring_east_in_reverse [TILE_COUNT];
  forward_t ring_west_out_forward [TILE_COUNT];
  reverse_t ring_west_out_reverse [TILE_COUNT];
  forward_t ring_west_in_forward [TILE_COUNT];
  reverse_t ring_west_in_reverse [TILE_COUNT];
  forward_t express_east_out_forward [TILE_COUNT];
  reverse_t express_east_out_reverse [TILE_COUNT];
  forward_t express_east_in_forward [TILE_COUNT];
  reverse_t express_east_in_reverse [TILE_COUNT];
  forward_t express_west_out_forward [TILE_COUNT];
  reverse_t express_west_out_reverse [TILE_COUNT];
  forward_t express_west_in_forward [TILE_COUNT];
  reverse_t express_west_in_reverse [TILE_COUNT];

  // CLOCK SELECT
  clock_mux u_clk_mux (
      .clk      (clk),
      .scan_clk (scan_clk),
      .scan_mode(scan_mode),
      .clk_out  (clk_core)
  );

  clock_mux u_pclk_mux (
      .clk      (pclk),
      .scan_clk (scan_clk),
      .scan_mode(scan_mode),
      .clk_out  (pclk_core)
  );

  // RESETS
  reset_control u_reset_control (
      .clk         (clk_core),
      .pclk        (pclk_core),
      .rst_n       (rst_n),
      .presetn     (presetn),
      .scan_mode   (scan_mode),
      .tile_dead   (fault_map[TILE_COUNT-1:0]),
      .map_loaded  (map_loaded),
      .clk_reset_n (clk_reset_n),
      .clk_running (clk_running),
      .pclk_reset_n(pclk_reset_n),
      .tile_reset_n(tile_reset_n)
  );

  // APB REGISTERS
  apb_regs u_apb_regs (
      .pclk                 (pclk_core),
      .rst_n                (pclk_reset_n),
      .paddr                (apb_paddr),
      .psel                 (apb_psel),
      .penable              (apb_penable),
      .pwrite               (apb_pwrite),
      .pwdata               (apb_pwdata),
      .pstrb                (apb_pstrb),
      .prdata               (apb_prdata),
      .pready               (apb_pready),
      .pslverr              (apb_pslverr),
      .inject_enable        (saved_inject_enable),
      .fault_map            (saved_fault_map),
      .segment_base         (saved_segment_base),
      .ring_last_id         (saved_ring_last_id),
      .map_loaded           (saved_map_loaded),
      .relearn              (saved_relearn),
      .commit               (commit),
      .commit_inject_enable (commit_inject_enable),
      .commit_fault_map     (commit_fault_map),
      .commit_segment_base  (commit_segment_base),
      .commit_ring_last_id  (commit_ring_last_id),
      .commit_map_loaded    (commit_map_loaded),
      .commit_relearn       (commit_relearn),
      .access_open          (access_open),
      .clk_side_running     (clk_side_running),
      .job_ready            (job_ready),
      .job_start            (job_start),
      .job_write            (job_write),
      .job_guarded          (job_guarded),
      .job_counter          (job_counter),
      .job_inject_enable    (job_inject_enable),
      .job_fault_map        (job_fault_map),
      .job_segment_base     (job_segment_base),
      .job_ring_last_id     (job_ring_last_id),
      .job_map_loaded       (job_map_loaded),
      .job_relearn          (job_relearn),
      .job_done             (job_done),
      .job_error            (job_error),
      .job_data             (job_data),
      .status_idle          (status_idle),
      .status_routes_stable (status_routes_stable),
      .status_clk_ready     (clk_side_ready),
      .status_map_loaded    (status_map_loaded),
      .status_inject_enabled(status_inject_enabled)
  );

  // CONFIGURATION AND COUNTER TRANSFER
  config_sync u_config_sync (
      .pclk                 (pclk_core),
      .pclk_reset_n         (pclk_reset_n),
      .saved_inject_enable  (saved_inject_enable),
      .saved_fault_map      (saved_fault_map),
      .saved_segment_base   (saved_segment_base),
      .saved_ring_last_id   (saved_ring_last_id),
      .saved_map_loaded     (saved_map_loaded),
      .saved_relearn        (saved_relearn),
      .job_start            (job_start),
      .job_write            (job_write),
      .job_guarded          (job_guarded),
      .job_counter          (job_counter),
      .job_inject_enable    (job_inject_enable),
      .job_fault_map        (job_fault_map),
      .job_segment_base     (job_segment_base),
      .job_ring_last_id     (job_ring_last_id),
      .job_map_loaded       (job_map_loaded),
      .job_relearn          (job_relearn),
      .access_open          (access_open),
      .job_ready            (job_ready),
      .job_done             (job_done),
      .job_error            (job_error),
      .job_data             (job_data),
      .commit               (commit),
      .commit_inject_enable (commit_inject_enable),
      .commit_fault_map     (commit_fault_map),
      .commit_segment_base  (commit_segment_base),
      .commit_ring_last_id  (commit_ring_last_id),
      .commit_map_loaded    (commit_map_loaded),
      .commit_relearn       (commit_relearn),
      .clk_side_running     (clk_side_running),
      .clk_side_ready       (clk_side_ready),
      .status_idle          (status_idle),
      .status_routes_stable (status_routes_stable),
      .status_map_loaded    (status_map_loaded),
      .status_inject_enabled(status_inject_enabled),
      .clk                  (clk_core),
      .clk_reset_n          (clk_reset_n),
      .clk_running          (clk_running),
      .idle                 (segment_idle),
      .routes_stable        (routes_ready),
      .counters             (counters),
      .inject_enable        (inject_enable),
      .fault_map            (fault_map),
      .segment_base         (segment_base),
      .ring_last_id         (ring_last_id),
      .map_loaded           (map_loaded),
      .relearn              (relearn)
  );

  // DEAD MASKS
  assign position_dead = {fault_map[FAULT_EAST_FAR], fault_map[FAULT_EAST_NEAR], fault_map[TILE_COUNT-1:0], fault_map[FAULT_WEST_NEAR], fault_map[FAULT_WEST_FAR]};

  for (genvar k = 0; k < TILE_COUNT; k++) begin : g_dead_mask
    assign dead_mask[k][PORT_RING_EAST] = position_dead[k + 3];
    assign dead_mask[k][PORT_RING_WEST] = position_dead[k + 1];
    assign dead_mask[k][PORT_EXPRESS_EAST] = position_dead[k + 4];
    assign dead_mask[k][PORT_EXPRESS_WEST] = position_dead[k];
  end

  // SEGMENT STATUS
  // A stage with either end held in reset or marked dead is left out of IDLE, because its
  // flits are dropped on arrival. Stray flits of a defective neighbour then cannot block the
  // first FAULT_MAP write.
  logic [FAULT_MAP_WIDTH-1:0] position_out;

  assign position_out = position_dead | {2'b00, ~tile_reset_n, 2'b00};
  // Only flops of the slices drive the AND across the strip. The extra cycle cannot hide a
  // flit from the write guard, because a sender's credits stay away from home until the flit
  // has left the buffer behind the link.
  assign segment_idle = &slice_idle;
  assign segment_routes_stable = &slice_routes_stable;

  // FREEZE ONCE BOTH EDGES ARE UP
  // While every link across one edge is down, the neighbour segment there is absent, and a
  // table that settled then would take its routes to that segment's routers from the other
  // neighbour's frozen table, which lead back through this segment. So the tables freeze
  // only once some link of each edge is up, no waiting segment beyond is heard, and neither
  // has changed for STABLE_CYCLES, which lets them hear the returning segment first. A single link that stays down, such as one
  // that the far segment masks dead, does not hold them, because the segment still hears
  // that neighbour over the others. Once the tables have frozen, a falling link changes
  // nothing.
  assign links_up = slice_alive | ~slice_counted;
  assign east_counted = {slice_counted[TILE_COUNT-1][PORT_RING_EAST], slice_counted[TILE_COUNT-1][PORT_EXPRESS_EAST],
                         slice_counted[TILE_COUNT-2][PORT_EXPRESS_EAST]};
  assign east_alive = {slice_alive[TILE_COUNT-1][PORT_RING_EAST], slice_alive[TILE_COUNT-1][PORT_EXPRESS_EAST],
                       slice_alive[TILE_COUNT-2][PORT_EXPRESS_EAST]};
  assign west_counted = {slice_counted[0][PORT_RING_WEST], slice_counted[0][PORT_EXPRESS_WEST],
                         slice_counted[1][PORT_EXPRESS_WEST]};
  assign west_alive = {slice_alive[0][PORT_RING_WEST], slice_alive[0][PORT_EXPRESS_WEST],
                       slice_alive[1][PORT_EXPRESS_WEST]};
  assign edge_down = (|east_counted && !(|(east_counted & east_alive)))
                   || (|west_counted && !(|(west_counted & west_alive)));
  assign link_rise = |(links_up & ~links_up_before);
  assign links_settled = settle_count == $bits(settle_count)'(STABLE_CYCLES);

  always_ff @(posedge clk_core) begin
    if (!clk_reset_n) begin
      links_up_before <= '0;
      settle_count <= '0;
      links_wait <= 1'b1;
    end else begin
      links_up_before <= links_up;
      if (link_rise || wait_heard) begin
        settle_count <= '0;
      end else if (!links_settled) begin
        settle_count <= settle_count + 1'b1;
      end
      if (relearn || ((edge_down || wait_heard) && !segment_routes_stable)) begin
        links_wait <= 1'b1;
      end else if (links_wait && !edge_down && !wait_heard && !link_rise && links_settled && segment_routes_stable) begin
        links_wait <= 1'b0;
      end
    end
  end

  // WAIT DISTANCE ACROSS THE EDGES
  // A waiting neighbour does not yet advertise the routers of a segment absent beyond it, so the wait is passed
  // from segment to segment. A segment waiting with an edge down sends 1, one waiting without sends what it hears
  // plus one, and 7 is not passed on, so a distance dies out within a ring of eight once its source is gone.
  // Frozen segments send nothing. Each register stage spans at most half the strip: port registers at the edges,
  // the rest in the middle beside links_wait.
  assign east_wait_step = (west_wait_middle != '0 && west_wait_middle != 3'd7) ? west_wait_middle + 3'd1 : '0;
  assign west_wait_step = (east_wait_middle != '0 && east_wait_middle != 3'd7) ? east_wait_middle + 3'd1 : '0;
  assign wait_heard = (east_wait_middle != '0) || (west_wait_middle != '0);

  always_ff @(posedge clk_core) begin
    if (!clk_reset_n) begin
      east_wait_heard <= '0;
      west_wait_heard <= '0;
      east_wait_middle <= '0;
      west_wait_middle <= '0;
      wait_copy <= 1'b0;
      wait_down <= 1'b0;
      east_wait_next <= '0;
      west_wait_next <= '0;
      east_wait_out <= '0;
      west_wait_out <= '0;
    end else begin
      east_wait_heard <= east_wait_in;
      west_wait_heard <= west_wait_in;
      east_wait_middle <= east_wait_heard;
      west_wait_middle <= west_wait_heard;
      wait_copy <= links_wait;
      wait_down <= links_wait && edge_down;
      if (!wait_copy) begin
        east_wait_next <= '0;
        west_wait_next <= '0;
      end else if (wait_down) begin
        east_wait_next <= 3'd1;
        west_wait_next <= 3'd1;
      end else begin
        east_wait_next <= east_wait_step;
        west_wait_next <= west_wait_step;
      end
      east_wait_out <= east_wait_next;
      west_wait_out <= west_wait_next;
    end
  end

  assign tile_relearn = relearn | links_wait;
  assign tile_inject_enable = inject_enable & ~links_wait;
  assign routes_ready = segment_routes_stable & (relearn | ~links_wait);

  // RING LINKS BETWEEN NEIGHBOURS
  for (genvar k = 0; k < TILE_COUNT - 1; k++) begin : g_ring
    assign ring_west_in_forward[k + 1] = ring_east_out_forward[k];
    assign ring_east_out_reverse[k] = ring_west_in_reverse[k + 1];
    assign ring_east_in_forward[k] = ring_west_out_forward[k + 1];
    assign ring_west_out_reverse[k + 1] = ring_east_in_reverse[k];
  end

  // WEST RING PORT
  assign ring_west_in_forward[0] = {west_ring_in_valid, west_ring_in_vc, west_ring_in_data, west_ring_in_side, west_ring_in_adv, west_ring_in_alive};
  assign {west_ring_in_credit, west_ring_in_receiver_alive} = ring_west_in_reverse[0];
  assign {west_ring_out_valid, west_ring_out_vc, west_ring_out_data, west_ring_out_side, west_ring_out_adv, west_ring_out_alive} = ring_west_out_forward[0];
  assign ring_west_out_reverse[0] = {west_ring_out_credit, west_ring_out_receiver_alive};

  // EAST RING PORT
  assign ring_east_in_forward[TILE_COUNT-1] = {east_ring_in_valid, east_ring_in_vc, east_ring_in_data, east_ring_in_side, east_ring_in_adv, east_ring_in_alive};
  assign {east_ring_in_credit, east_ring_in_receiver_alive} = ring_east_in_reverse[TILE_COUNT-1];
  assign {east_ring_out_valid, east_ring_out_vc, east_ring_out_data, east_ring_out_side, east_ring_out_adv, east_ring_out_alive} = ring_east_out_forward[TILE_COUNT-1];
  assign ring_east_out_reverse[TILE_COUNT-1] = {east_ring_out_credit, east_ring_out_receiver_alive};

  // EXPRESS LINKS RETIMED IN THE ABUTTING SEGMENTS
  // These links pass over routers -1 and +8, so their stage is in the neighbouring segment.

  // WEST EXPRESS0 PORT
  assign express_west_in_forward[0] = {west_express0_in_valid, west_express0_in_vc, west_express0_in_data, west_express0_in_side, west_express0_in_adv, west_express0_in_alive};
  assign {west_express0_in_credit, west_express0_in_receiver_alive} = express_west_in_reverse[0];
  assign {west_express0_out_valid, west_express0_out_vc, west_express0_out_data, west_express0_out_side, west_express0_out_adv, west_express0_out_alive} = express_west_out_forward[0];
  assign express_west_out_reverse[0] = {west_express0_out_credit, west_express0_out_receiver_alive};

  // EAST EXPRESS7 PORT
  assign express_east_in_forward[TILE_COUNT-1] = {east_express7_in_valid, east_express7_in_vc, east_express7_in_data, east_express7_in_side, east_express7_in_adv, east_express7_in_alive};
  assign {east_express7_in_credit, east_express7_in_receiver_alive} = express_east_in_reverse[TILE_COUNT-1];
  assign {east_express7_out_valid, east_express7_out_vc, east_express7_out_data, east_express7_out_side, east_express7_out_adv, east_express7_out_alive} = express_east_out_forward[TILE_COUNT-1];
  assign express_east_out_reverse[TILE_COUNT-1] = {east_express7_out_credit, east_express7_out_receiver_alive};

  // EXPRESS STAGES AND COUNTERS UNDER EACH TILE
  // Stage k carries the eastbound link from router k-1 to k+1 and the westbound link from k+1 to k-1.
  for (genvar k = 0; k < TILE_COUNT; k++) begin : g_slice
    forward_t east_in_forward;
    reverse_t east_in_reverse;
    forward_t east_out_forward;
    reverse_t east_out_reverse;
    forward_t west_in_forward;
    reverse_t west_in_reverse;
    forward_t west_out_forward;
    reverse_t west_out_reverse;

    if (k == 0) begin : g_west_edge
      assign east_in_forward = {west_express1_in_valid, west_express1_in_vc, west_express1_in_data, west_express1_in_side, west_express1_in_adv, west_express1_in_alive};
      assign {west_express1_in_credit, west_express1_in_receiver_alive} = east_in_reverse;
      assign {west_express1_out_valid, west_express1_out_vc, west_express1_out_data, west_express1_out_side, west_express1_out_adv, west_express1_out_alive} = west_out_forward;
      assign west_out_reverse = {west_express1_out_credit, west_express1_out_receiver_alive};
    end else begin : g_west_tile
      assign east_in_forward = express_east_out_forward[k - 1];
      assign express_east_out_reverse[k - 1] = east_in_reverse;
      assign express_east_in_forward[k - 1] = west_out_forward;
      assign west_out_reverse = express_east_in_reverse[k - 1];
    end

    if (k == TILE_COUNT - 1) begin : g_east_edge
      assign {east_express6_out_valid, east_express6_out_vc, east_express6_out_data, east_express6_out_side, east_express6_out_adv, east_express6_out_alive} = east_out_forward;
      assign east_out_reverse = {east_express6_out_credit, east_express6_out_receiver_alive};
      assign west_in_forward = {east_express6_in_valid, east_express6_in_vc, east_express6_in_data, east_express6_in_side, east_express6_in_adv, east_express6_in_alive};
      assign {east_express6_in_credit, east_express6_in_receiver_alive} = west_in_reverse;
    end else begin : g_east_tile
      assign express_west_in_forward[k + 1] = east_out_forward;
      assign east_out_reverse = express_west_in_reverse[k + 1];
      assign west_in_forward = express_west_out_forward[k + 1];
      assign express_west_out_reverse[k + 1] = west_in_reverse;
    end

    express_stage u_express_stage (
        .clk                    (clk_core),
        .rst_n                  (clk_reset_n),
        .east_in_valid          (east_in_forward.valid),
        .east_in_vc             (east_in_forward.vc),
        .east_in_data           (east_in_forward.data),
        .east_in_side           (east_in_forward.side),
        .east_in_adv            (east_in_forward.adv),
        .east_in_alive          (east_in_forward.alive),
        .east_in_credit         (east_in_reverse.credit),
        .east_in_receiver_alive (east_in_reverse.receiver_alive),
        .east_out_valid         (east_out_forward.valid),
        .east_out_vc            (east_out_forward.vc),
        .east_out_data          (east_out_forward.data),
        .east_out_side          (east_out_forward.side),
        .east_out_adv           (east_out_forward.adv),
        .east_out_alive         (east_out_forward.alive),
        .east_out_credit        (east_out_reverse.credit),
        .east_out_receiver_alive(east_out_reverse.receiver_alive),
        .west_in_valid          (west_in_forward.valid),
        .west_in_vc             (west_in_forward.vc),
        .west_in_data           (west_in_forward.data),
        .west_in_side           (west_in_forward.side),
        .west_in_adv            (west_in_forward.adv),
        .west_in_alive          (west_in_forward.alive),
        .west_in_credit         (west_in_reverse.credit),
        .west_in_receiver_alive (west_in_reverse.receiver_alive),
        .west_out_valid         (west_out_forward.valid),
        .west_out_vc            (west_out_forward.vc),
        .west_out_data          (west_out_forward.data),
        .west_out_side          (west_out_forward.side),
        .west_out_adv           (west_out_forward.adv),
        .west_out_alive         (west_out_forward.alive),
        .west_out_credit        (west_out_reverse.credit),
        .west_out_receiver_alive(west_out_reverse.receiver_alive),
        .idle                   (stage_idle[k])
    );

    counter_bank u_counter_bank (
        .clk       (clk_core),
        .rst_n     (clk_reset_n),
        .scan_en   (scan_en),
        .event_flit(event_flit[k]),
        .event_drop(event_drop[k]),
        .count     (counters[k*COUNTERS_PER_TILE+:COUNTERS_PER_TILE])
    );

    // CONFIGURATION COPY OF THE SLICE
    // The tile's own logic behind these pins leaves no time for the wire from the middle of the strip, so they pass
    // a register under the tile. The tile then sees a new configuration one cycle after the top, which is harmless
    // because the configuration only changes while the network is drained, and the relearn state and injection
    // enable one cycle late and together.
    always_ff @(posedge clk_core) begin
      tile_segment_base[k] <= segment_base;
      tile_ring_last_id[k] <= ring_last_id;
      tile_dead_mask[k] <= dead_mask[k];
      slice_relearn[k] <= tile_relearn;
      slice_inject_enable[k] <= tile_inject_enable;
    end

    // STATUS FLAGS OF THE SLICE
    // A dead tile sits in reset with its routes unsettled, so it is left out of the routes flag.
    logic idle_flag;
    logic routes_stable_flag;
    logic [LINK_COUNT-1:0] alive_flag;
    logic [LINK_COUNT-1:0] counted_flag;

    always_ff @(posedge clk_core) begin
      if (!clk_reset_n) begin
        idle_flag <= 1'b1;
        routes_stable_flag <= 1'b0;
        alive_flag <= '0;
        counted_flag <= '0;
      end else begin
        idle_flag <= tile_idle[k] && (stage_idle[k] || position_out[k + 1] || position_out[k + 3]);
        routes_stable_flag <= tile_routes_stable[k] || fault_map[k];
        alive_flag <= link_in_alive[k];
        counted_flag <= ~dead_mask[k] & {LINK_COUNT{!fault_map[k]}};
      end
    end

    assign slice_idle[k] = idle_flag;
    assign slice_routes_stable[k] = routes_stable_flag;
    assign slice_alive[k] = alive_flag;
    assign slice_counted[k] = counted_flag;
  end

  // ALIVE INPUTS OF THE TILES
  for (genvar k = 0; k < TILE_COUNT; k++) begin : g_link_alive
    assign link_in_alive[k][PORT_RING_EAST] = ring_east_in_forward[k].alive;
    assign link_in_alive[k][PORT_RING_WEST] = ring_west_in_forward[k].alive;
    assign link_in_alive[k][PORT_EXPRESS_EAST] = express_east_in_forward[k].alive;
    assign link_in_alive[k][PORT_EXPRESS_WEST] = express_west_in_forward[k].alive;
  end

  // ROUTER TILES
  fernie_tile u_tile0 (
      .clk                            (clk_core),
      .rst_n                          (tile_reset_n[0]),
      .scan_en                        (scan_en),
      .scan_in                        (scan_in[5:0]),
      .scan_out                       (scan_out[5:0]),
      .tile_index                     (3'd0),
      .segment_base                   (tile_segment_base[0]),
      .ring_last_id                   (tile_ring_last_id[0]),
      .dead_mask                      (tile_dead_mask[0]),
      .inject_enable                  (slice_inject_enable[0]),
      .relearn                        (slice_relearn[0]),
      .status_idle                    (tile_idle[0]),
      .status_routes_stable           (tile_routes_stable[0]),
      .event_flit                     (event_flit[0]),
      .event_drop                     (event_drop[0]),
      .ring_east_out_valid            (ring_east_out_forward[0].valid),
      .ring_east_out_vc               (ring_east_out_forward[0].vc),
      .ring_east_out_data             (ring_east_out_forward[0].data),
      .ring_east_out_side             (ring_east_out_forward[0].side),
      .ring_east_out_adv              (ring_east_out_forward[0].adv),
      .ring_east_out_alive            (ring_east_out_forward[0].alive),
      .ring_east_out_credit           (ring_east_out_reverse[0].credit),
      .ring_east_out_receiver_alive   (ring_east_out_reverse[0].receiver_alive),
      .ring_east_in_valid             (ring_east_in_forward[0].valid),
      .ring_east_in_vc                (ring_east_in_forward[0].vc),
      .ring_east_in_data              (ring_east_in_forward[0].data),
      .ring_east_in_side              (ring_east_in_forward[0].side),
      .ring_east_in_adv               (ring_east_in_forward[0].adv),
      .ring_east_in_alive             (ring_east_in_forward[0].alive),
      .ring_east_in_credit            (ring_east_in_reverse[0].credit),
      .ring_east_in_receiver_alive    (ring_east_in_reverse[0].receiver_alive),
      .ring_west_out_valid            (ring_west_out_forward[0].valid),
      .ring_west_out_vc               (ring_west_out_forward[0].vc),
      .ring_west_out_data             (ring_west_out_forward[0].data),
      .ring_west_out_side             (ring_west_out_forward[0].side),
      .ring_west_out_adv              (ring_west_out_forward[0].adv),
      .ring_west_out_alive            (ring_west_out_forward[0].alive),
      .ring_west_out_credit           (ring_west_out_reverse[0].credit),
      .ring_west_out_receiver_alive   (ring_west_out_reverse[0].receiver_alive),
      .ring_west_in_valid             (ring_west_in_forward[0].valid),
      .ring_west_in_vc                (ring_west_in_forward[0].vc),
      .ring_west_in_data              (ring_west_in_forward[0].data),
      .ring_west_in_side              (ring_west_in_forward[0].side),
      .ring_west_in_adv               (ring_west_in_forward[0].adv),
      .ring_west_in_alive             (ring_west_in_forward[0].alive),
      .ring_west_in_credit            (ring_west_in_reverse[0].credit),
      .ring_west_in_receiver_alive    (ring_west_in_reverse[0].receiver_alive),
      .express_east_out_valid         (express_east_out_forward[0].valid),
      .express_east_out_vc            (express_east_out_forward[0].vc),
      .express_east_out_data          (express_east_out_forward[0].data),
      .express_east_out_side          (express_east_out_forward[0].side),
      .express_east_out_adv           (express_east_out_forward[0].adv),
      .express_east_out_alive         (express_east_out_forward[0].alive),
      .express_east_out_credit        (express_east_out_reverse[0].credit),
      .express_east_out_receiver_alive(express_east_out_reverse[0].receiver_alive),
      .express_east_in_valid          (express_east_in_forward[0].valid),
      .express_east_in_vc             (express_east_in_forward[0].vc),
      .express_east_in_data           (express_east_in_forward[0].data),
      .express_east_in_side           (express_east_in_forward[0].side),
      .express_east_in_adv            (express_east_in_forward[0].adv),
      .express_east_in_alive          (express_east_in_forward[0].alive),
      .express_east_in_credit         (express_east_in_reverse[0].credit),
      .express_east_in_receiver_alive (express_east_in_reverse[0].receiver_alive),
      .express_west_out_valid         (express_west_out_forward[0].valid),
      .express_west_out_vc            (express_west_out_forward[0].vc),
      .express_west_out_data          (express_west_out_forward[0].data),
      .express_west_out_side          (express_west_out_forward[0].side),
      .express_west_out_adv           (express_west_out_forward[0].adv),
      .express_west_out_alive         (express_west_out_forward[0].alive),
      .express_west_out_credit        (express_west_out_reverse[0].credit),
      .express_west_out_receiver_alive(express_west_out_reverse[0].receiver_alive),
      .express_west_in_valid          (express_west_in_forward[0].valid),
      .express_west_in_vc             (express_west_in_forward[0].vc),
      .express_west_in_data           (express_west_in_forward[0].data),
      .express_west_in_side           (express_west_in_forward[0].side),
      .express_west_in_adv            (express_west_in_forward[0].adv),
      .express_west_in_alive          (express_west_in_forward[0].alive),
      .express_west_in_credit         (express_west_in_reverse[0].credit),
      .express_west_in_receiver_alive (express_west_in_reverse[0].receiver_alive),
      .local_in_valid                 (local0_in_valid),
      .local_in_ready                 (local0_in_ready),
      .local_in_data                  (local0_in_data),
      .local_in_side                  (local0_in_side),
      .local_out_valid                (local0_out_valid),
      .local_out_ready                (local0_out_ready),
      .local_out_data                 (local0_out_data),
      .local_out_side                 (local0_out_side)
  );

  fernie_tile u_tile1 (
      .clk                            (clk_core),
      .rst_n                          (tile_reset_n[1]),
      .scan_en                        (scan_en),
      .scan_in                        (scan_in[11:6]),
      .scan_out                       (scan_out[11:6]),
      .tile_index                     (3'd1),
      .segment_base                   (tile_segment_base[1]),
      .ring_last_id                   (tile_ring_last_id[1]),
      .dead_mask                      (tile_dead_mask[1]),
      .inject_enable                  (slice_inject_enable[1]),
      .relearn                        (slice_relearn[1]),
      .status_idle                    (tile_idle[1]),
      .status_routes_stable           (tile_routes_stable[1]),
      .event_flit                     (event_flit[1]),
      .event_drop                     (event_drop[1]),
      .ring_east_out_valid            (ring_east_out_forward[1].valid),
      .ring_east_out_vc               (ring_east_out_forward[1].vc),
      .ring_east_out_data             (ring_east_out_forward[1].data),
      .ring_east_out_side             (ring_east_out_forward[1].side),
      .ring_east_out_adv              (ring_east_out_forward[1].adv),
      .ring_east_out_alive            (ring_east_out_forward[1].alive),
      .ring_east_out_credit           (ring_east_out_reverse[1].credit),
      .ring_east_out_receiver_alive   (ring_east_out_reverse[1].receiver_alive),
      .ring_east_in_valid             (ring_east_in_forward[1].valid),
      .ring_east_in_vc                (ring_east_in_forward[1].vc),
      .ring_east_in_data              (ring_east_in_forward[1].data),
      .ring_east_in_side              (ring_east_in_forward[1].side),
      .ring_east_in_adv               (ring_east_in_forward[1].adv),
      .ring_east_in_alive             (ring_east_in_forward[1].alive),
      .ring_east_in_credit            (ring_east_in_reverse[1].credit),
      .ring_east_in_receiver_alive    (ring_east_in_reverse[1].receiver_alive),
      .ring_west_out_valid            (ring_west_out_forward[1].valid),
      .ring_west_out_vc               (ring_west_out_forward[1].vc),
      .ring_west_out_data             (ring_west_out_forward[1].data),
      .ring_west_out_side             (ring_west_out_forward[1].side),
      .ring_west_out_adv              (ring_west_out_forward[1].adv),
      .ring_west_out_alive            (ring_west_out_forward[1].alive),
      .ring_west_out_credit           (ring_west_out_reverse[1].credit),
      .ring_west_out_receiver_alive   (ring_west_out_reverse[1].receiver_alive),
      .ring_west_in_valid             (ring_west_in_forward[1].valid),
      .ring_west_in_vc                (ring_west_in_forward[1].vc),
      .ring_west_in_data              (ring_west_in_forward[1].data),
      .ring_west_in_side              (ring_west_in_forward[1].side),
      .ring_west_in_adv               (ring_west_in_forward[1].adv),
      .ring_west_in_alive             (ring_west_in_forward[1].alive),
      .ring_west_in_credit            (ring_west_in_reverse[1].credit),
      .ring_west_in_receiver_alive    (ring_west_in_reverse[1].receiver_alive),
      .express_east_out_valid         (express_east_out_forward[1].valid),
      .express_east_out_vc            (express_east_out_forward[1].vc),
      .express_east_out_data          (express_east_out_forward[1].data),
      .express_east_out_side          (express_east_out_forward[1].side),
      .express_east_out_adv           (express_east_out_forward[1].adv),
      .express_east_out_alive         (express_east_out_forward[1].alive),
      .express_east_out_credit        (express_east_out_reverse[1].credit),
      .express_east_out_receiver_alive(express_east_out_reverse[1].receiver_alive),
      .express_east_in_valid          (express_east_in_forward[1].valid),
      .express_east_in_vc             (express_east_in_forward[1].vc),
      .express_east_in_data           (express_east_in_forward[1].data),
      .express_east_in_side           (express_east_in_forward[1].side),
      .express_east_in_adv            (express_east_in_forward[1].adv),
      .express_east_in_alive          (express_east_in_forward[1].alive),
      .express_east_in_credit         (express_east_in_reverse[1].credit),
      .express_east_in_receiver_alive (express_east_in_reverse[1].receiver_alive),
      .express_west_out_valid         (express_west_out_forward[1].valid),
      .express_west_out_vc            (express_west_out_forward[1].vc),
      .express_west_out_data          (express_west_out_forward[1].data),
      .express_west_out_side          (express_west_out_forward[1].side),
      .express_west_out_adv           (express_west_out_forward[1].adv),
      .express_west_out_alive         (express_west_out_forward[1].alive),
      .express_west_out_credit        (express_west_out_reverse[1].credit),
      .express_west_out_receiver_alive(express_west_out_reverse[1].receiver_alive),
      .express_west_in_valid          (express_west_in_forward[1].valid),
      .express_west_in_vc             (express_west_in_forward[1].vc),
      .express_west_in_data           (express_west_in_forward[1].data),
      .express_west_in_side           (express_west_in_forward[1].side),
      .express_west_in_adv            (express_west_in_forward[1].adv),
      .express_west_in_alive          (express_west_in_forward[1].alive),
      .express_west_in_credit         (express_west_in_reverse[1].credit),
      .express_west_in_receiver_alive (express_west_in_reverse[1].receiver_alive),
      .local_in_valid                 (local1_in_valid),
      .local_in_ready                 (local1_in_ready),
      .local_in_data                  (local1_in_data),
      .local_in_side                  (local1_in_side),
      .local_out_valid                (local1_out_valid),
      .local_out_ready                (local1_out_ready),
      .local_out_data                 (local1_out_data),
      .local_out_side                 (local1_out_side)
  );

  fernie_tile u_tile2 (
      .clk                            (clk_core),
      .rst_n                          (tile_reset_n[2]),
      .scan_en                        (scan_en),
      .scan_in                        (scan_in[17:12]),
      .scan_out                       (scan_out[17:12]),
      .tile_index                     (3'd2),
      .segment_base                   (tile_segment_base[2]),
      .ring_last_id                   (tile_ring_last_id[2]),
      .dead_mask                      (tile_dead_mask[2]),
      .inject_enable                  (slice_inject_enable[2]),
      .relearn                        (slice_relearn[2]),
      .status_idle                    (tile_idle[2]),
      .status_routes_stable           (tile_routes_stable[2]),
      .event_flit                     (event_flit[2]),
      .event_drop                     (event_drop[2]),
      .ring_east_out_valid            (ring_east_out_forward[2].valid),
      .ring_east_out_vc               (ring_east_out_forward[2].vc),
      .ring_east_out_data             (ring_east_out_forward[2].data),
      .ring_east_out_side             (ring_east_out_forward[2].side),
      .ring_east_out_adv              (ring_east_out_forward[2].adv),
      .ring_east_out_alive            (ring_east_out_forward[2].alive),
      .ring_east_out_credit           (ring_east_out_reverse[2].credit),
      .ring_east_out_receiver_alive   (ring_east_out_reverse[2].receiver_alive),
      .ring_east_in_valid             (ring_east_in_forward[2].valid),
      .ring_east_in_vc                (ring_east_in_forward[2].vc),
      .ring_east_in_data              (ring_east_in_forward[2].data),
      .ring_east_in_side              (ring_east_in_forward[2].side),
      .ring_east_in_adv               (ring_east_in_forward[2].adv),
      .ring_east_in_alive             (ring_east_in_forward[2].alive),
      .ring_east_in_credit            (ring_east_in_reverse[2].credit),
      .ring_east_in_receiver_alive    (ring_east_in_reverse[2].receiver_alive),
      .ring_west_out_valid            (ring_west_out_forward[2].valid),
      .ring_west_out_vc               (ring_west_out_forward[2].vc),
      .ring_west_out_data             (ring_west_out_forward[2].data),
      .ring_west_out_side             (ring_west_out_forward[2].side),
      .ring_west_out_adv              (ring_west_out_forward[2].adv),
      .ring_west_out_alive            (ring_west_out_forward[2].alive),
      .ring_west_out_credit           (ring_west_out_reverse[2].credit),
      .ring_west_out_receiver_alive   (ring_west_out_reverse[2].receiver_alive),
      .ring_west_in_valid             (ring_west_in_forward[2].valid),
      .ring_west_in_vc                (ring_west_in_forward[2].vc),
      .ring_west_in_data              (ring_west_in_forward[2].data),
      .ring_west_in_side              (ring_west_in_forward[2].side),
      .ring_west_in_adv               (ring_west_in_forward[2].adv),
      .ring_west_in_alive             (ring_west_in_forward[2].alive),
      .ring_west_in_credit            (ring_west_in_reverse[2].credit),
      .ring_west_in_receiver_alive    (ring_west_in_reverse[2].receiver_alive),
      .express_east_out_valid         (express_east_out_forward[2].valid),
      .express_east_out_vc            (express_east_out_forward[2].vc),
      .express_east_out_data          (express_east_out_forward[2].data),
      .express_east_out_side          (express_east_out_forward[2].side),
      .express_east_out_adv           (express_east_out_forward[2].adv),
      .express_east_out_alive         (express_east_out_forward[2].alive),
      .express_east_out_credit        (express_east_out_reverse[2].credit),
      .express_east_out_receiver_alive(express_east_out_reverse[2].receiver_alive),
      .express_east_in_valid          (express_east_in_forward[2].valid),
      .express_east_in_vc             (express_east_in_forward[2].vc),
      .express_east_in_data           (express_east_in_forward[2].data),
      .express_east_in_side           (express_east_in_forward[2].side),
      .express_east_in_adv            (express_east_in_forward[2].adv),
      .express_east_in_alive          (express_east_in_forward[2].alive),
      .express_east_in_credit         (express_east_in_reverse[2].credit),
      .express_east_in_receiver_alive (express_east_in_reverse[2].receiver_alive),
      .express_west_out_valid         (express_west_out_forward[2].valid),
      .express_west_out_vc            (express_west_out_forward[2].vc),
      .express_west_out_data          (express_west_out_forward[2].data),
      .express_west_out_side          (express_west_out_forward[2].side),
      .express_west_out_adv           (express_west_out_forward[2].adv),
      .express_west_out_alive         (express_west_out_forward[2].alive),
      .express_west_out_credit        (express_west_out_reverse[2].credit),
      .express_west_out_receiver_alive(express_west_out_reverse[2].receiver_alive),
      .express_west_in_valid          (express_west_in_forward[2].valid),
      .express_west_in_vc             (express_west_in_forward[2].vc),
      .express_west_in_data           (express_west_in_forward[2].data),
      .express_west_in_side           (express_west_in_forward[2].side),
      .express_west_in_adv            (express_west_in_forward[2].adv),
      .express_west_in_alive          (express_west_in_forward[2].alive),
      .express_west_in_credit         (express_west_in_reverse[2].credit),
      .express_west_in_receiver_alive (express_west_in_reverse[2].receiver_alive),
      .local_in_valid                 (local2_in_valid),
      .local_in_ready                 (local2_in_ready),
      .local_in_data                  (local2_in_data),
      .local_in_side                  (local2_in_side),
      .local_out_valid                (local2_out_valid),
      .local_out_ready                (local2_out_ready),
      .local_out_data                 (local2_out_data),
      .local_out_side                 (local2_out_side)
  );

  fernie_tile u_tile3 (
      .clk                            (clk_core),
      .rst_n                          (tile_reset_n[3]),
      .scan_en                        (scan_en),
      .scan_in                        (scan_in[23:18]),
      .scan_out                       (scan_out[23:18]),
      .tile_index                     (3'd3),
      .segment_base                   (tile_segment_base[3]),
      .ring_last_id                   (tile_ring_last_id[3]),
      .dead_mask                      (tile_dead_mask[3]),
      .inject_enable                  (slice_inject_enable[3]),
      .relearn                        (slice_relearn[3]),
      .status_idle                    (tile_idle[3]),
      .status_routes_stable           (tile_routes_stable[3]),
      .event_flit                     (event_flit[3]),
      .event_drop                     (event_drop[3]),
      .ring_east_out_valid            (ring_east_out_forward[3].valid),
      .ring_east_out_vc               (ring_east_out_forward[3].vc),
      .ring_east_out_data             (ring_east_out_forward[3].data),
      .ring_east_out_side             (ring_east_out_forward[3].side),
      .ring_east_out_adv              (ring_east_out_forward[3].adv),
      .ring_east_out_alive            (ring_east_out_forward[3].alive),
      .ring_east_out_credit           (ring_east_out_reverse[3].credit),
      .ring_east_out_receiver_alive   (ring_east_out_reverse[3].receiver_alive),
      .ring_east_in_valid             (ring_east_in_forward[3].valid),
      .ring_east_in_vc                (ring_east_in_forward[3].vc),
      .ring_east_in_data              (ring_east_in_forward[3].data),
      .ring_east_in_side              (ring_east_in_forward[3].side),
      .ring_east_in_adv               (ring_east_in_forward[3].adv),
      .ring_east_in_alive             (ring_east_in_forward[3].alive),
      .ring_east_in_credit            (ring_east_in_reverse[3].credit),
      .ring_east_in_receiver_alive    (ring_east_in_reverse[3].receiver_alive),
      .ring_west_out_valid            (ring_west_out_forward[3].valid),
      .ring_west_out_vc               (ring_west_out_forward[3].vc),
      .ring_west_out_data             (ring_west_out_forward[3].data),
      .ring_west_out_side             (ring_west_out_forward[3].side),
      .ring_west_out_adv              (ring_west_out_forward[3].adv),
      .ring_west_out_alive            (ring_west_out_forward[3].alive),
      .ring_west_out_credit           (ring_west_out_reverse[3].credit),
      .ring_west_out_receiver_alive   (ring_west_out_reverse[3].receiver_alive),
      .ring_west_in_valid             (ring_west_in_forward[3].valid),
      .ring_west_in_vc                (ring_west_in_forward[3].vc),
      .ring_west_in_data              (ring_west_in_forward[3].data),
      .ring_west_in_side              (ring_west_in_forward[3].side),
      .ring_west_in_adv               (ring_west_in_forward[3].adv),
      .ring_west_in_alive             (ring_west_in_forward[3].alive),
      .ring_west_in_credit            (ring_west_in_reverse[3].credit),
      .ring_west_in_receiver_alive    (ring_west_in_reverse[3].receiver_alive),
      .express_east_out_valid         (express_east_out_forward[3].valid),
      .express_east_out_vc            (express_east_out_forward[3].vc),
      .express_east_out_data          (express_east_out_forward[3].data),
      .express_east_out_side          (express_east_out_forward[3].side),
      .express_east_out_adv           (express_east_out_forward[3].adv),
      .express_east_out_alive         (express_east_out_forward[3].alive),
      .express_east_out_credit        (express_east_out_reverse[3].credit),
      .express_east_out_receiver_alive(express_east_out_reverse[3].receiver_alive),
      .express_east_in_valid          (express_east_in_forward[3].valid),
      .express_east_in_vc             (express_east_in_forward[3].vc),
      .express_east_in_data           (express_east_in_forward[3].data),
      .express_east_in_side           (express_east_in_forward[3].side),
      .express_east_in_adv            (express_east_in_forward[3].adv),
      .express_east_in_alive          (express_east_in_forward[3].alive),
      .express_east_in_credit         (express_east_in_reverse[3].credit),
      .express_east_in_receiver_alive (express_east_in_reverse[3].receiver_alive),
      .express_west_out_valid         (express_west_out_forward[3].valid),
      .express_west_out_vc            (express_west_out_forward[3].vc),
      .express_west_out_data          (express_west_out_forward[3].data),
      .express_west_out_side          (express_west_out_forward[3].side),
      .express_west_out_adv           (express_west_out_forward[3].adv),
      .express_west_out_alive         (express_west_out_forward[3].alive),
      .express_west_out_credit        (express_west_out_reverse[3].credit),
      .express_west_out_receiver_alive(express_west_out_reverse[3].receiver_alive),
      .express_west_in_valid          (express_west_in_forward[3].valid),
      .express_west_in_vc             (express_west_in_forward[3].vc),
      .express_west_in_data           (express_west_in_forward[3].data),
      .express_west_in_side           (express_west_in_forward[3].side),
      .express_west_in_adv            (express_west_in_forward[3].adv),
      .express_west_in_alive          (express_west_in_forward[3].alive),
      .express_west_in_credit         (express_west_in_reverse[3].credit),
      .express_west_in_receiver_alive (express_west_in_reverse[3].receiver_alive),
      .local_in_valid                 (local3_in_valid),
      .local_in_ready                 (local3_in_ready),
      .local_in_data                  (local3_in_data),
      .local_in_side                  (local3_in_side),
      .local_out_valid                (local3_out_valid),
      .local_out_ready                (local3_out_ready),
      .local_out_data                 (local3_out_data),
      .local_out_side                 (local3_out_side)
  );

  fernie_tile u_tile4 (
      .clk                            (clk_core),
      .rst_n                          (tile_reset_n[4]),
      .scan_en                        (scan_en),
      .scan_in                        (scan_in[29:24]),
      .scan_out                       (scan_out[29:24]),
      .tile_index                     (3'd4),
      .segment_base                   (tile_segment_base[4]),
      .ring_last_id                   (tile_ring_last_id[4]),
      .dead_mask                      (tile_dead_mask[4]),
      .inject_enable                  (slice_inject_enable[4]),
      .relearn                        (slice_relearn[4]),
      .status_idle                    (tile_idle[4]),
      .status_routes_stable           (tile_routes_stable[4]),
      .event_flit                     (event_flit[4]),
      .event_drop                     (event_drop[4]),
      .ring_east_out_valid            (ring_east_out_forward[4].valid),
      .ring_east_out_vc               (ring_east_out_forward[4].vc),
      .ring_east_out_data             (ring_east_out_forward[4].data),
      .ring_east_out_side             (ring_east_out_forward[4].side),
      .ring_east_out_adv              (ring_east_out_forward[4].adv),
      .ring_east_out_alive            (ring_east_out_forward[4].alive),
      .ring_east_out_credit           (ring_east_out_reverse[4].credit),
      .ring_east_out_receiver_alive   (ring_east_out_reverse[4].receiver_alive),
      .ring_east_in_valid             (ring_east_in_forward[4].valid),
      .ring_east_in_vc                (ring_east_in_forward[4].vc),
      .ring_east_in_data              (ring_east_in_forward[4].data),
      .ring_east_in_side              (ring_east_in_forward[4].side),
      .ring_east_in_adv               (ring_east_in_forward[4].adv),
      .ring_east_in_alive             (ring_east_in_forward[4].alive),
      .ring_east_in_credit            (ring_east_in_reverse[4].credit),
      .ring_east_in_receiver_alive    (ring_east_in_reverse[4].receiver_alive),
      .ring_west_out_valid            (ring_west_out_forward[4].valid),
      .ring_west_out_vc               (ring_west_out_forward[4].vc),
      .ring_west_out_data             (ring_west_out_forward[4].data),
      .ring_west_out_side             (ring_west_out_forward[4].side),
      .ring_west_out_adv              (ring_west_out_forward[4].adv),
      .ring_west_out_alive            (ring_west_out_forward[4].alive),
      .ring_west_out_credit           (ring_west_out_reverse[4].credit),
      .ring_west_out_receiver_alive   (ring_west_out_reverse[4].receiver_alive),
      .ring_west_in_valid             (ring_west_in_forward[4].valid),
      .ring_west_in_vc                (ring_west_in_forward[4].vc),
      .ring_west_in_data              (ring_west_in_forward[4].data),
      .ring_west_in_side              (ring_west_in_forward[4].side),
      .ring_west_in_adv               (ring_west_in_forward[4].adv),
      .ring_west_in_alive             (ring_west_in_forward[4].alive),
      .ring_west_in_credit            (ring_west_in_reverse[4].credit),
      .ring_west_in_receiver_alive    (ring_west_in_reverse[4].receiver_alive),
      .express_east_out_valid         (express_east_out_forward[4].valid),
      .express_east_out_vc            (express_east_out_forward[4].vc),
      .express_east_out_data          (express_east_out_forward[4].data),
      .express_east_out_side          (express_east_out_forward[4].side),
      .express_east_out_adv           (express_east_out_forward[4].adv),
      .express_east_out_alive         (express_east_out_forward[4].alive),
      .express_east_out_credit        (express_east_out_reverse[4].credit),
      .express_east_out_receiver_alive(express_east_out_reverse[4].receiver_alive),
      .express_east_in_valid          (express_east_in_forward[4].valid),
      .express_east_in_vc             (express_east_in_forward[4].vc),
      .express_east_in_data           (express_east_in_forward[4].data),
      .express_east_in_side           (express_east_in_forward[4].side),
      .express_east_in_adv            (express_east_in_forward[4].adv),
      .express_east_in_alive          (express_east_in_forward[4].alive),
      .express_east_in_credit         (express_east_in_reverse[4].credit),
      .express_east_in_receiver_alive (express_east_in_reverse[4].receiver_alive),
      .express_west_out_valid         (express_west_out_forward[4].valid),
      .express_west_out_vc            (express_west_out_forward[4].vc),
      .express_west_out_data          (express_west_out_forward[4].data),
      .express_west_out_side          (express_west_out_forward[4].side),
      .express_west_out_adv           (express_west_out_forward[4].adv),
      .express_west_out_alive         (express_west_out_forward[4].alive),
      .express_west_out_credit        (express_west_out_reverse[4].credit),
      .express_west_out_receiver_alive(express_west_out_reverse[4].receiver_alive),
      .express_west_in_valid          (express_west_in_forward[4].valid),
      .express_west_in_vc             (express_west_in_forward[4].vc),
      .express_west_in_data           (express_west_in_forward[4].data),
      .express_west_in_side           (express_west_in_forward[4].side),
      .express_west_in_adv            (express_west_in_forward[4].adv),
      .express_west_in_alive          (express_west_in_forward[4].alive),
      .express_west_in_credit         (express_west_in_reverse[4].credit),
      .express_west_in_receiver_alive (express_west_in_reverse[4].receiver_alive),
      .local_in_valid                 (local4_in_valid),
      .local_in_ready                 (local4_in_ready),
      .local_in_data                  (local4_in_data),
      .local_in_side                  (local4_in_side),
      .local_out_valid                (local4_out_valid),
      .local_out_ready                (local4_out_ready),
      .local_out_data                 (local4_out_data),
      .local_out_side                 (local4_out_side)
  );

  fernie_tile u_tile5 (
      .clk                            (clk_core),
      .rst_n                          (tile_reset_n[5]),
      .scan_en                        (scan_en),
      .scan_in                        (scan_in[35:30]),
      .scan_out                       (scan_out[35:30]),
      .tile_index                     (3'd5),
      .segment_base                   (tile_segment_base[5]),
      .ring_last_id                   (tile_ring_last_id[5]),
      .dead_mask                      (tile_dead_mask[5]),
      .inject_enable                  (slice_inject_enable[5]),
      .relearn                        (slice_relearn[5]),
      .status_idle                    (tile_idle[5]),
      .status_routes_stable           (tile_routes_stable[5]),
      .event_flit                     (event_flit[5]),
      .event_drop                     (event_drop[5]),
      .ring_east_out_valid            (ring_east_out_forward[5].valid),
      .ring_east_out_vc               (ring_east_out_forward[5].vc),
      .ring_east_out_data             (ring_east_out_forward[5].data),
      .ring_east_out_side             (ring_east_out_forward[5].side),
      .ring_east_out_adv              (ring_east_out_forward[5].adv),
      .ring_east_out_alive            (ring_east_out_forward[5].alive),
      .ring_east_out_credit           (ring_east_out_reverse[5].credit),
      .ring_east_out_receiver_alive   (ring_east_out_reverse[5].receiver_alive),
      .ring_east_in_valid             (ring_east_in_forward[5].valid),
      .ring_east_in_vc                (ring_east_in_forward[5].vc),
      .ring_east_in_data              (ring_east_in_forward[5].data),
      .ring_east_in_side              (ring_east_in_forward[5].side),
      .ring_east_in_adv               (ring_east_in_forward[5].adv),
      .ring_east_in_alive             (ring_east_in_forward[5].alive),
      .ring_east_in_credit            (ring_east_in_reverse[5].credit),
      .ring_east_in_receiver_alive    (ring_east_in_reverse[5].receiver_alive),
      .ring_west_out_valid            (ring_west_out_forward[5].valid),
      .ring_west_out_vc               (ring_west_out_forward[5].vc),
      .ring_west_out_data             (ring_west_out_forward[5].data),
      .ring_west_out_side             (ring_west_out_forward[5].side),
      .ring_west_out_adv              (ring_west_out_forward[5].adv),
      .ring_west_out_alive            (ring_west_out_forward[5].alive),
      .ring_west_out_credit           (ring_west_out_reverse[5].credit),
      .ring_west_out_receiver_alive   (ring_west_out_reverse[5].receiver_alive),
      .ring_west_in_valid             (ring_west_in_forward[5].valid),
      .ring_west_in_vc                (ring_west_in_forward[5].vc),
      .ring_west_in_data              (ring_west_in_forward[5].data),
      .ring_west_in_side              (ring_west_in_forward[5].side),
      .ring_west_in_adv               (ring_west_in_forward[5].adv),
      .ring_west_in_alive             (ring_west_in_forward[5].alive),
      .ring_west_in_credit            (ring_west_in_reverse[5].credit),
      .ring_west_in_receiver_alive    (ring_west_in_reverse[5].receiver_alive),
      .express_east_out_valid         (express_east_out_forward[5].valid),
      .express_east_out_vc            (express_east_out_forward[5].vc),
      .express_east_out_data          (express_east_out_forward[5].data),
      .express_east_out_side          (express_east_out_forward[5].side),
      .express_east_out_adv           (express_east_out_forward[5].adv),
      .express_east_out_alive         (express_east_out_forward[5].alive),
      .express_east_out_credit        (express_east_out_reverse[5].credit),
      .express_east_out_receiver_alive(express_east_out_reverse[5].receiver_alive),
      .express_east_in_valid          (express_east_in_forward[5].valid),
      .express_east_in_vc             (express_east_in_forward[5].vc),
      .express_east_in_data           (express_east_in_forward[5].data),
      .express_east_in_side           (express_east_in_forward[5].side),
      .express_east_in_adv            (express_east_in_forward[5].adv),
      .express_east_in_alive          (express_east_in_forward[5].alive),
      .express_east_in_credit         (express_east_in_reverse[5].credit),
      .express_east_in_receiver_alive (express_east_in_reverse[5].receiver_alive),
      .express_west_out_valid         (express_west_out_forward[5].valid),
      .express_west_out_vc            (express_west_out_forward[5].vc),
      .express_west_out_data          (express_west_out_forward[5].data),
      .express_west_out_side          (express_west_out_forward[5].side),
      .express_west_out_adv           (express_west_out_forward[5].adv),
      .express_west_out_alive         (express_west_out_forward[5].alive),
      .express_west_out_credit        (express_west_out_reverse[5].credit),
      .express_west_out_receiver_alive(express_west_out_reverse[5].receiver_alive),
      .express_west_in_valid          (express_west_in_forward[5].valid),
      .express_west_in_vc             (express_west_in_forward[5].vc),
      .express_west_in_data           (express_west_in_forward[5].data),
      .express_west_in_side           (express_west_in_forward[5].side),
      .express_west_in_adv            (express_west_in_forward[5].adv),
      .express_west_in_alive          (express_west_in_forward[5].alive),
      .express_west_in_credit         (express_west_in_reverse[5].credit),
      .express_west_in_receiver_alive (express_west_in_reverse[5].receiver_alive),
      .local_in_valid                 (local5_in_valid),
      .local_in_ready                 (local5_in_ready),
      .local_in_data                  (local5_in_data),
      .local_in_side                  (local5_in_side),
      .local_out_valid                (local5_out_valid),
      .local_out_ready                (local5_out_ready),
      .local_out_data                 (local5_out_data),
      .local_out_side                 (local5_out_side)
  );

  fernie_tile u_tile6 (
      .clk                            (clk_core),
      .rst_n                          (tile_reset_n[6]),
      .scan_en                        (scan_en),
      .scan_in                        (scan_in[41:36]),
      .scan_out                       (scan_out[41:36]),
      .tile_index                     (3'd6),
      .segment_base                   (tile_segment_base[6]),
      .ring_last_id                   (tile_ring_last_id[6]),
      .dead_mask                      (tile_dead_mask[6]),
      .inject_enable                  (slice_inject_enable[6]),
      .relearn                        (slice_relearn[6]),
      .status_idle                    (tile_idle[6]),
      .status_routes_stable           (tile_routes_stable[6]),
      .event_flit                     (event_flit[6]),
      .event_drop                     (event_drop[6]),
      .ring_east_out_valid            (ring_east_out_forward[6].valid),
      .ring_east_out_vc               (ring_east_out_forward[6].vc),
      .ring_east_out_data             (ring_east_out_forward[6].data),
      .ring_east_out_side             (ring_east_out_forward[6].side),
      .ring_east_out_adv              (ring_east_out_forward[6].adv),
      .ring_east_out_alive            (ring_east_out_forward[6].alive),
      .ring_east_out_credit           (ring_east_out_reverse[6].credit),
      .ring_east_out_receiver_alive   (ring_east_out_reverse[6].receiver_alive),
      .ring_east_in_valid             (ring_east_in_forward[6].valid),
      .ring_east_in_vc                (ring_east_in_forward[6].vc),
      .ring_east_in_data              (ring_east_in_forward[6].data),
      .ring_east_in_side              (ring_east_in_forward[6].side),
      .ring_east_in_adv               (ring_east_in_forward[6].adv),
      .ring_east_in_alive             (ring_east_in_forward[6].alive),
      .ring_east_in_credit            (ring_east_in_reverse[6].credit),
      .ring_east_in_receiver_alive    (ring_east_in_reverse[6].receiver_alive),
      .ring_west_out_valid            (ring_west_out_forward[6].valid),
      .ring_west_out_vc               (ring_west_out_forward[6].vc),
      .ring_west_out_data             (ring_west_out_forward[6].data),
      .ring_west_out_side             (ring_west_out_forward[6].side),
      .ring_west_out_adv              (ring_west_out_forward[6].adv),
      .ring_west_out_alive            (ring_west_out_forward[6].alive),
      .ring_west_out_credit           (ring_west_out_reverse[6].credit),
      .ring_west_out_receiver_alive   (ring_west_out_reverse[6].receiver_alive),
      .ring_west_in_valid             (ring_west_in_forward[6].valid),
      .ring_west_in_vc                (ring_west_in_forward[6].vc),
      .ring_west_in_data              (ring_west_in_forward[6].data),
      .ring_west_in_side              (ring_west_in_forward[6].side),
      .ring_west_in_adv               (ring_west_in_forward[6].adv),
      .ring_west_in_alive             (ring_west_in_forward[6].alive),
      .ring_west_in_credit            (ring_west_in_reverse[6].credit),
      .ring_west_in_receiver_alive    (ring_west_in_reverse[6].receiver_alive),
      .express_east_out_valid         (express_east_out_forward[6].valid),
      .express_east_out_vc            (express_east_out_forward[6].vc),
      .express_east_out_data          (express_east_out_forward[6].data),
      .express_east_out_side          (express_east_out_forward[6].side),
      .express_east_out_adv           (express_east_out_forward[6].adv),
      .express_east_out_alive         (express_east_out_forward[6].alive),
      .express_east_out_credit        (express_east_out_reverse[6].credit),
      .express_east_out_receiver_alive(express_east_out_reverse[6].receiver_alive),
      .express_east_in_valid          (express_east_in_forward[6].valid),
      .express_east_in_vc             (express_east_in_forward[6].vc),
      .express_east_in_data           (express_east_in_forward[6].data),
      .express_east_in_side           (express_east_in_forward[6].side),
      .express_east_in_adv            (express_east_in_forward[6].adv),
      .express_east_in_alive          (express_east_in_forward[6].alive),
      .express_east_in_credit         (express_east_in_reverse[6].credit),
      .express_east_in_receiver_alive (express_east_in_reverse[6].receiver_alive),
      .express_west_out_valid         (express_west_out_forward[6].valid),
      .express_west_out_vc            (express_west_out_forward[6].vc),
      .express_west_out_data          (express_west_out_forward[6].data),
      .express_west_out_side          (express_west_out_forward[6].side),
      .express_west_out_adv           (express_west_out_forward[6].adv),
      .express_west_out_alive         (express_west_out_forward[6].alive),
      .express_west_out_credit        (express_west_out_reverse[6].credit),
      .express_west_out_receiver_alive(express_west_out_reverse[6].receiver_alive),
      .express_west_in_valid          (express_west_in_forward[6].valid),
      .express_west_in_vc             (express_west_in_forward[6].vc),
      .express_west_in_data           (express_west_in_forward[6].data),
      .express_west_in_side           (express_west_in_forward[6].side),
      .express_west_in_adv            (express_west_in_forward[6].adv),
      .express_west_in_alive          (express_west_in_forward[6].alive),
      .express_west_in_credit         (express_west_in_reverse[6].credit),
      .express_west_in_receiver_alive (express_west_in_reverse[6].receiver_alive),
      .local_in_valid                 (local6_in_valid),
      .local_in_ready                 (local6_in_ready),
      .local_in_data                  (local6_in_data),
      .local_in_side                  (local6_in_side),
      .local_out_valid                (local6_out_valid),
      .local_out_ready                (local6_out_ready),
      .local_out_data                 (local6_out_data),
      .local_out_side                 (local6_out_side)
  );

  fernie_tile u_tile7 (
      .clk                            (clk_core),
      .rst_n                          (tile_reset_n[7]),
      .scan_en                        (scan_en),
      .scan_in                        (scan_in[47:42]),
      .scan_out                       (scan_out[47:42]),
      .tile_index                     (3'd7),
      .segment_base                   (tile_segment_base[7]),
      .ring_last_id                   (tile_ring_last_id[7]),
      .dead_mask                      (tile_dead_mask[7]),
      .inject_enable                  (slice_inject_enable[7]),
      .relearn                        (slice_relearn[7]),
      .status_idle                    (tile_idle[7]),
      .status_routes_stable           (tile_routes_stable[7]),
      .event_flit                     (event_flit[7]),
      .event_drop                     (event_drop[7]),
      .ring_east_out_valid            (ring_east_out_forward[7].valid),
      .ring_east_out_vc               (ring_east_out_forward[7].vc),
      .ring_east_out_data             (ring_east_out_forward[7].data),
      .ring_east_out_side             (ring_east_out_forward[7].side),
      .ring_east_out_adv              (ring_east_out_forward[7].adv),
      .ring_east_out_alive            (ring_east_out_forward[7].alive),
      .ring_east_out_credit           (ring_east_out_reverse[7].credit),
      .ring_east_out_receiver_alive   (ring_east_out_reverse[7].receiver_alive),
      .ring_east_in_valid             (ring_east_in_forward[7].valid),
      .ring_east_in_vc                (ring_east_in_forward[7].vc),
      .ring_east_in_data              (ring_east_in_forward[7].data),
      .ring_east_in_side              (ring_east_in_forward[7].side),
      .ring_east_in_adv               (ring_east_in_forward[7].adv),
      .ring_east_in_alive             (ring_east_in_forward[7].alive),
      .ring_east_in_credit            (ring_east_in_reverse[7].credit),
      .ring_east_in_receiver_alive    (ring_east_in_reverse[7].receiver_alive),
      .ring_west_out_valid            (ring_west_out_forward[7].valid),
      .ring_west_out_vc               (ring_west_out_forward[7].vc),
      .ring_west_out_data             (ring_west_out_forward[7].data),
      .ring_west_out_side             (ring_west_out_forward[7].side),
      .ring_west_out_adv              (ring_west_out_forward[7].adv),
      .ring_west_out_alive            (ring_west_out_forward[7].alive),
      .ring_west_out_credit           (ring_west_out_reverse[7].credit),
      .ring_west_out_receiver_alive   (ring_west_out_reverse[7].receiver_alive),
      .ring_west_in_valid             (ring_west_in_forward[7].valid),
      .ring_west_in_vc                (ring_west_in_forward[7].vc),
      .ring_west_in_data              (ring_west_in_forward[7].data),
      .ring_west_in_side              (ring_west_in_forward[7].side),
      .ring_west_in_adv               (ring_west_in_forward[7].adv),
      .ring_west_in_alive             (ring_west_in_forward[7].alive),
      .ring_west_in_credit            (ring_west_in_reverse[7].credit),
      .ring_west_in_receiver_alive    (ring_west_in_reverse[7].receiver_alive),
      .express_east_out_valid         (express_east_out_forward[7].valid),
      .express_east_out_vc            (express_east_out_forward[7].vc),
      .express_east_out_data          (express_east_out_forward[7].data),
      .express_east_out_side          (express_east_out_forward[7].side),
      .express_east_out_adv           (express_east_out_forward[7].adv),
      .express_east_out_alive         (express_east_out_forward[7].alive),
      .express_east_out_credit        (express_east_out_reverse[7].credit),
      .express_east_out_receiver_alive(express_east_out_reverse[7].receiver_alive),
      .express_east_in_valid          (express_east_in_forward[7].valid),
      .express_east_in_vc             (express_east_in_forward[7].vc),
      .express_east_in_data           (express_east_in_forward[7].data),
      .express_east_in_side           (express_east_in_forward[7].side),
      .express_east_in_adv            (express_east_in_forward[7].adv),
      .express_east_in_alive          (express_east_in_forward[7].alive),
      .express_east_in_credit         (express_east_in_reverse[7].credit),
      .express_east_in_receiver_alive (express_east_in_reverse[7].receiver_alive),
      .express_west_out_valid         (express_west_out_forward[7].valid),
      .express_west_out_vc            (express_west_out_forward[7].vc),
      .express_west_out_data          (express_west_out_forward[7].data),
      .express_west_out_side          (express_west_out_forward[7].side),
      .express_west_out_adv           (express_west_out_forward[7].adv),
      .express_west_out_alive         (express_west_out_forward[7].alive),
      .express_west_out_credit        (express_west_out_reverse[7].credit),
      .express_west_out_receiver_alive(express_west_out_reverse[7].receiver_alive),
      .express_west_in_valid          (express_west_in_forward[7].valid),
      .express_west_in_vc             (express_west_in_forward[7].vc),
      .express_west_in_data           (express_west_in_forward[7].data),
      .express_west_in_side           (express_west_in_forward[7].side),
      .express_west_in_adv            (express_west_in_forward[7].adv),
      .express_west_in_alive          (express_west_in_forward[7].alive),
      .express_west_in_credit         (express_west_in_reverse[7].credit),
      .express_west_in_receiver_alive (express_west_in_reverse[7].receiver_alive),
      .local_in_valid                 (local7_in_valid),
      .local_in_ready                 (local7_in_ready),
      .local_in_data                  (local7_in_data),
      .local_in_side                  (local7_in_side),
      .local_out_valid                (local7_out_valid),
      .local_out_ready                (local7_out_ready),
      .local_out_data                 (local7_out_data),
      .local_out_side                 (local7_out_side)
  );

  // TOP SCAN CHAINS
  // Chains 48 to 51 belong to the top and are stitched in layout.
  assign scan_out[SCAN_CHAINS-1:TILE_COUNT*TILE_SCAN_CHAINS] = '0;

endmodule
