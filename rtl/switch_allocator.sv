// Separable round-robin switch allocator, one VC per input and then one input per output.
module switch_allocator
  import fernie_pkg::*;
(
    input  logic                                                clk,
    input  logic                                                reset_n,
    input  logic [PORT_COUNT-1:0][VC_COUNT-1:0][PORT_COUNT-1:0] head_route,     // one-hot output port
    input  logic [PORT_COUNT-1:0][VC_COUNT-1:0][LINK_COUNT-1:0] head_link_vc,   // output VC on each link
    input  logic [PORT_COUNT-1:0][VC_COUNT-1:0]                 output_ready,   // [output][vc] credit or room
    output logic [PORT_COUNT-1:0][VC_COUNT-1:0]                 vc_pick,        // [input][vc]
    output logic [PORT_COUNT-1:0][VC_COUNT-1:0]                 vc_grant,       // [input][vc]
    output logic [PORT_COUNT-1:0][PORT_COUNT-1:0]               output_grant,   // [output][input]
    output logic [PORT_COUNT-1:0]                               output_wanted   // early gate enable
);

  // REQUESTS
  logic [PORT_COUNT-1:0][VC_COUNT-1:0] request;

  always_comb begin
    for (int i = 0; i < PORT_COUNT; i++) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        request[i][v] = head_route[i][v][PORT_LOCAL] & output_ready[PORT_LOCAL][0];
        for (int o = 0; o < LINK_COUNT; o++) begin
          request[i][v] |= head_route[i][v][o] & output_ready[o][head_link_vc[i][v][o]];
        end
      end
    end
  end

  // Any head bound for an output opens its register gate. This is known from flops, well
  // ahead of the grant, and a register clocked without a grant only takes an idle value.
  always_comb begin
    for (int o = 0; o < PORT_COUNT; o++) begin
      output_wanted[o] = 1'b0;
      for (int i = 0; i < PORT_COUNT; i++) begin
        for (int v = 0; v < VC_COUNT; v++) begin
          output_wanted[o] = output_wanted[o] | head_route[i][v][o];
        end
      end
    end
  end

  // VC ARBITERS
  logic [PORT_COUNT-1:0][VC_COUNT-1:0] vc_priority;

  // Each arbiter grants the first requester at or after its one-hot priority position.
  always_comb begin
    for (int i = 0; i < PORT_COUNT; i++) begin
      vc_pick[i] = '0;
      for (int start = 0; start < VC_COUNT; start++) begin
        logic found;
        found = 1'b0;
        for (int step = 0; step < VC_COUNT; step++) begin
          vc_pick[i][(start + step) % VC_COUNT] |= vc_priority[i][start] & request[i][(start + step) % VC_COUNT] & ~found;
          found = found | request[i][(start + step) % VC_COUNT];
        end
      end
    end
  end

  // OUTPUT ARBITERS
  // Each output keeps one round-robin pointer for each set of its VCs that hold a credit:
  // VC 0 only, VC 1 only, or both. Only the pointer in use moves, so a request that waits
  // for its VC's credit is never passed by a pointer while it cannot compete. The set comes
  // from the registered ready flags, and the pointer is chosen well ahead of the requests.
  localparam int CLASS_COUNT = 3;

  logic [PORT_COUNT-1:0][PORT_COUNT-1:0]                  output_request;
  logic [PORT_COUNT-1:0][PORT_COUNT-1:0]                  output_priority;
  logic [PORT_COUNT-1:0][CLASS_COUNT-1:0]                 class_in_use;      // one-hot
  logic [PORT_COUNT-1:0][CLASS_COUNT-1:0][PORT_COUNT-1:0] class_priority;

  always_comb begin
    for (int o = 0; o < PORT_COUNT; o++) begin
      class_in_use[o][0] = ~output_ready[o][1];
      class_in_use[o][1] = output_ready[o][1] & ~output_ready[o][0];
      class_in_use[o][2] = output_ready[o][1] & output_ready[o][0];
      output_priority[o] = '0;
      for (int c = 0; c < CLASS_COUNT; c++) begin
        output_priority[o] = output_priority[o] | (class_priority[o][c] & {PORT_COUNT{class_in_use[o][c]}});
      end
    end
  end

  always_comb begin
    for (int o = 0; o < PORT_COUNT; o++) begin
      for (int i = 0; i < PORT_COUNT; i++) begin
        output_request[o][i] = 1'b0;
        for (int v = 0; v < VC_COUNT; v++) begin
          output_request[o][i] = output_request[o][i] | (vc_pick[i][v] & head_route[i][v][o]);
        end
      end
    end
  end

  always_comb begin
    for (int o = 0; o < PORT_COUNT; o++) begin
      output_grant[o] = '0;
      for (int start = 0; start < PORT_COUNT; start++) begin
        logic found;
        found = 1'b0;
        for (int step = 0; step < PORT_COUNT; step++) begin
          output_grant[o][(start + step) % PORT_COUNT] |= output_priority[o][start] & output_request[o][(start + step) % PORT_COUNT] & ~found;
          found = found | output_request[o][(start + step) % PORT_COUNT];
        end
      end
    end
  end

  // GRANTS
  logic [PORT_COUNT-1:0] input_won;

  always_comb begin
    for (int i = 0; i < PORT_COUNT; i++) begin
      input_won[i] = 1'b0;
      for (int o = 0; o < PORT_COUNT; o++) begin
        input_won[i] = input_won[i] | output_grant[o][i];
      end
      vc_grant[i] = vc_pick[i] & {VC_COUNT{input_won[i]}};
    end
  end

  // PRIORITY POINTERS
  always_ff @(posedge clk) begin
    for (int i = 0; i < PORT_COUNT; i++) begin
      if (!reset_n) begin
        vc_priority[i] <= VC_COUNT'(1);
      end else if (input_won[i]) begin
        vc_priority[i] <= {vc_pick[i][VC_COUNT-2:0], vc_pick[i][VC_COUNT-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < PORT_COUNT; o++) begin
      for (int c = 0; c < CLASS_COUNT; c++) begin
        if (!reset_n) begin
          class_priority[o][c] <= PORT_COUNT'(1);
        end else if (class_in_use[o][c] && |output_grant[o]) begin
          class_priority[o][c] <= {output_grant[o][PORT_COUNT-2:0], output_grant[o][PORT_COUNT-1]};
        end
      end
    end
  end

endmodule
