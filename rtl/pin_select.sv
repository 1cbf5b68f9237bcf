// One kit cell between a local input pin and its flop, which sets or clears a base value.
module pin_select #(
    parameter bit CLEAR = 1'b0   // 0: result = base | (pin & enable), 1: result = base & ~(pin & enable)
) (
    input  logic pin,
    input  logic enable,
    input  logic base,
    output logic result
);

  // The kit has no mux fast enough beside the pin, so the pin may only set or only clear.
  // Both forms keep the cell instance name, by which synthesis and layout hold it.
  if (CLEAR) begin : g_cell
    logic base_n;

    assign base_n = ~base;

    AOI21x1_ASAP7_75t_R u_cell (
        .A1(pin),
        .A2(enable),
        .B (base_n),
        .Y (result)
    );
  end else begin : g_cell
    AO21x2_ASAP7_75t_R u_cell (
        .A1(pin),
        .A2(enable),
        .B (base),
        .Y (result)
    );
  end

endmodule
