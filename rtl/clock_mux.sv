// Root clock select between the functional clock and the scan shift clock.
module clock_mux (
    input  logic clk,
    input  logic scan_clk,
    input  logic scan_mode,
    output logic clk_out
);

  logic scan_mode_n;

  // The select is static in both modes, so a plain AND-OR is enough and no glitch-free switch is needed.
  INVx2_ASAP7_75t_R u_select_inverter (
      .A(scan_mode),
      .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
      .A1(clk),
      .A2(scan_mode_n),
      .B1(scan_clk),
      .B2(scan_mode),
      .Y (clk_out)
  );

endmodule
