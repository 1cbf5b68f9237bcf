// Five-by-five flit crossbar, steered by the one-hot output grants.
module crossbar
  import fernie_pkg::*;
(
    input  logic [PORT_COUNT-1:0][FLIT_WIDTH-1:0] flit_in,    // [input]
    input  logic [PORT_COUNT-1:0][PORT_COUNT-1:0] select,     // [output][input]
    output logic [PORT_COUNT-1:0][FLIT_WIDTH-1:0] flit_out    // [output]
);

  always_comb begin
    for (int o = 0; o < PORT_COUNT; o++) begin
      flit_out[o] = '0;
      for (int i = 0; i < PORT_COUNT; i++) begin
        flit_out[o] = flit_out[o] | (flit_in[i] & {FLIT_WIDTH{select[o][i]}});
      end
    end
  end

endmodule
