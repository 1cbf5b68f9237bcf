package fernie_tile_reference;
  import fernie_pkg::*;

  // LINK BUNDLES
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
    logic                alive;
  } reverse_t;

  localparam int PORT_DROP = 5;
  localparam int PORT_NONE = -1;

  // FLIT RECORDS
  typedef struct {
    logic [DATA_WIDTH-1:0] data;
    logic [SIDE_WIDTH-1:0] side;
    int                    in_port;
    int                    in_vc;
    int                    out_port;      // PORT_DROP for an unreachable dest
    int                    out_vc;        // -1 on the local output
    int                    min_latency;
    longint                entered;       // tick at which the flit is on the input pins
  } flit_t;

  typedef struct {
    int     port;
    int     vc;
    longint tick;          // tick at which its credit is on the wire
  } drop_credit_t;

  // FLIT CODING
  // The tag in data[31:0] names input port, input VC and a Gray-coded serial,
  // and every other flit of an input is inverted as a whole. Consecutive flits
  // of one input then differ in all data bits but the serial bit that steps
  // and, when it alternates, the VC bit.
  localparam logic [DATA_WIDTH-1:0] DATA_BASE = {4{32'hc3a5_5a3c}};

  function automatic logic [27:0] gray(int serial);
    logic [27:0] value = serial[27:0];
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DATA_WIDTH-1:0] flit_data(int port, int vc, int serial);
    logic [31:0] tag = {port[2:0], vc[0], gray(serial)};
    logic [DATA_WIDTH-1:0] plain = {DATA_BASE[DATA_WIDTH-1:32], tag};
    return serial[0] ? ~plain : plain;
  endfunction

  function automatic logic [SIDE_WIDTH-1:0] flit_side(int src, int dest, int serial);
    logic [3:0] user = serial[0] ? 4'b1010 : 4'b0101;
    return {user, src[5:0], dest[5:0]};
  endfunction

  function automatic logic [31:0] data_tag(logic [DATA_WIDTH-1:0] data);
    logic inverted = data[DATA_WIDTH-1] ^ DATA_BASE[DATA_WIDTH-1];
    return data[31:0] ^ {32{inverted}};
  endfunction

  function automatic int tag_port(logic [31:0] tag);
    return int'(tag[31:29]);
  endfunction

  function automatic int tag_vc(logic [31:0] tag);
    return int'(tag[28]);
  endfunction

  function automatic int side_dest(logic [SIDE_WIDTH-1:0] side);
    return int'(side[5:0]);
  endfunction

  function automatic int side_src(logic [SIDE_WIDTH-1:0] side);
    return int'(side[11:6]);
  endfunction

  function automatic int flow_key(int port, int vc, int src, int dest);
    return ((port * 2 + vc) * 64 + src) * 64 + dest;
  endfunction

  // RING OF THE BENCH
  function automatic bit is_east(int port);
    return port == PORT_RING_EAST || port == PORT_EXPRESS_EAST;
  endfunction

  function automatic int port_hop(int port);
    return (port == PORT_RING_EAST || port == PORT_RING_WEST) ? 1 : 2;
  endfunction

  function automatic int far_id(int port, int self, int ring_size);
    int step = is_east(port) ? port_hop(port) : -port_hop(port);
    return ((self + step) % ring_size + ring_size) % ring_size;
  endfunction

  // The link that feeds input port p leaves the far router on the mirrored port.
  function automatic int mirror_port(int port);
    case (port)
      PORT_RING_EAST:    return PORT_RING_WEST;
      PORT_RING_WEST:    return PORT_RING_EAST;
      PORT_EXPRESS_EAST: return PORT_EXPRESS_WEST;
      default:           return PORT_EXPRESS_EAST;
    endcase
  endfunction

  // Minimal hops from one router to another over ring and express links,
  // skipping dead routers, or 63. A class keeps the search out of line.
  class bench_ring;
    static function int hops(int ring_size, logic [63:0] dead, int from, int to);
      int distance [64];
      int queue [$];
      int steps [4] = '{1, -1, 2, -2};
      if (from >= ring_size || to >= ring_size || dead[from] || dead[to])
        return HOPS_UNREACHABLE;
      foreach (distance[i]) distance[i] = -1;
      distance[from] = 0;
      queue.push_back(from);
      while (queue.size() > 0) begin
        int node = queue.pop_front();
        foreach (steps[s]) begin
          int next = ((node + steps[s]) % ring_size + ring_size) % ring_size;
          if (!dead[next] && distance[next] < 0) begin
            distance[next] = distance[node] + 1;
            queue.push_back(next);
          end
        end
      end
      if (distance[to] < 0 || distance[to] >= HOPS_UNREACHABLE)
        return HOPS_UNREACHABLE;
      return distance[to];
    endfunction
  endclass

  // DATELINE RULE
  function automatic int dateline_vc(int port, int self, int src, int dest, int ring_last_id);
    int far;
    bit wraps;
    far = far_id(port, self, ring_last_id + 1);
    wraps = is_east(port) ? (dest < src) : (dest > src);
    if (!wraps)
      return (src ^ dest) & 1;
    if (is_east(port))
      return (far <= dest) ? 1 : 0;
    return (far >= dest) ? 1 : 0;
  endfunction

  function automatic bit dateline_wraps(int port, int src, int dest);
    return is_east(port) ? (dest < src) : (dest > src);
  endfunction

  // VC on which the upstream router sends a flit into input port p
  function automatic int upstream_vc(int port, int self, int src, int dest, int ring_last_id);
    int upstream = far_id(port, self, ring_last_id + 1);
    return dateline_vc(mirror_port(port), upstream, src, dest, ring_last_id);
  endfunction

  // FLIT MAKER
  class flit_maker;
    int serial [PORT_COUNT];

    function flit_t make(int in_port, int src, int dest, int self, int ring_last_id);
      flit_t flit;
      int number = serial[in_port]++;
      flit.in_port = in_port;
      flit.in_vc = in_port < LINK_COUNT ? upstream_vc(in_port, self, src, dest, ring_last_id) : 0;
      flit.data = flit_data(in_port, flit.in_vc, number);
      flit.side = flit_side(src, dest, number);
      flit.out_port = PORT_NONE;
      flit.out_vc = -1;
      flit.min_latency = 0;
      flit.entered = 0;
      return flit;
    endfunction
  endclass

  // DISTANCE TABLE
  class route_model;
    int     hops [64];
    int     port [64];
    longint changed [64];
    longint last_change;
    int     own;

    function new();
      foreach (hops[i]) begin
        hops[i] = HOPS_UNREACHABLE;
        port[i] = PORT_NONE;
        changed[i] = 0;
      end
      last_change = 0;
      own = 0;
    endfunction

    local function void set(int index, int new_hops, int new_port, longint now);
      if (hops[index] != new_hops || port[index] != new_port) begin
        changed[index] = now;
        last_change = now;
      end
      hops[index] = new_hops;
      port[index] = new_port;
    endfunction

    // A clear counts as a change even when no entry moves.
    function void clear(int own_id, longint now);
      own = own_id;
      foreach (hops[i]) begin
        if (i == own_id) set(i, 0, PORT_LOCAL, now);
        else set(i, HOPS_UNREACHABLE, PORT_NONE, now);
      end
      last_change = now;
    endfunction

    function void offer(int link, int index, int advertised, longint now);
      int offered = (advertised + 1 > HOPS_UNREACHABLE) ? HOPS_UNREACHABLE : advertised + 1;
      if (index == own)
        return;
      if (offered < hops[index] || port[index] == link)
        set(index, offered, link, now);
    endfunction

    function void link_down(int link, longint now);
      foreach (hops[i])
        if (i != own && port[i] == link)
          set(i, HOPS_UNREACHABLE, link, now);
    endfunction

    // First entry that differs from the true distances of the bench ring, or -1.
    function int differs(int ring_size, logic [63:0] dead, int self);
      for (int index = 0; index < 64; index++)
        if (hops[index] != bench_ring::hops(ring_size, dead, self, index))
          return index;
      return -1;
    endfunction

    function bit stable(longint now);
      return now - last_change >= STABLE_CYCLES;
    endfunction
  endclass

endpackage
