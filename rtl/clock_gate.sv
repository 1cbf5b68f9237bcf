// Integrated clock gate for a register group of the tile clock domain.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic force_open,   // domain reset
    input  logic scan_en,
    output logic gated_clk
);

  logic gate_enable;

  // Held open in reset so that a synchronous reset reaches every gated flop.
  assign gate_enable = enable | force_open;

  ICGx3_ASAP7_75t_R u_icg (
      .CLK (clk),
      .ENA (gate_enable),
      .SE  (scan_en),
      .GCLK(gated_clk)
  );

endmodule
