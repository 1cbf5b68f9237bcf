// Sizes, port numbers and flit fields shared by the router tile and the segment top.
package fernie_pkg;

  // SIZING
  localparam int BUFFER_DEPTH = 5;        // entries per virtual channel, set from the first synthesis
  localparam int DATA_WIDTH   = 128;
  localparam int SIDE_WIDTH   = 16;
  localparam int VC_COUNT     = 2;
  localparam int ID_WIDTH     = 6;
  localparam int ROUTER_COUNT = 64;       // ids in one row ring
  localparam int TILE_COUNT   = 8;
  localparam int HOPS_WIDTH   = 6;
  localparam int HOPS_UNREACHABLE = 63;
  localparam int ADV_WIDTH    = 13;       // valid, index, hops
  localparam int QUIET_CYCLES = 8;        // alive stays low this long after reset
  localparam int ADV_PERIOD   = 4;        // one advertisement every fourth cycle
  localparam int STABLE_CYCLES = 4096;    // sixteen table sweeps without a change
  localparam int INJECT_ENTRIES = 2;
  localparam int EJECT_ENTRIES  = 2;
  localparam int FLIT_WIDTH   = 1 + 1 + DATA_WIDTH + SIDE_WIDTH;  // valid, vc, data, side
  localparam int CREDIT_WIDTH = $clog2(BUFFER_DEPTH + 1);

  // SCAN
  localparam int TILE_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS  = 4;    // three on the clk tree, one on the pclk tree
  localparam int SCAN_CHAINS = TILE_COUNT * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // TILE PORTS
  localparam int PORT_COUNT        = 5;
  localparam int PORT_RING_EAST    = 0;
  localparam int PORT_RING_WEST    = 1;
  localparam int PORT_EXPRESS_EAST = 2;
  localparam int PORT_EXPRESS_WEST = 3;
  localparam int PORT_LOCAL        = 4;
  localparam int LINK_COUNT        = 4;   // ports 0 to 3 are links to other routers

  // FAULT MAP BITS
  localparam int FAULT_MAP_WIDTH = 12;    // tiles 0 to 7, then routers -2, -1, +8, +9
  localparam int FAULT_WEST_FAR  = 8;     // router SEGMENT_BASE - 2
  localparam int FAULT_WEST_NEAR = 9;     // router SEGMENT_BASE - 1
  localparam int FAULT_EAST_NEAR = 10;    // router SEGMENT_BASE + 8
  localparam int FAULT_EAST_FAR  = 11;    // router SEGMENT_BASE + 9

  // SIDEBAND FIELDS
  localparam int SIDE_DEST_LSB = 0;
  localparam int SIDE_SRC_LSB  = 6;
  localparam int SIDE_USER_LSB = 12;

  // COUNTERS
  localparam int COUNTERS_PER_TILE = 6;   // one per output port, then drops
  localparam int COUNTER_DROP      = 5;

endpackage
