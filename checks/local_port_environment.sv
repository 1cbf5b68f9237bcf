module local_port_environment
  import fernie_pkg::*;
(
    input logic                                                                 clk,
    input logic                                                                 rst_n,
    input logic                                                                 scan_en,
    input logic                                                                 eject_valid,
    input logic                                                                 eject_wanted,
    input logic                                                                 eject_room,
    input logic [PORT_COUNT-1:0][VC_COUNT-1:0][BUFFER_DEPTH-1:0]                read_pointer,
    input logic [PORT_COUNT-1:0][VC_COUNT-1:0][BUFFER_DEPTH-1:0][PORT_COUNT-1:0] entry_route,
    input logic [PORT_COUNT-1:0][VC_COUNT-1:0][PORT_COUNT-1:0]                  head_route
);

  // RESET
  // rst_n is low at the first two edges, so that the copies of the unit resets have reached every unit, and free
  // after that.
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  always_comb begin
    assume (!scan_en);
    if (edges < 2'd2) assume (!rst_n);
  end

  // GRANTS
  // A valid ejected flit comes with eject_wanted and eject_room. The proof needs the routes in every input buffer
  // and head register to name one output at most, and the read pointers to stay one-hot, so these are proved too.
  always_comb begin
    if (edges == 2'd3) begin
      granted: assert (!eject_valid || (eject_wanted && eject_room));
      for (int p = 0; p < PORT_COUNT; p++) begin
        for (int v = 0; v < VC_COUNT; v++) begin
          assert (read_pointer[p][v] != '0 && (read_pointer[p][v] & (read_pointer[p][v] - 1'b1)) == '0);
          assert ((head_route[p][v] & (head_route[p][v] - 1'b1)) == '0);
          for (int e = 0; e < BUFFER_DEPTH; e++) begin
            assert ((entry_route[p][v][e] & (entry_route[p][v][e] - 1'b1)) == '0);
          end
        end
      end
    end
  end

endmodule

bind fernie_tile local_port_environment u_local_port_environment (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .eject_valid (crossbar_out[PORT_LOCAL][FLIT_WIDTH-1]),
    .eject_wanted(output_wanted[PORT_LOCAL]),
    .eject_room  (eject_room),
    .read_pointer({u_local_input.read_pointer, g_link_input[3].u_input.read_pointer,
                   g_link_input[2].u_input.read_pointer, g_link_input[1].u_input.read_pointer,
                   g_link_input[0].u_input.read_pointer}),
    .entry_route ({u_local_input.entry_route, g_link_input[3].u_input.entry_route,
                   g_link_input[2].u_input.entry_route, g_link_input[1].u_input.entry_route,
                   g_link_input[0].u_input.entry_route}),
    .head_route  ({u_local_input.head_route, g_link_input[3].u_input.head_route,
                   g_link_input[2].u_input.head_route, g_link_input[1].u_input.head_route,
                   g_link_input[0].u_input.head_route})
);
