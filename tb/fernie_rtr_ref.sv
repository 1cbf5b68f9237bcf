package fernie_rtr_ref;
  import fernie_pkg::*;

  // LINK BUNDLES
  typedef struct packed {
    logic                  valid;
    logic                  vc;
    logic [DATA_WIDTH-1:0] data;
    logic [SIDE_WIDTH-1:0] side;
    logic [ADV_WIDTH-1:0]  adv;
    logic                  alive;
  } link_forward_t;

  typedef struct packed {
    logic [VC_COUNT-1:0] credit;
    logic                receiver_alive;
  } link_reverse_t;

  typedef logic [ROUTER_COUNT-1:0] router_set_t;
  typedef logic [ROUTER_COUNT-1:0][LINK_COUNT-1:0] link_set_t;   // by router and link port

  // RING GEOMETRY
  function automatic int ring_size(input logic [ID_WIDTH-1:0] ring_last_id);
    return int'(ring_last_id) + 1;
  endfunction

  function automatic logic [ID_WIDTH-1:0] ring_step(input logic [ID_WIDTH-1:0] id, input int step,
                                                     input logic [ID_WIDTH-1:0] ring_last_id);
    int size = ring_size(ring_last_id);
    return ID_WIDTH'((int'(id) + step + 4 * size) % size);
  endfunction

  function automatic int port_step(input int port);
    case (port)
      PORT_RING_EAST:    return 1;
      PORT_RING_WEST:    return -1;
      PORT_EXPRESS_EAST: return 2;
      PORT_EXPRESS_WEST: return -2;
      default:           return 0;
    endcase
  endfunction

  // link port p of one router meets port partner_port(p) of the far_router router
  function automatic int partner_port(input int port);
    case (port)
      PORT_RING_EAST:    return PORT_RING_WEST;
      PORT_RING_WEST:    return PORT_RING_EAST;
      PORT_EXPRESS_EAST: return PORT_EXPRESS_WEST;
      default:           return PORT_EXPRESS_EAST;
    endcase
  endfunction

  function automatic logic [ID_WIDTH-1:0] far_id(input logic [ID_WIDTH-1:0] self, input int port,
                                                 input logic [ID_WIDTH-1:0] ring_last_id);
    return ring_step(self, port_step(port), ring_last_id);
  endfunction

  // DATELINE RULE
  function automatic logic output_vc(input logic [ID_WIDTH-1:0] self, input int port,
                                     input logic [ID_WIDTH-1:0] src, input logic [ID_WIDTH-1:0] dest,
                                     input logic [ID_WIDTH-1:0] ring_last_id);
    logic eastward = (port == PORT_RING_EAST) || (port == PORT_EXPRESS_EAST);
    logic wraps = eastward ? (dest < src) : (dest > src);
    logic [ID_WIDTH-1:0] far_router = far_id(self, port, ring_last_id);
    if (port == PORT_LOCAL)
      return 1'b0;
    if (!wraps)
      return src[0] ^ dest[0];
    return eastward ? (far_router <= dest) : (far_router >= dest);
  endfunction

  // DISTANCES
  // Shortest hop count over ring and express links between live routers, 63 when unreachable.
  typedef logic [HOPS_WIDTH-1:0] distance_row_t [ROUTER_COUNT];
  typedef distance_row_t distance_table_t [ROUTER_COUNT];

  function automatic void all_distances(input router_set_t dead, input logic [ID_WIDTH-1:0] ring_last_id,
                                        output distance_table_t table_out);
    all_distances_cut(dead, '0, ring_last_id, table_out);
  endfunction

  // A cut link joins two live routers whose fault maps disagree, so neither end uses it.
  function automatic void all_distances_cut(input router_set_t dead, input link_set_t cut,
                                            input logic [ID_WIDTH-1:0] ring_last_id,
                                            output distance_table_t table_out);
    int size = ring_size(ring_last_id);
    int queue [ROUTER_COUNT];
    int head;
    int tail;
    for (int from = 0; from < ROUTER_COUNT; from++) begin
      for (int to = 0; to < ROUTER_COUNT; to++)
        table_out[from][to] = HOPS_WIDTH'(HOPS_UNREACHABLE);
      if (from >= size || dead[from])
        continue;
      table_out[from][from] = '0;
      head = 0;
      tail = 0;
      queue[tail++] = from;
      while (head < tail) begin
        int here = queue[head++];
        for (int port = 0; port < LINK_COUNT; port++) begin
          int next = int'(ring_step(ID_WIDTH'(here), port_step(port), ring_last_id));
          if (dead[next] || cut[here][port] || table_out[from][next] != HOPS_WIDTH'(HOPS_UNREACHABLE))
            continue;
          table_out[from][next] = table_out[from][here] + 1'b1;
          queue[tail++] = next;
        end
      end
    end
  endfunction

  // Dead mask of one router's four link ports.
  function automatic logic [LINK_COUNT-1:0] link_dead_mask(input logic [ID_WIDTH-1:0] self, input router_set_t dead,
                                                          input logic [ID_WIDTH-1:0] ring_last_id);
    logic [LINK_COUNT-1:0] mask;
    for (int port = 0; port < LINK_COUNT; port++)
      mask[port] = dead[far_id(self, port, ring_last_id)];
    return mask;
  endfunction

  // FAULT MAP
  function automatic logic [FAULT_MAP_WIDTH-1:0] fault_map_of(input router_set_t dead, input logic [ID_WIDTH-1:0] base,
                                                             input logic [ID_WIDTH-1:0] ring_last_id);
    logic [FAULT_MAP_WIDTH-1:0] map;
    for (int tile = 0; tile < TILE_COUNT; tile++)
      map[tile] = dead[ring_step(base, tile, ring_last_id)];
    map[FAULT_WEST_FAR]  = dead[ring_step(base, -2, ring_last_id)];
    map[FAULT_WEST_NEAR] = dead[ring_step(base, -1, ring_last_id)];
    map[FAULT_EAST_NEAR] = dead[ring_step(base, TILE_COUNT, ring_last_id)];
    map[FAULT_EAST_FAR]  = dead[ring_step(base, TILE_COUNT + 1, ring_last_id)];
    return map;
  endfunction

  // FLIT PAYLOAD
  // The low word carries the flit number and the high word a marker, both inverted together
  // when the payload is inverted, so that every flit can be named after any payload pattern.
  localparam logic [31:0] PAYLOAD_MARKER = 32'hF1175EED;

  function automatic logic [DATA_WIDTH-1:0] make_payload(input int unsigned number, input logic [63:0] fill,
                                                        input logic invert);
    logic [DATA_WIDTH-1:0] data = {PAYLOAD_MARKER, fill, number};
    return invert ? ~data : data;
  endfunction

  function automatic logic payload_number(input logic [DATA_WIDTH-1:0] data, output int unsigned number);
    if (data[127:96] == PAYLOAD_MARKER) begin
      number = data[31:0];
      return 1'b1;
    end
    if (data[127:96] == ~PAYLOAD_MARKER) begin
      number = ~data[31:0];
      return 1'b1;
    end
    number = 0;
    return 1'b0;
  endfunction

  function automatic logic [SIDE_WIDTH-1:0] make_side(input logic [ID_WIDTH-1:0] src, input logic [ID_WIDTH-1:0] dest,
                                                     input logic [3:0] user);
    return {user, src, dest};
  endfunction

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_FAULT_MAP    = 12'h008;
  localparam logic [11:0] ADDR_SEGMENT_BASE = 12'h00C;
  localparam logic [11:0] ADDR_RING_LAST_ID = 12'h010;
  localparam logic [11:0] ADDR_STATUS       = 12'h014;
  localparam logic [11:0] ADDR_COUNTER      = 12'h100;
  localparam logic [31:0] ID_VALUE          = 32'h46520001;

  localparam int STATUS_IDLE           = 0;
  localparam int STATUS_ROUTES_STABLE  = 1;
  localparam int STATUS_CLK_RESET      = 2;
  localparam int STATUS_MAP_LOADED     = 3;
  localparam int STATUS_INJECT_ENABLED = 4;

  function automatic logic [11:0] counter_address(input int tile, input int counter);
    return ADDR_COUNTER + 12'(4 * (COUNTERS_PER_TILE * tile + counter));
  endfunction

  // Expected APB behaviour of the pclk side, given what the clk side reports.
  class register_model;
    logic [0:0]                 control;
    logic [FAULT_MAP_WIDTH-1:0] fault_map;
    logic [ID_WIDTH-1:0]        segment_base;
    logic [ID_WIDTH-1:0]        ring_last_id;

    function new();
      reset();
    endfunction

    function void reset();
      control      = '0;
      fault_map    = '0;
      segment_base = '0;
      ring_last_id = ID_WIDTH'(ROUTER_COUNT - 1);
    endfunction

    // An address with bit 1 or 0 set is unmapped.
    static function logic [11:0] word_address(input logic [11:0] addr);
      return addr[1:0] == 2'b00 ? addr : 12'hFFF;
    endfunction

    static function logic is_counter(input logic [11:0] addr);
      return word_address(addr) >= ADDR_COUNTER
             && word_address(addr) < ADDR_COUNTER + 12'(4 * COUNTERS_PER_TILE * TILE_COUNT);
    endfunction

    static function logic is_mapped(input logic [11:0] addr);
      return word_address(addr) inside {ADDR_ID, ADDR_CONTROL, ADDR_FAULT_MAP, ADDR_SEGMENT_BASE, ADDR_RING_LAST_ID,
                                        ADDR_STATUS} || is_counter(addr);
    endfunction

    static function logic is_guarded(input logic [11:0] addr);
      return word_address(addr) inside {ADDR_FAULT_MAP, ADDR_SEGMENT_BASE, ADDR_RING_LAST_ID};
    endfunction

    static function logic is_writable(input logic [11:0] addr);
      return word_address(addr) inside {ADDR_CONTROL, ADDR_FAULT_MAP, ADDR_SEGMENT_BASE, ADDR_RING_LAST_ID};
    endfunction

    static function logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                       input logic [3:0] strobe);
      logic [31:0] result = old_value;
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane])
          result[8*lane +: 8] = new_value[8*lane +: 8];
      return result;
    endfunction

    function logic [31:0] value_of(input logic [11:0] addr);
      case (word_address(addr))
        ADDR_ID:           return ID_VALUE;
        ADDR_CONTROL:      return 32'(control);
        ADDR_FAULT_MAP:    return 32'(fault_map);
        ADDR_SEGMENT_BASE: return 32'(segment_base);
        ADDR_RING_LAST_ID: return 32'(ring_last_id);
        default:           return '0;
      endcase
    endfunction

    // Write outcome: returns the expected PSLVERR and updates the model when the write is taken.
    function logic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                         input logic clk_in_reset, input logic clk_enabled, input logic clk_idle);
      logic [31:0] merged;
      if (!is_mapped(addr))
        return 1'b1;
      if (!is_writable(addr))
        return 1'b0;
      if (clk_in_reset)
        return 1'b1;
      if (is_guarded(addr) && (clk_enabled || !clk_idle))
        return 1'b1;
      merged = merge(value_of(addr), data, strobe);
      case (word_address(addr))
        ADDR_CONTROL:      control      = merged[0:0];
        ADDR_FAULT_MAP:    fault_map    = merged[FAULT_MAP_WIDTH-1:0];
        ADDR_SEGMENT_BASE: segment_base = merged[ID_WIDTH-1:0];
        default:           ring_last_id = merged[ID_WIDTH-1:0];
      endcase
      return 1'b0;
    endfunction

    // Read outcome of a register other than STATUS and the counters.
    function logic read(input logic [11:0] addr, output logic [31:0] data);
      data = value_of(addr);
      return !is_mapped(addr);
    endfunction
  endclass

endpackage
